source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS)/final.odb
read_sdc $::env(VIEW_SDC)
set block [ord::get_db_block]

# functional clock of each register
set domain {}
foreach clock {clk_core clk_div2 clk_div4} {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    dict set domain [get_full_name $cell] $clock
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# values in shift mode of the spare cells that a metal-only revision wires
# in, from scan_en high: 0, 1 or x
proc value_of {net} {
  return [expr {[dict exists $::shift_values $net] ? [dict get $::shift_values $net] : "x"}]
}

proc spare_value {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inputs [[$iterm getMTerm] getName] [value_of [$iterm getNet]]
    }
  }
  set values [dict values $inputs]
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^AND} { set y [expr {"0" in $values ? 0 : ("x" in $values ? "x" : 1)}] }
    {^NAND} { set y [expr {"0" in $values ? 1 : ("x" in $values ? "x" : 0)}] }
    {^OR} { set y [expr {"1" in $values ? 1 : ("x" in $values ? "x" : 0)}] }
    {^NOR} { set y [expr {"1" in $values ? 0 : ("x" in $values ? "x" : 1)}] }
    {^INV} { set a [dict get $inputs A]; set y [expr {$a eq "x" ? "x" : !$a}] }
    {^BUF} { set y [dict get $inputs A] }
    {^AOI22|^OAI22} {
      set pairs {}
      foreach group {{A1 A2} {B1 B2}} {
        set pair [lmap pin $group {dict get $inputs $pin}]
        if {[string match AOI* $master]} {
          lappend pairs [expr {"0" in $pair ? 0 : ("x" in $pair ? "x" : 1)}]
        } else {
          lappend pairs [expr {"1" in $pair ? 1 : ("x" in $pair ? "x" : 0)}]
        }
      }
      if {[string match AOI* $master]} {
        set or [expr {"1" in $pairs ? 1 : ("x" in $pairs ? "x" : 0)}]
        set y [expr {$or eq "x" ? "x" : !$or}]
      } else {
        set and [expr {"0" in $pairs ? 0 : ("x" in $pairs ? "x" : 1)}]
        set y [expr {$and eq "x" ? "x" : !$and}]
      }
    }
    default { set y x }
  }
  return $y
}

set shift_values [dict create]
set visit [list [[$block findBTerm scan_en] getNet] 1]
while {[llength $visit]} {
  lassign $visit net value
  set visit [lrange $visit 2 end]
  dict set shift_values $net $value
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      lappend visit [[[$iterm getInst] findITerm Y] getNet] [expr {[string match INV* $master] ? !$value : $value}]
    }
  }
}
set spare_cells [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] &&
        [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL" ? $inst : [continue]}
}]
set changed 1
while {$changed} {
  set changed 0
  foreach inst $spare_cells {
    set net [[$inst findITerm Y] getNet]
    set value [spare_value $inst]
    if {$value ne [value_of $net]} {
      dict set shift_values $net $value
      set changed 1
    }
  }
}

# The next element of a chain behind a net: a scan input, a lockup latch or
# the scan_out port, passed through buffers and inverters, and through spare
# cells, which a metal-only revision wires into a chain as gates that pass
# the chain while scan_en is high; one whose output scan_en holds constant
# passes nothing. Anything else on the way is functional load.
proc next_element {net} {
  set found {}
  set visit [list $net 0]
  set seen {}
  while {[llength $visit]} {
    lassign $visit net inverted
    set visit [lrange $visit 2 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend visit [$output getNet] [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]
        }
      } elseif {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [value_of [$output getNet]] eq "x"} {
          lappend visit [$output getNet] [expr {[regexp {^(NAND|NOR|AOI|OAI|INV)} $master] ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $found
}

set description [open $::env(VIEW_CHAINS) w]
set simulation [open $::env(VIEW_CHAIN_TABLE) w]
puts $simulation [format "%-6s %-6s %-8s %-10s %s" chain flops latches inverting last_flop]
set units [$block getDbUnitsPerMicron]
set latch_rows {}
set chain_rows {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set inverted 0
  set order {}
  set latches {}
  set last ""
  while 1 {
    set found [next_element $net]
    if {[llength $found] != 1} {
      fail "chain $index after [expr {$last eq {} ? {scan_in} : $last}] leads to [llength $found] scan elements:\
        [join [lmap element $found {[lindex $element 1] getName}] {, }]"
    }
    lassign [lindex $found 0] kind element through
    set inverted [expr {$inverted ^ $through}]
    if {$kind eq "port"} {
      set out [$element getName]
      break
    }
    # the database keeps the netlist's escaped brackets
    set name [string map {\\ {}} [$element getName]]
    set output [output_iterm $element]
    if {$kind eq "flop"} {
      incr flops
      set last $name
      if {![dict exists $domain $name]} {
        fail "chain $index flop $name has no functional clock"
      }
      set clock [dict get $domain $name]
      if {![llength $order] || [lindex $order end 0] ne $clock} {
        lappend order [list $clock 0]
      }
      lset order end 1 [expr {[lindex $order end 1] + 1}]
      # a scan flop of this kit has QN only
      if {[[$output getMTerm] getName] eq "QN"} {
        set inverted [expr {!$inverted}]
      }
    } else {
      lassign [$element getLocation] x y
      lappend latches [list $flops $name [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]]]
    }
    set net [$output getNet]
  }

  # each latch lies between the clocks of the flops on either side
  set boundaries {}
  set count 0
  foreach part $order {
    incr count [lindex $part 1]
    lappend boundaries $count
  }
  foreach latch $latches {
    lassign $latch after name x y
    set position [lsearch -exact -integer [lrange $boundaries 0 end-1] $after]
    if {$position < 0} {
      fail "chain $index lockup latch $name after flop $after joins no two clocks"
    }
    lappend latch_rows [list $index $after $name [lindex $order $position 0] [lindex $order [expr {$position + 1}] 0] $x $y]
  }
  if {[llength $latches] != [llength $order] - 1} {
    fail "chain $index changes clock [expr {[llength $order] - 1}] times with [llength $latches] lockup latches"
  }
  lappend chain_rows [list $index "scan_in\[$index\]" $out $flops [llength $latches] $inverted \
    [join [lmap part $order { join $part : }] " "]]
  puts $simulation [format "%-6d %-6d %-8d %-10d %s" $index $flops [llength $latches] $inverted $last]
}

puts $description [format "%-6s %-12s %-13s %-6s %-8s %-10s %s" chain scan_in scan_out flops latches inverting clocks]
foreach row $chain_rows {
  puts $description [format "%-6s %-12s %-13s %-6s %-8s %-10s %s" {*}$row]
}
puts $description ""
puts $description [format "%-6s %-6s %-32s %-9s %-9s %9s %9s" chain after latch from to x_um y_um]
foreach row $latch_rows {
  puts $description [format "%-6s %-6s %-32s %-9s %-9s %9s %9s" {*}$row]
}
close $description
close $simulation
