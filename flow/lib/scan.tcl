# scan replacement by odb

# Swaps each flop that has a scan twin for that twin, under the same name and
# on the same nets. SE goes to the enable port, and SI to tie cells shared by
# groups of flops in name order, until the chains are stitched after
# placement. The tie nets are kept from repair, which would otherwise buffer
# or split each of them. Returns the number of flops swapped.
proc replace_scan_flops {twins enable_port tie_master group} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "no net $enable_port"
  }
  set tie [$db findMaster $tie_master]
  foreach term [$tie getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set tie_pin [$term getName]
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {pattern twin} $twins {
      if {[regexp $pattern $name -> drive vt]} {
        lappend flops [list [$inst getName] $inst [string map [list %d $drive %v $vt] $twin]]
      }
    }
  }

  set count 0
  set tie_net NULL
  set ties {}
  foreach entry [lsort -index 0 -dictionary $flops] {
    lassign $entry name inst twin_name
    if {$count % $group == 0} {
      set tie_inst [odb::dbInst_create $block $tie "scan_tie_[expr {$count / $group}]"]
      set tie_net [odb::dbNet_create $block "scan_tie_net_[expr {$count / $group}]"]
      [$tie_inst findITerm $tie_pin] connect $tie_net
      lappend ties $tie_inst $tie_net
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set type [[$iterm getMTerm] getSigType]
      if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}_replaced"
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable
    [$twin findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    incr count
  }
  foreach {tie_inst tie_net} $ties {
    $tie_inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
  }
  return $count
}
