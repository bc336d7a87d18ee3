# checks that stop the flow

# every macro inside the die, on the manufacturing grid, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro $name lies outside the die"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    fail "$faults macro faults"
  }
  puts "check macros: [llength $macros] macros legal"
}

# every supply pin on its net, and each net a connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  if {$faults} {
    fail "$faults unconnected supply pins"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }
  puts "check supplies: every supply pin connected"
}

# no endpoint without a clock or delay, no unclocked register and no loop
proc check_constraints {} {
  set report [report_file check_setup.rpt]
  check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops > $report
  set stream [open $report]
  set findings [read $stream]
  close $stream
  set faults [regexp -all -line {^Warning: There (is|are) [0-9]+} $findings]
  if {$faults} {
    puts $findings
    fail "constraints leave $faults kinds of paths unchecked (see check_setup.rpt)"
  }
  puts "check constraints: clean"
}

# no row under a macro
proc check_rows {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
        puts "row [$row getName] runs under [$inst getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    fail "$faults rows under macros"
  }
}
