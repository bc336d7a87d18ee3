# floorplan and scan checks on a placed database; exits 1 on any failure
set results $::env(RESULTS)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_place"}]
read_db $results/$stage.odb
source $::env(FLOW_LIB)/stage.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# utilization and outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION)
if {$::env(CORE_SITES) eq ""} {
  verdict utilization [expr {$utilization >= $target - 0.01 && $utilization <= 0.80}] \
    [format "%.3f placed (floorplan sized for %.2f)" $utilization $target]
} else {
  # a grade in a kept outline: the starting utilization is held to a limit
  # a revision on a routed database keeps its base's floorplan and report
  set outline_report $::env(REPORTS)/floorplan_outline.rpt
  if {![file exists $outline_report] && [info exists ::env(ECO_BASE_REPORTS)]} {
    set outline_report $::env(ECO_BASE_REPORTS)/floorplan_outline.rpt
  }
  set outline [open $outline_report]
  set start [lindex [regexp -inline -line {^utilization ([0-9.]+)$} [read $outline]] 1]
  close $outline
  if {$start eq ""} {
    verdict utilization 0 "no starting utilization in the floorplan report"
  } else {
    verdict utilization [expr {$start <= $target && $utilization <= 0.80}] \
      [format "%.3f at the floorplan (at most %.2f), %.3f placed" $start $target $utilization]
  }
}
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict aspect_ratio [expr {abs($aspect - $::env(ASPECT_RATIO)) < 0.01}] [format "%.3f" $aspect]

# keep-outs: no row and no cell within the halo of a macro
set halo [dbu 2.0]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set xl [expr {[$box xMin] - $halo + 1}]
  set yl [expr {[$box yMin] - $halo + 1}]
  set xh [expr {[$box xMax] + $halo - 1}]
  set yh [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $xh && $xl < [$area xMax] && [$area yMin] < $yh && $yl < [$area yMax]} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set area [$macro getBBox]
    if {[$box xMin] < [$area xMax] + $halo - 1 && [$area xMin] - $halo + 1 < [$box xMax] &&
        [$box yMin] < [$area yMax] + $halo - 1 && [$area yMin] - $halo + 1 < [$box yMax]} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders rows or cells inside 2 um of a macro"

# pins: edges and plane order
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  if {$x <= [$die xMin] + 100} { return left }
  if {$x >= [$die xMax] - 100} { return right }
  if {$y >= [$die yMax] - 100} { return top }
  if {$y <= [$die yMin] + 100} { return bottom }
  return inside
}
set expected {
  {^pb_(cell|req)_} left
  {^lane_} right
  {^(enq|axil)_} top
  {^(sched_|div_align$|clk_core$|scan_clk$|rst_|test_mode$|scan_en$|scan_in|scan_out)} bottom
}
set misplaced 0
set layer_faults 0
set pin_count 0
set low_layer [[$tech findLayer $::env(MIN_LAYER)] getRoutingLevel]
set high_layer [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
array set plane_low {}
array set plane_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr pin_count
  set place [pin_box $bterm]
  if {![llength $place]} {
    incr misplaced
    continue
  }
  lassign $place x y layer
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $low_layer || $level > $high_layer} {
    incr layer_faults
  }
  set side [edge_of $x $y]
  foreach {pattern edge} $expected {
    if {[regexp $pattern $name] && $side ne $edge} {
      puts "  $name on $side, expected $edge"
      incr misplaced
    }
  }
  if {[regexp {^(pb_cell_valid|pb_req_valid|pb_cell_data|pb_req_voq|lane_data|lane_ctrl)\[([0-9]+)\]} $name -> bus bit]} {
    set width [dict get {pb_cell_valid 1 pb_req_valid 1 pb_cell_data 128 pb_req_voq 10 lane_data 64 lane_ctrl 2} $bus]
    set key "$side,[expr {$bit / $width}]"
    set plane_low($key) [expr {[info exists plane_low($key)] ? min($plane_low($key), $y) : $y}]
    set plane_high($key) [expr {[info exists plane_high($key)] ? max($plane_high($key), $y) : $y}]
  }
}
verdict pin_sides [expr {$misplaced == 0 && $pin_count > 0}] "$pin_count signal pins, $misplaced off their edge"
set order_faults 0
foreach side {left right} {
  for {set plane 0} {$plane < 7} {incr plane} {
    set next [expr {$plane + 1}]
    if {![info exists plane_low($side,$plane)] || ![info exists plane_high($side,$next)] ||
        $plane_low($side,$plane) <= $plane_high($side,$next)} {
      puts "  $side pins of plane $plane do not lie north of plane $next"
      incr order_faults
    }
  }
}
verdict plane_order [expr {$order_faults == 0}] "plane 0 north on the west and east edges"
verdict pin_layers [expr {$layer_faults == 0}] "$layer_faults pins outside $::env(MIN_LAYER)-$::env(MAX_LAYER)"

# macro orientation: staging pins face west
set facing 0
foreach inst [instances_of fakeregfile_128x64] {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$x < $center} { incr west } else { incr east }
  }
  if {$east > 0 || $west == 0} {
    puts "  [$inst getName] ([$inst getOrient]) has $east pins facing east"
    incr facing
  }
}
verdict staging_pins_west [expr {$facing == 0 && [llength [instances_of fakeregfile_128x64]] == 8}] "$facing of 8 staging macros face otherwise"

# routing layers and the reserved M7 share
set m7 [$tech findLayer M7]
set band_width 0
set partial 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    set band_width [expr {$band_width + [$box dx]}]
    foreach inst [instances_of fakeregfile_128x64] {
      set area [$inst getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]} {
        puts "  M7 band over [$inst getName]"
        incr partial
      }
    }
  } else {
    incr partial
  }
}
set share [expr {double($band_width) / [$die dx]}]
verdict m7_reserved [expr {$share >= 1.0 / 3 - 0.001 && $partial == 0}] [format "%.3f of M7 in full-height bands" $share]
verdict routing_layers [expr {$::env(MIN_LAYER) eq "M2" && $::env(MAX_LAYER) eq "M7"}] "signals on $::env(MIN_LAYER)-$::env(MAX_LAYER)"

# scan flops, with SE on scan_en through its buffer tree, or high whenever
# scan_en is
proc buffered_root {net} {
  set inversions 0
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [expr {$inversions % 2 ? "NULL" : $net}]
}
# In a metal-only revision an enable may come from spare gates: it passes
# when scan_en high drives it high, through buffers, inverters and the spare
# gates' functions (1, 0 or x for a value that scan_en does not decide).
proc shift_value {net {depth 0}} {
  set inversions 0
  for {set level 0} {$level < 32} {incr level} {
    if {$net eq $::enable} {
      return [expr {$inversions % 2 ? 0 : 1}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth > 8} {
      return x
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      if {[regexp {^INV} $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![string match spare_* [$inst getName]]} {
      return x
    }
    set inputs [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [shift_value [$iterm getNet] [expr {$depth + 1}]]
      }
    }
    set values [dict values $inputs]
    switch -regexp -- $master {
      {^AND} { set y [expr {"0" in $values ? 0 : ("x" in $values ? "x" : 1)}] }
      {^NAND} { set y [expr {"0" in $values ? 1 : ("x" in $values ? "x" : 0)}] }
      {^OR} { set y [expr {"1" in $values ? 1 : ("x" in $values ? "x" : 0)}] }
      {^NOR} { set y [expr {"1" in $values ? 0 : ("x" in $values ? "x" : 1)}] }
      default { set y x }
    }
    if {$y eq "x"} {
      return x
    }
    return [expr {$inversions % 2 ? !$y : $y}]
  }
  return x
}

set roots [dict create]
set scan_flops 0
set spare_flops 0
set plain_flops 0
set enable_faults 0
set enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* $name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $roots $net]} {
      dict set roots $net [buffered_root $net]
    }
    if {[dict get $roots $net] ne $enable && [shift_value $net] ne "1"} {
      incr enable_faults
    }
  } elseif {[regexp {^DFF(HQN|HQ|LQN|LQ)x} $name]} {
    incr plain_flops
  }
}
verdict scan_flops [expr {$scan_flops > 0 && $plain_flops == 0 && $enable_faults == 0}] \
  "$scan_flops scan flops, $plain_flops plain flops with a twin, $enable_faults enables off scan_en"
puts "check_floorplan: $spare_flops spare flops, left out of the scan checks"

# taps: every cell within 30 um of a tap in its row
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
dict for {y xs} $taps {
  dict set taps $y [lsort -integer $xs]
}
set far 0
set limit [dbu 30.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set best 1e12
  if {[dict exists $taps $y]} {
    foreach x [dict get $taps $y] {
      set best [expr {min($best, abs($x - $center))}]
    }
  }
  if {$best > $limit} {
    incr far
  }
}
verdict taps [expr {$far == 0}] "$far cells farther than 30 um from a tap in their row"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
