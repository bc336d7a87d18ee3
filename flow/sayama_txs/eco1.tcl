set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set touched {}

proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc midpoint {a b} {
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}

proc add_cell {name master_name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::touched $net
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# the next scan element behind a net, through buffers and inverters
proc scan_successor {net} {
  set visit [list $net]
  while {[llength $visit]} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return [list flop $inst $iterm]
      }
      if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return [list latch $inst $iterm]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend visit [[$inst findITerm Y] getNet]
      }
    }
  }
  fail "no scan element behind [$net getName]"
}

# Every functional load of a register output, through buffers and inverters,
# as the registers and pins that it reaches.
proc functional_ends {net} {
  set ends {}
  set visit [list $net]
  set seen {}
  while {[llength $visit]} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} continue
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend ends "[$inst getName]/$pin"
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend visit [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $ends]
}

set added {}
set reset_div2 [find_register {u_clocking.rst_div2$_DFF_P_}]
set reset_core_div2 [find_register {u_clocking.rst_core_div2$_DFF_P_}]
set read_pending [find_register {u_axil.read_pending$_DFF_P_}]
set read_mapped [find_register {u_axil.read_mapped$_DFFE_PP_}]
set read_index {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend read_index [find_register [format {u_axil.read_index\[%d\]$_DFFE_PP_} $bit]]
}

# routing of the nets that change is redone incrementally, with the layers
# and adjustments of the routing stage
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# reset taps
# The two reset registers drive the block's reset trees and the port gating
# of pb_req_valid and the AXI outputs. Each new load takes the reset through
# a buffer next to its register, so that the register's net gains one input
# close by; without it the reset paths to the ports lost 40 ps.
proc reset_tap {register name} {
  set net [add_net $name]
  set buffer [add_cell ${name}_buffer BUFx2_ASAP7_75t_R [center $register]]
  connect $buffer A [pin_net $register QN]
  connect $buffer Y $net
  return $net
}
set reset_div2_n [reset_tap $reset_div2 eco1_reset_div2_n]
set reset_core_div2_n [reset_tap $reset_core_div2 eco1_reset_core_div2_n]

# load enable
# The holding register loads when a LAST_DESC_LO read is answered with OKAY:
# read_pending, read_mapped, index 8, and no core reset, which blocks every
# index from STATUS up. The registers give QN only, so the decode takes the
# inverted outputs: NOR3 of the three that must be high and AND4 of the four
# that must be low.
set high_inputs [list [pin_net $read_pending QN] [pin_net $read_mapped QN] [pin_net [lindex $read_index 3] QN]]
set low_inputs [list $reset_core_div2_n [pin_net [lindex $read_index 2] QN] \
  [pin_net [lindex $read_index 1] QN] [pin_net [lindex $read_index 0] QN]]
set decode_place [center $read_pending]

set high_all [add_net eco1_load_high]
set cell [add_cell eco1_load_high_gate NOR3x1_ASAP7_75t_R $decode_place]
foreach pin {A B C} net $high_inputs {
  connect $cell $pin $net
}
connect $cell Y $high_all

set low_all [add_net eco1_load_low]
set cell [add_cell eco1_load_low_gate AND4x1_ASAP7_75t_R $decode_place]
foreach pin {A B C D} net $low_inputs {
  connect $cell $pin $net
}
connect $cell Y $low_all

# holding register, bit by bit
# Bit i takes bit 32+i of last_desc when loaded. The read mux keeps its
# structure: every functional load of last_desc[32+i] moves to the holding
# register's output, which has the same polarity, so LAST_DESC_HI returns the
# held bits. Each bit's next state is AOI22 (a mux of the two inverted
# outputs) and AND2 with the inverted div2 reset.
set held {}
set held_places {}
for {set bit 0} {$bit < 16} {incr bit} {
  set source [find_register [format {u_enqueue.last_desc\[%d\]$_DFF_P_} [expr {$bit + 32}]]]
  set source_net [pin_net $source QN]
  set ends [functional_ends $source_net]
  set rdata [format {u_axil.axil_rdata\[%d\]$_DFFE_PP_/D} $bit]
  if {$ends ne [list $rdata]} {
    fail "last_desc bit [expr {$bit + 32}] reaches $ends, not only $rdata"
  }
  set mux_loads {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend mux_loads $iterm
    }
  }
  set place [midpoint [center $source] [center [[lindex $mux_loads 0] getInst]]]
  lappend held_places $place

  set name [format {u_axil.held_desc_high\[%d\]$_DFFE_PP_} $bit]
  set register [add_cell $name SDFHx1_ASAP7_75t_R $place]
  set held_net [add_net [format {eco1_held_desc_high_n[%d]} $bit]]
  connect $register QN $held_net
  foreach iterm $mux_loads {
    $iterm disconnect
    $iterm connect $held_net
  }
  lappend touched $source_net
  lappend held $register

  set select_net [add_net [format {eco1_held_next_n[%d]} $bit]]
  set select [add_cell [format {eco1_held_select_%d} $bit] AOI22x1_ASAP7_75t_R $place]
  connect $select A2 $source_net
  connect $select B2 $held_net
  connect $select Y $select_net
  set next_net [add_net [format {eco1_held_next[%d]} $bit]]
  set next [add_cell [format {eco1_held_reset_%d} $bit] AND2x2_ASAP7_75t_R $place]
  connect $next A $select_net
  connect $next B $reset_div2_n
  connect $next Y $next_net
  connect $register D $next_net
}

# the load and its inverse, driven from the middle of the sixteen bits
set sum_x 0
set sum_y 0
foreach place $held_places {
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
set load_place [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
set load_net [add_net eco1_load]
set load_cell [add_cell eco1_load_driver AND2x6_ASAP7_75t_R $load_place]
connect $load_cell A $high_all
connect $load_cell B $low_all
connect $load_cell Y $load_net
set load_n_net [add_net eco1_load_n]
set inverter [add_cell eco1_load_inverter INVx4_ASAP7_75t_R $load_place]
connect $inverter A $load_net
connect $inverter Y $load_n_net
for {set bit 0} {$bit < 16} {incr bit} {
  set select [$block findInst [format {eco1_held_select_%d} $bit]]
  connect $select A1 $load_net
  connect $select B1 $load_n_net
}

# scan outputs in functional mode
# Each chain ends on a clk_div4 register, whose clock arrives about 150 ps
# after the core reference register's without the common-path credit, and
# the shift-mode hold buffers on the way to the port add 114 to 212 ps, so a
# top that times the model missed setup on scan_out by up to 11 ps. The last
# six buffers and inverters before each scan output take their SLVT twins,
# which have the same size and pin shapes, so no cell moves and no wire
# changes. Each stage gains about four times as much at SS as it costs of the
# shift-mode hold at FF.
set swap_depth 6
set scan_outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_out\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $scan_outputs] != 16} {
  fail "[llength $scan_outputs] scan outputs, not 16"
}
set swapped 0
foreach port $scan_outputs {
  set net [[$block findBTerm $port] getNet]
  for {set stage 0} {$stage < $swap_depth} {incr stage} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "no driver of [$net getName] before $port"
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} break

    set master [$inst getMaster]
    if {[regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        fail "no twin of [$master getName] of the same size for [$inst getName]"
      }
      if {![$inst swapMaster $twin]} {
        fail "[$inst getName] refused $twin_name"
      }
      incr swapped
      puts "eco swap $port [$inst getName] [$master getName] $twin_name"
    }
    set net [[lindex $inputs 0] getNet]
  }
}
puts "eco swap: $swapped cells"

# placement
# Fill and decap come out of the rows where each new cell is meant to go, one
# row above and below, the new cells are legalized with every other cell
# locked, and the gaps are filled again before routing.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  lappend windows [list [expr {$x - $width - [dbu 1.0]}] [expr {$y - $row_height}] \
    [expr {$x + 2 * $width + [dbu 1.0]}] [expr {$y + 2 * $row_height}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x_low y_low x_high y_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco fill and decap taken out: $fill_removed"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}

# clocks
# Each holding register joins the nearest leaf of the slave's plain clk_div2
# branch, with at most two new sinks a leaf to keep the load that each leaf
# gains small. A leaf counts when buffers alone lie between it and the
# clk_div2 root; the gated leaves of the configuration registers do not.
proc on_div2_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getName] eq "u_clocking.u_div2_mux.u_root"} {
      return 1
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match u_axil.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] &&
      [lsearch -exact $held $inst] < 0} {
    set net [pin_net $inst CLK]
    if {[lsearch -exact $leaves $net] < 0 && [on_div2_root $net]} {
      lappend leaves $net
    }
  }
}
set leaf_driver {}
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_driver [$net getName] [center [$iterm getInst]]
    }
  }
}
set leaf_added {}
foreach register $held {
  lassign [center $register] x y
  set best ""
  foreach net $leaves {
    if {[dict exists $leaf_added [$net getName]] && [dict get $leaf_added [$net getName]] >= 2} continue
    lassign [dict get $leaf_driver [$net getName]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  connect $register CLK $best
  dict incr leaf_added [$best getName]
  puts [format "eco clock %s on %s, %.1f um from its driver" [$register getName] [$best getName] [um $best_distance]]
}

# scan
# The sixteen registers go into one chain inside its clk_div2 part, after the
# slave's register nearest to them whose successor is also a clk_div2
# register, in nearest-neighbour order. The count of registers is even, so the
# chain's inversion is unchanged.
set div2_registers {}
foreach cell [all_registers -cells -clock [get_clocks clk_div2]] {
  dict set div2_registers [get_full_name $cell] 1
}
set first [center [lindex $held 0]]
set before ""
foreach inst [$block getInsts] {
  if {![string match u_axil.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $held $inst] >= 0} continue
  set plain [string map {\\ {}} [$inst getName]]
  if {![dict exists $div2_registers $plain]} continue
  set successor [scan_successor [pin_net $inst QN]]
  if {[lindex $successor 0] ne "flop"} continue
  if {![dict exists $div2_registers [string map {\\ {}} [[lindex $successor 1] getName]]]} continue
  lassign [center $inst] x y
  set distance [expr {abs($x - [lindex $first 0]) + abs($y - [lindex $first 1])}]
  if {$before eq "" || $distance < $before_distance} {
    set before $inst
    set before_distance $distance
    set after_iterm [lindex $successor 2]
  }
}
if {$before eq ""} {
  fail "no clk_div2 register of the slave between two clk_div2 registers of a chain"
}
set remaining $held
set order {}
set here [center $before]
while {[llength $remaining]} {
  set best ""
  foreach register $remaining {
    lassign [center $register] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  lappend order $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  set here [center $best]
}
set scan_enable [pin_net $before SE]
set chain_net [$after_iterm getNet]
$after_iterm disconnect
lappend touched $chain_net
foreach register $order {
  connect $register SE $scan_enable
  connect $register SI $chain_net
  set chain_net [pin_net $register QN]
}
$after_iterm connect $chain_net
puts "eco scan: [llength $order] registers after [$before getName], before [[$after_iterm getInst] getName]"

# chain table
# The base table with the sixteen registers added to the chain that now holds
# them, found by following the chain to its scan output.
set net [pin_net [lindex $order end] QN]
while 1 {
  set element [scan_successor $net]
  if {[lindex $element 0] eq "port"} break
  set net [pin_net [lindex $element 1] [expr {[lindex $element 0] eq "flop" ? "QN" : "Q"}]]
}
regexp {scan_out\[([0-9]+)\]} [[lindex $element 1] getName] -> chain
set base [open $::env(ECO_BASE_REPORTS)/scan_chains.rpt]
set table [open [report_file scan_chains.rpt] w]
puts $table [gets $base]
while {[gets $base line] >= 0} {
  # the names stay as written, escapes included
  if {[regexp {^((\S+)\s+)(\d+)(.*)$} $line -> head index flops rest] && $index eq $chain} {
    set line "$head[expr {$flops + [llength $order]}]$rest"
  }
  puts $table $line
}
close $base
close $table
puts "eco scan: chain $chain grows by [llength $order]"

# clock sinks
# The base list with the holding registers, which exchange data with no other
# clock.
file copy -force $::env(ECO_BASE_REPORTS)/clock_sinks.txt [report_file clock_sinks.txt]
set sinks [open [report_file clock_sinks.txt] a]
foreach register $held {
  puts $sinks "clk_div2 other [string map {\\ {}} [$register getName]]"
}
close $sinks

# timing of the new paths before routing
estimate_parasitics -placement
foreach check {max min} {
  foreach register [concat $held [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} \
      {find_register [format {u_axil.axil_rdata\[%d\]$_DFFE_PP_} $bit]}]] {
    set paths [find_timing_paths -path_delay $check -to [$register getName]/D -group_path_count 1]
    if {[llength $paths]} {
      puts [format "eco %s %s %.1f" $check [$register getName] [get_property [lindex $paths 0] slack]]
    }
  }
}

# routing
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set fill {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
check_placement -verbose
global_connect

detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer $::env(MIN_LAYER) \
  -top_routing_layer $::env(MAX_LAYER) -verbose 1
check_antennas -report_file [report_file route_antennas.rpt]
save_stage
