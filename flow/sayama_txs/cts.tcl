set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/clocks.tcl
load_stage
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]

# crossing registers
lassign [crossing_cells clk_core clk_div2] core_div2 div2_partners
lassign [crossing_cells clk_core clk_div4] core_div4 div4_partners
set late_core [lsort -unique [concat $core_div2 $core_div4]]
set other_core {}
foreach name [domain_cells clk_core] {
  if {$name ni $late_core} {
    lappend other_core $name
  }
}
puts "crossing registers: [llength $late_core] of clk_core, [llength $div2_partners] of clk_div2, [llength $div4_partners] of clk_div4"

# macros off the tree
# The tree builder would put the SRAMs on a macro tree of their own, far
# earlier than the registers they exchange data with, so their clock pins are
# left out here and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

# root cluster
# Each clock mux stands beside its root buffer. The dividers and the inverters
# after them stand beside the divided muxes and take the core clock ahead of
# the core root buffer, so that the divided trees start as early as the
# counter allows.
set core_root [$block findInst u_clocking.u_core_mux.u_root]
set muxed_core [[$core_root findITerm A] getNet]
set dividers {}
foreach name {u_core_mux u_div2_mux u_div4_mux} {
  set root [$block findInst u_clocking.$name.u_root]
  set mux [driver_of [[$root findITerm A] getNet]]
  swap_flavour $mux SL
  place_beside $mux $root -1.0 0.27
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set inverter [driver_of [$iterm getNet]]
    if {$inverter eq "NULL" || ![string match INV* [[$inverter getMaster] getName]]} continue
    set divider [driver_of [[$inverter findITerm A] getNet]]

    # Placement repair may have put slew buffers after a divider while it
    # stood apart from the mux. They are taken out, and their loads (the
    # inverter and the scan path) take the divider's output, which the repair
    # after the tree buffers again where the divider now stands.
    set buffers {}
    while {$divider ne "NULL" && [string match BUF* [[$divider getMaster] getName]]} {
      lappend buffers $divider
      set divider [driver_of [[$divider findITerm A] getNet]]
    }
    if {$divider eq "NULL" || ![string match u_clocking.u_source.div*_source* [$divider getName]] || $divider in $dividers} continue
    foreach buffer $buffers {
      set buffer_in [[$buffer findITerm A] getNet]
      set buffer_out [[$buffer findITerm Y] getNet]
      foreach load [$buffer_out getITerms] {
        set owner [$load getInst]
        if {$owner eq $buffer} continue
        set kept [$owner isDoNotTouch]
        $owner setDoNotTouch 0
        $load disconnect
        $load connect $buffer_in
        $owner setDoNotTouch $kept
      }
      puts "removed [$buffer getName] after [$divider getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_out
    }
    swap_flavour $inverter SL
    swap_flavour $divider SL
    place_beside $inverter $root -2.0 0.54
    place_beside $divider $root -4.5 0.54
    [$divider findITerm CLK] disconnect
    [$divider findITerm CLK] connect $muxed_core
    lappend dividers $divider $inverter
  }
}
if {[llength $dividers] != 4} {
  fail "expected two dividers ahead of the divided muxes, found [expr {[llength $dividers] / 2}]"
}

# clk_div2's gated branches make it the deepest tree, and no delay is added
# to it later. Its root buffer and the inverter after its divider are sized
# up to bring it within the crossing skew of clk_core's late branch.
set div2_root [$block findInst u_clocking.u_div2_mux.u_root]
$div2_root setDoNotTouch 0
$div2_root swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
$div2_root setDoNotTouch 1
$div2_root setPlacementStatus PLACED
foreach {divider inverter} $dividers {
  if {[string match *div2* [$divider getName]]} {
    $inverter swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_SL]
  }
}

# The lockup latch after a divider in its chain runs on the divider's clock.
set divider_latches {}
foreach {divider inverter} $dividers {
  foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      lappend divider_latches [$iterm getInst]
    }
  }
}
foreach latch $divider_latches {
  $latch setDoNotTouch 0
  [$latch findITerm CLK] disconnect
  [$latch findITerm CLK] connect $muxed_core
  place_beside $latch $core_root -7.0 0.54
}

# sink list for the window reports
set divider_names [lmap {divider inverter} $dividers {$divider getName}]
set sinks [open [report_file clock_sinks.txt] w]
foreach clock {clk_core clk_div2 clk_div4} {
  set crossing [dict create]
  foreach name [switch $clock {
    clk_core {set late_core}
    clk_div2 {set div2_partners}
    clk_div4 {set div4_partners}
  }] {
    dict set crossing $name 1
  }
  foreach name [domain_cells $clock] {
    set kind [expr {[dict exists $crossing $name] ? "crossing" : "other"}]
    if {$name in $divider_names} {
      set kind divider
    }
    puts $sinks "$clock $kind $name"
  }
}
close $sinks

# The divider's scan output runs to the next flop of its chain; a buffer keeps
# that wire off the divided clocks.
foreach {divider inverter} $dividers {
  set output [$divider findITerm QN]
  set others {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
      lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $others]} {
    lassign [$divider getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $others -location [list [um $x] [um [expr {$y + [dbu 0.27]}]]] \
      -buffer_name [$divider getName]_scan -net_name [$divider getName]_scan_net
  }
}

# port buffers
# Each clock pin drives a strong buffer just inside the edge, so that the
# outside driver sees a short wire and the buffer drives the long one to the
# clock muxes. Without one, scan_clk reached the muxes at 89 ps of slew at
# the slow corner.
proc buffer_port {name} {
  set block [ord::get_db_block]
  set port_net [$block findNet $name]
  set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [$box yMax]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] ${name}_port]
  set net [odb::dbNet_create $block ${name}_port_net]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu [expr {$y + 2.0}]]
  $buffer setPlacementStatus PLACED
  return [list $buffer $x $y]
}
lassign [buffer_port clk_core] port_buffer port_x port_y
set port_net [$block findNet clk_core]

# Placement buffered the scan_clk wire as a data net, with a weak buffer near
# the port; that buffer comes out, so that the port buffer drives the muxes.
set scan_buffer [lindex [buffer_port scan_clk] 0]
set scan_net [[$scan_buffer findITerm Y] getNet]
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $scan_buffer || ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $scan_net
    }
  }
}
puts "removed [remove_dangling_buffers] buffers on the scan_clk wire"
$scan_buffer setDoNotTouch 1

# The divided trees take scan_clk at their muxes, without the divider ahead
# of them, so in shift they run about 55 ps (SS) and 28 ps (FF) earlier than
# in functional mode. Shift hold then pads the paths from the divided
# registers into the core domain, which costs their functional setup. Where
# that setup is short, SCAN_CLOCK_DELAY buffers on scan_clk ahead of each
# divided mux give shift mode the functional skews.
proc driven_from {net source} {
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    if {$net eq $source} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set delayed 0
foreach name {u_div2_mux u_div4_mux} {
  set mux [driver_of [[[$block findInst u_clocking.$name.u_root] findITerm A] getNet]]
  set scan_pins {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [driven_from [$iterm getNet] $scan_net]} {
      lappend scan_pins $iterm
    }
  }
  if {![llength $scan_pins]} continue
  incr delayed
  lassign [$mux getLocation] x y
  for {set index 0} {$index < $::env(SCAN_CLOCK_DELAY)} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
      -load_pins [lmap iterm $scan_pins {get_pins [$mux getName]/[[$iterm getMTerm] getName]}] \
      -location [list [um $x] [um [expr {$y + ($index + 1) * [dbu 0.27]}]]] \
      -buffer_name u_clocking.${name}_scan_delay$index -net_name u_clocking.${name}_scan_delay${index}_net
    [driver_of [[lindex $scan_pins 0] getNet]] setDoNotTouch 1
  }
}
if {$::env(SCAN_CLOCK_DELAY) > 0 && $delayed != 2} {
  fail "scan_clk found at $delayed of the two divided muxes"
}
detailed_placement

# tree
# The clock nets are routed on M4 and above. The estimates price clock trunks
# on the layers that the router will use, so these are set before the tree is
# built; without them the tree stage's estimates ran 15 to 24 ps later than
# the routed tree.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# The crossing registers of clk_core get their late branch as latency, which
# the tree builder builds as skew.
set late_pins [get_pins -quiet [lmap name $late_core {string cat $name /CLK}]]
set_clock_latency $::env(CTS_LATE_BRANCH) $late_pins
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $tree_buffers
# The clock gates may be copied near their registers, which keeps the gated
# branches of clk_div2 shallow; the copies keep their form afterwards too.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 15 -apply_ndr none \
  -latency_as_skew -clone_clock_gates {*}$::env(CTS_ARGS)
set_dont_use $slvt_cells
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# The tree builder buffers the port wire again on both sides of the port
# buffer; the port buffer alone drives the core mux.
set core_mux [driver_of $muxed_core]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $port_net
foreach iterm [$core_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  while {$net ne $port_net && [driver_of $net] ne "NULL" && [string match BUF* [[[driver_of $net] getMaster] getName]]} {
    set net [[[driver_of $net] findITerm A] getNet]
  }
  if {$net eq $port_net} {
    $iterm disconnect
    $iterm connect [[$port_buffer findITerm Y] getNet]
  }
}

# The tree builder also moves the port buffer into the middle of the tree.
# It goes back beside the port, so that it drives the long wire to the clock
# muxes and the outside driver sees a short one.
$port_buffer setLocation [dbu $port_x] [dbu [expr {$port_y + 2.0}]]
$port_buffer setPlacementStatus PLACED

# A repeater halfway to the core mux splits that wire in two. On one wire of
# some 160 um the routed delay moved every tree by 6 to 8 ps from one layout
# to the next (route-4f and route-4g), with 72 ps of slew at the mux.
set port_net_out [[$port_buffer findITerm Y] getNet]
lassign [$core_mux getLocation] mux_x mux_y
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clk_core_repeater]
set repeater_net [odb::dbNet_create $block clk_core_repeater_net]
$repeater_net setSigType CLOCK
foreach iterm [$port_net_out getITerms] {
  if {[$iterm getInst] ne $port_buffer && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $repeater_net
  }
}
[$repeater findITerm A] connect $port_net_out
[$repeater findITerm Y] connect $repeater_net
$repeater setLocation [expr {([dbu $port_x] + $mux_x) / 2}] [expr {([dbu $port_y] + $mux_y) / 2}]
$repeater setPlacementStatus PLACED
$repeater setDoNotTouch 1

# The tree builder balances the dividers and their latches with the core
# registers; they go back onto the core mux output, and the delay chain it
# built for them comes out.
foreach inst [concat [lmap {divider inverter} $dividers {set divider}] $divider_latches] {
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $muxed_core
}
foreach latch $divider_latches {
  $latch setDoNotTouch 1
}
puts "removed [remove_dangling_buffers] buffers ahead of the dividers"

# macros onto the register tree
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net
# that feeds the nearest leaf of clk_core's other registers. Its read data
# goes to those registers, and its buffer and pin load put it near the late
# branch all the same. A staging macro's two clock pins load a BUFx6f past
# the clock transition limit at the slow corner, so the buffers are BUFx12f.
set macro_insts [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]]
foreach inst $macro_insts {
  set pins {}
  foreach iterm $macro_clocks {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest_leaf $x $y $other_core]
  if {$leaf eq "NULL"} {
    fail "no clock leaf near [$inst getName]"
  }
  set feed [[[driver_of $leaf] findITerm A] getNet]
  set name "[$inst getName]_clock"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {[$box xMin] - [dbu 3.0]}] $y
  $buffer setPlacementStatus PLACED
}
detailed_placement
global_connect

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# core insertion
# The tree comes out shorter than the planned mean. Buffers after the core
# root buffer delay the whole core tree, and not the dividers, until the mean
# over the core registers reaches the target.
set core_pins {}
set sink_list [open [report_file clock_sinks.txt]]
while {[gets $sink_list line] >= 0} {
  lassign $line domain kind name
  if {$domain eq "clk_core" && $kind in {crossing other}} {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
      lappend core_pins $pin
    }
  }
}
close $sink_list

# Gives a delay buffer whichever master lands the mean nearest the target,
# and returns that mean.
proc trim_delay {buffer masters pins clock target mean} {
  set best_master [[$buffer getMaster] getName]
  set best_mean $mean
  foreach master $masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set trial [sampled_latency $pins $clock slow 10]
    if {abs($trial - $target) < abs($best_mean - $target)} {
      set best_master $master
      set best_mean $trial
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics -placement
  puts [format "$clock mean at slow %.1f ps with [$buffer getName] as $best_master" $best_mean]
  return $best_mean
}

proc delay_to_target {root pins clock target name} {
  set mean [sampled_latency $pins $clock slow 10]
  puts [format "$clock mean at slow %.1f ps" $mean]
  set before $mean
  set buffers {}
  for {set added 0} {$added < 8 && $mean < $target} {incr added} {
    set master [expr {$added ? "BUFx2_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
    lappend buffers [delay_root $root $master ${name}_delay_$added $added]
    estimate_parasitics -placement
    set before $mean
    set mean [sampled_latency $pins $clock slow 10]
    puts [format "$clock mean at slow %.1f ps with $master" $mean]
  }
  if {$added == 0} {
    return
  }

  # A small buffer moves the mean by 15 to 20 ps. The last one takes the
  # size and threshold voltage that lands nearest the target, or comes out
  # again if leaving it out is nearer, and the one before it is then trimmed
  # the same way; the first, which drives the tree, then takes the drive
  # strength that closes what is left.
  set next end-1
  if {$added > 1} {
    set last [lindex $buffers end]
    set mean [trim_delay $last $::delay_trim_masters $pins $clock $target $mean]
    if {abs($before - $target) < abs($mean - $target)} {
      undo_delay $last
      estimate_parasitics -placement
      set mean $before
      set buffers [lrange $buffers 0 end-1]
      set next end
      puts [format "$clock: last delay buffer taken out, mean %.1f ps" $mean]
    }
  }
  if {[llength $buffers] > 1 && [lindex $buffers $next] ne [lindex $buffers 0]} {
    set mean [trim_delay [lindex $buffers $next] $::delay_trim_masters $pins $clock $target $mean]
  }
  trim_delay [lindex $buffers 0] $::delay_drive_masters $pins $clock $target $mean
}
set delay_trim_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach flavour {SL L R} {
    lappend delay_trim_masters ${size}_ASAP7_75t_$flavour
  }
}
set delay_drive_masters {}
foreach size {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
  foreach flavour {SL L} {
    lappend delay_drive_masters ${size}_ASAP7_75t_$flavour
  }
}
delay_to_target $core_root $core_pins clk_core $::env(CTS_CORE_TARGET) core

# divided insertion
# Each divided tree is brought to its target in the same way.
foreach {clock name target} [list clk_div2 u_div2_mux $::env(CTS_DIV2_TARGET) clk_div4 u_div4_mux $::env(CTS_DIV4_TARGET)] {
  set root [$block findInst u_clocking.$name.u_root]
  set pins [get_pins -quiet [lmap cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {string cat [get_full_name $cell] /CLK}]]
  delay_to_target $root $pins $clock $target $name
}
detailed_placement
estimate_parasitics -placement
set domain_clocks {clk_core clk_core clk_div2 clk_div2 clk_div4 clk_div4}
report_clock_windows [report_file clock_sinks.txt] $domain_clocks [report_file cts_windows_tree.rpt]

# constraints again, with port budgets from the tree
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Setup repair may take out a port's buffer, and the port then meets logic
# again.
buffer_open_inputs {clk_core scan_clk}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_placed_timing cts
report_corner_slack cts
report_clock_windows [report_file clock_sinks.txt] $domain_clocks [report_file cts_windows.rpt]
report_design_area > [report_file cts_area.rpt]
check_supplies
save_stage
