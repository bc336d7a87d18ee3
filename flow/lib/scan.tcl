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

# chain stitching by location

# Orders flops along a serpentine: bands of about $per_band flops by y, each
# band by x, the direction turning at every band. Starts at the side nearest
# $from_x and returns the flops in order.
proc serpentine {flops per_band from_x} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 1 $placed]
  set bands [expr {max(1, round(double([llength $placed]) / $per_band))}]
  set size [expr {int(ceil(double([llength $placed]) / $bands))}]
  set low_x 1e12
  set high_x -1e12
  foreach entry $placed {
    set low_x [expr {min($low_x, [lindex $entry 0])}]
    set high_x [expr {max($high_x, [lindex $entry 0])}]
  }
  set eastward [expr {abs($from_x - $low_x) <= abs($from_x - $high_x)}]
  set order {}
  for {set start 0} {$start < [llength $placed]} {incr start $size} {
    set band [lrange $placed $start [expr {$start + $size - 1}]]
    set band [lsort -integer -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] $band]
    foreach entry $band {
      lappend order [lindex $entry 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "no output net on [$inst getName]"
}

# Splits each group of flops into $count parts by y and threads chain i
# through part i of every group in the given order. A lockup latch, clocked
# with the flop before it, stands ahead of each group whose entry in $lockups
# is 1. Flops named in $tails end their part of a chain. Returns one
# {first_scan_input last_flop flop_count latches} entry for each chain.
proc stitch_chains {domains lockups tails count latch_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch [$db findMaster $latch_master]

  set groups {}
  foreach flops $domains {
    set placed {}
    foreach inst $flops {
      lappend placed [list [lindex [$inst getLocation] 1] [$inst getName] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]
    set split {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      lappend split [lmap entry [lrange $placed $first $last] {lindex $entry 2}]
    }
    lappend groups $split
  }

  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set previous NULL
    set flops 0
    set latches {}
    set from_x 0
    foreach split $groups lockup $lockups {
      set group [lindex $split $chain]
      if {![llength $group]} {
        continue
      }
      set boundary [expr {$previous ne "NULL" && $lockup}]
      set order {}
      set ends {}
      foreach inst [serpentine $group 120 $from_x] {
        if {[$inst getName] in $tails} {
          lappend ends $inst
        } else {
          lappend order $inst
        }
      }
      foreach inst [concat $order $ends] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        if {$previous eq "NULL"} {
          set first $scan_input
        } else {
          set source [output_net $previous]
          if {$boundary} {
            set name "scan_lockup_${chain}_[llength $latches]"
            set lockup [odb::dbInst_create $block $latch $name]
            set net [odb::dbNet_create $block "${name}_q"]
            [$lockup findITerm D] connect $source
            [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$lockup findITerm Q] connect $net
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            $lockup setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $lockup setPlacementStatus PLACED
            lappend latches $lockup
            set source $net
            set boundary 0
          }
          $scan_input connect $source
        }
        set previous $inst
        incr flops
      }
      set from_x [lindex [$previous getLocation] 0]
    }
    lappend chains [list $first $previous $flops $latches]
  }
  return $chains
}
