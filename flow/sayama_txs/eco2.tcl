set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/clocks.tcl
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set touched [dict create]
set used [dict create]
set changes {}

source $::env(FLOW_DIR)/eco2_procs.tcl

# registers of the change
set write_active [find_register u_axil.write_active]
set aw_wait [find_register u_axil.aw_wait]
set w_wait [find_register u_axil.w_wait]
set write_mapped [find_register u_axil.write_mapped]
set write_index {}
foreach bit {0 1 2} {
  lappend write_index [find_register "u_axil.write_index\[$bit\]"]
}
set read_pending [find_register u_axil.read_pending]
set read_mapped [find_register u_axil.read_mapped]
set read_index {}
foreach bit {0 1 2 3} {
  lappend read_index [find_register "u_axil.read_index\[$bit\]"]
}
set rdata0 [find_register "u_axil.axil_rdata\[0\]"]
set rdata1 [find_register "u_axil.axil_rdata\[1\]"]
set phase0 [find_register "u_clocking.phase_count\[0\]"]
set reset_div2 [find_register u_clocking.rst_div2]
set reset_core [find_register u_clocking.rst_core]
set reset_div4 [find_register u_clocking.rst_div4]
set reset_core_div4 [find_register u_clocking.rst_core_div4]
set swap_pending [find_register u_sequencer.swap_pending]
set refused {}
set lost {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend refused [find_register "u_estimator.refused_loads\[$bit\]"]
  lappend lost [find_register "u_sequencer.lost_total\[$bit\]"]
}

# scan_en taps
# Each gate takes scan_en from the net of scan_en's tree that has a load
# nearest to it, one gate a net, so that no net of the tree gains more than
# one short branch. A net with wire on the held layers, or whose loads slew
# more than 180 ps at the slow corner on revision A's extracted wires, is
# passed over. The scan enable nets of lost_total, which lose their register,
# count as any other. The wires are measured here, before any net changes.
unset_case_analysis [get_ports scan_en]
set spef [stage_path $::env(STAGE)_base spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef
set scan_leaves {}
foreach pair [copies_of [[$block findBTerm scan_en] getNet]] {
  lassign $pair net polarity
  if {$polarity != 1 || [upper_wire $net]} continue
  set places {}
  set worst 0
  set enables 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
    lappend places [center $inst]
    set worst [expr {max($worst, [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max])}]
  }
  if {$enables && $worst <= 180} {
    lappend scan_leaves [list $net $places $worst]
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco scan_en: [llength $scan_leaves] nets of its tree can take a tap"

# clock leaves
# A divided register joins the nearest leaf of clk_div2 registers with
# buffers alone between it and the clk_div2 mux. The crossing register of
# clk_core joins the nearest leaf of the core crossing branch, found from the
# registers that the tree stage put on that branch. Leaves with wire on the
# held layers are left out.
set crossing_leaves [dict create clk_core {} clk_div2 {}]
set sinks [open $::env(ECO_BASE_REPORTS)/clock_sinks.txt]
while {[gets $sinks line] >= 0} {
  lassign $line domain kind name
  if {($domain eq "clk_core" && $kind ne "crossing") || $domain ni {clk_core clk_div2}} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "the base sink list names $name, which the database lacks"
  }
  set net [pin_net $inst CLK]
  if {[lsearch -exact [dict get $crossing_leaves $domain] $net] < 0} {
    dict lappend crossing_leaves $domain $net
  }
}
close $sinks

proc on_root {net root} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getName] eq $root} {
      return 1
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
}

set leaf_sinks [dict create]
proc nearest_leaf {domain place} {
  set best ""
  foreach net [dict get $::crossing_leaves $domain] {
    if {$domain eq "clk_div2" && ![on_root $net u_clocking.u_div2_mux.u_root]} continue
    if {[dict exists $::leaf_sinks [$net getName]] && [dict get $::leaf_sinks [$net getName]] >= 3} continue
    if {[upper_wire $net]} continue
    set d [distance [center [driver_of $net]] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no $domain crossing leaf without wire on the held layers and with room for a sink"
  }
  dict incr ::leaf_sinks [$best getName]
  puts [format "eco clock: %s leaf %s, driver %.1f um away" $domain [$best getName] [um $best_distance]]
  return $best
}

set slave_place [centroid [concat $write_active $aw_wait $w_wait $write_mapped $write_index]]

# write decode
# A write of index 5 or 6 (REFUSED_LOADS, LOST_CELLS) in the cycle before its
# response. Among the mapped indices, those with bit 2 set and bits 1 and 0
# different are exactly 5 and 6, and bit 1 clear picks 5.
set index_n [lmap register $write_index {pin_net $register QN}]
set write_high [make_gate nor3 [list A [pin_net $write_active QN] B [pin_net $write_mapped QN] C [lindex $index_n 2]] \
  $slave_place eco2_write_high]
set index_odd [make_gate xor2 [list A [lindex $index_n 1] B [lindex $index_n 0]] $slave_place eco2_index_56]
set write_counter [make_gate and4 [list A $write_high B $index_odd C [pin_net $aw_wait QN] D [pin_net $w_wait QN]] \
  $slave_place eco2_write_counter]
set write_refused_n [make_nand2 $write_counter [lindex $index_n 1] $slave_place eco2_write_refused_n]
set write_lost [make_inv [make_nand2 $write_counter [lindex $index_n 0] $slave_place eco2_write_lost_n] \
  $slave_place eco2_write_lost]

# clear of REFUSED_LOADS
# The write's cycle and the next one, from a register of the slave, so that
# exactly one clk_div4 edge takes the clear.
set write_refused [make_inv $write_refused_n $slave_place eco2_write_refused]
lassign [make_flop $write_refused clk_div2 $slave_place eco2_refused_held_n] refused_held refused_held_n
set refused_clear_n [make_and2 $write_refused_n $refused_held_n $slave_place eco2_refused_clear_n]

# ID
# Bit 0 of the ID read becomes 0 and bit 1 becomes 1: both data inputs take
# the term of a mapped read of index 0 in the cycle before its response,
# outside the div2 reset, which clears the read data.
set read_place [centroid [concat $read_pending $read_mapped $read_index]]
set index_zero [make_gate and4 [list A [pin_net [lindex $read_index 0] QN] B [pin_net [lindex $read_index 1] QN] \
  C [pin_net [lindex $read_index 2] QN] D [pin_net [lindex $read_index 3] QN]] $read_place eco2_read_index_zero]
set read_live [make_gate nor3 [list A [pin_net $read_pending QN] B [pin_net $read_mapped QN] \
  C [nearest_copy $reset_div2 0 $read_place 1]] $read_place eco2_read_live]
# The term is made by the read registers and goes to the data registers
# alone, which take it and its complement.
set read_id [make_and2 $index_zero $read_live [center [driver_of $index_zero]] eco2_read_id]
set data_place [centroid [list $rdata0 $rdata1]]
set read_id_n [make_inv $read_id $data_place eco2_read_other]
set data0 [pin_net $rdata0 D]
connect $rdata0 D [make_and2 $data0 $read_id_n [center $rdata0] eco2_rdata0_next]
set data1 [pin_net $rdata1 D]
connect $rdata1 D [make_or2 $data1 $read_id [center $rdata1] eco2_rdata1_next]

# registers of the LOST_CELLS clear
# The crossing register sits on a leaf of the core crossing branch and holds
# the complement of the write from the end of its cycle's even phase to the
# end of the next clk_div2 cycle's even phase; the clear register, on the
# leaf that the tree gave it, is then high for the cycle that ends at the
# following clk_div2 edge. Their data inputs are made after the counter's
# gates have taken the spares nearest to the counter.
lassign [make_flop "" "clk_core crossing" [centroid $lost] eco2_lost_hold] lost_hold_core lost_hold
# the write's decode crosses from the slave to the crossing register through
# a repeater half way, taken before the counters' gates
set half [list [expr {([lindex $slave_place 0] + [lindex [center $lost_hold_core] 0]) / 2}] \
  [expr {([lindex $slave_place 1] + [lindex [center $lost_hold_core] 1]) / 2}]]
set best ""
foreach site [repeater_sites] {
  set d [distance [center $site] $half]
  if {$best eq "" || $d < $best_distance} {
    set best $site
    set best_distance $d
  }
}
if {$best eq ""} {
  fail "no free spare to repeat the LOST_CELLS write towards the crossing register"
}
set write_lost [make_repeater $write_lost $best eco2_write_lost_far]
lassign [make_flop "" "clk_core other" [centroid $lost] eco2_lost_clear_n] lost_core lost_clear_n

# the register ahead of a net, through buffers and inverters
proc scan_predecessor {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [pin_net $driver A]
  }
}

# counter clears
# A clear takes each counter through its synchronous reset: every net of the
# reset whose loads feed only that counter takes the reset OR the clear
# instead, which loads 0 into every bit at the clearing edge. The bits that a
# clear loads with the count of its own edge then OR it in at their data
# inputs. The loads are found from the reset's root by the registers that
# their outputs reach.
proc reaches_only {inst prefixes} {
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pin [get_fanout -from [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] -endpoints_only] {
      lappend ends [get_full_name $pin]
    }
  }
  set inside 0
  foreach end $ends {
    foreach prefix $prefixes {
      if {[string match "$prefix*" $end]} {
        incr inside
        break
      }
    }
  }
  return [expr {$inside == 0 ? "none" : ($inside == [llength $ends] ? "all" : "some")}]
}

# root: the reset's net, inverted: 1 where it carries the complement; cone:
# the cells ahead of the counter's registers, outside which no load is read
proc take_reset {root inverted prefixes cone clear_n place name} {
  set loads {}
  set visit [list $root $inverted]
  set seen {}
  while {[llength $visit]} {
    lassign $visit net inverted
    set visit [lrange $visit 2 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [loads_of $net] {
      lassign $load inst pin
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master] && ![dict exists $cone [$inst getName]]} {
        lappend visit [pin_net $inst Y] [expr {[string match INV* $master] ? !$inverted : $inverted}]
        continue
      }
      if {![dict exists $cone [$inst getName]]} continue
      set reach [reaches_only $inst $prefixes]
      if {$reach eq "all"} {
        lappend loads [list $inst $pin $inverted]
      } elseif {$reach eq "some"} {
        if {![regexp {^(BUF|HB|INV)} $master]} {
          fail "[$inst getName] takes the reset into [join $prefixes /] and other registers"
        }
        lappend visit [pin_net $inst Y] [expr {[string match INV* $master] ? !$inverted : $inverted}]
      }
    }
  }
  if {![llength $loads]} {
    fail "no load of the reset feeds [join $prefixes /] alone"
  }
  set taken [dict create]
  set gated 0
  foreach load $loads {
    lassign $load inst pin inverted
    set net [pin_net $inst $pin]
    if {[upper_wire $net]} {
      # the net keeps its pins; the cell's output, which the reset holds at
      # 0, is ANDed with the clear's complement instead
      if {!$inverted || ![zero_forcing [[$inst getMaster] getName] $pin]} {
        fail "[$inst getName]/$pin takes the reset from [$net getName], which has wire on the held layers"
      }
      set output [pin_net $inst Y]
      set moved [loads_of $output]
      set gate [make_and2 $output $clear_n [center $inst] ${name}_out_$gated]
      move_loads $moved $gate
      incr gated
      continue
    }
    if {![dict exists $taken [$net getName]]} {
      set net_name ${name}_[dict size $taken]
      if {$inverted} {
        dict set taken [$net getName] [make_and2 $net $clear_n [center $inst] ${net_name}_n]
      } else {
        set net_n [make_inv $net [center $inst] ${net_name}_in]
        dict set taken [$net getName] [make_nand2 $net_n $clear_n [center [driver_of $net_n]] $net_name]
      }
    }
    connect $inst $pin [dict get $taken [$net getName]]
  }
  puts "eco reset: [llength $loads] loads of the reset into [join $prefixes /] take the clear, on [dict size $taken] nets\
    and behind $gated cells"
}

# whether 0 on a pin holds the cell's output at 0: any input of an AND, the
# single-literal factor of an OR-AND
proc zero_forcing {master pin} {
  if {[regexp {^AND[2-5]x} $master]} {
    return 1
  }
  switch -regexp -- $master {
    {^OA21x} { return [expr {$pin eq "B"}] }
    {^OA211x} { return [expr {$pin in {B C}}] }
    {^OA31x} { return [expr {$pin eq "B1"}] }
    {^OA331x} { return [expr {$pin eq "C1"}] }
    {^OA333x} { return 0 }
  }
  return 0
}

proc fanin_cells {registers} {
  set cone [dict create]
  set pins [lmap register $registers {get_pins "[$register getName]/D"}]
  foreach cell [get_fanin -to $pins -flat -only_cells -levels 8] {
    dict set cone [get_full_name $cell] 1
  }
  return $cone
}

# REFUSED_LOADS
# The estimator's reset is the OR of the div4 and core resets, made by the
# gate that joins the two reset registers' outputs ahead of the counter. Bit 0
# ORs in a load refused at the clearing edge outside both resets.
set reset_inputs [dict create]
foreach register [list $reset_div4 $reset_core_div4] {
  foreach pair [copies_of [pin_net $register QN]] {
    dict set reset_inputs [[lindex $pair 0] getName] $register
  }
}
set refused_cone [fanin_cells $refused]
set estimator_reset ""
foreach inst [$block getInsts] {
  if {![dict exists $refused_cone [$inst getName]]} continue
  set from {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $reset_inputs [[$iterm getNet] getName]]} {
      lappend from [dict get $reset_inputs [[$iterm getNet] getName]]
    }
  }
  if {[llength [lsort -unique $from]] == 2} {
    if {$estimator_reset ne ""} {
      fail "more than one gate joins the two reset registers ahead of refused_loads"
    }
    set estimator_reset $inst
  }
}
if {$estimator_reset eq "" || ![regexp {^(NAND2|AND2)} [[$estimator_reset getMaster] getName]]} {
  fail "no NAND2 or AND2 joins the two reset registers ahead of refused_loads"
}
puts "eco reset: the estimator's reset is [$estimator_reset getName] ([[$estimator_reset getMaster] getName])"
# the registers' QN are the resets' complements, so a NAND of them is the
# reset and an AND its complement
take_reset [pin_net $estimator_reset Y] [string match AND* [[$estimator_reset getMaster] getName]] \
  u_estimator.refused_loads $refused_cone $refused_clear_n [center [lindex $refused 0]] eco2_refused_reset

set place [centroid [list $reset_div4 $reset_core_div4]]
set reset_n [make_and2 [nearest_copy $reset_div4 1 $place 1] [nearest_copy $reset_core_div4 1 $place 1] $place eco2_estimator_reset_n]
set place [center [lindex $refused 0]]
set load_valid [nearest_copy_port sched_in_valid $place]
set load_first [nearest_copy_port sched_in_first $place]
set refused_event [make_gate and4 [list A $load_valid B $load_first C [nearest_copy $swap_pending 0 $place 1] D $reset_n] \
  $place eco2_refused_event]
set refused_load [make_and2 $refused_event [make_inv $refused_clear_n $place eco2_refused_clear] $place eco2_refused_load]
set data [pin_net [lindex $refused 0] D]
connect [lindex $refused 0] D [make_or2 $data $refused_load $place eco2_refused_next_0]

# LOST_CELLS
# The core reset's gates ahead of lost_total also serve its copy for the
# slave, so the clear loads the counter through its scan inputs instead: the
# scan enable pins take scan_en OR the clear, and each scan input is scan_en
# AND the chain, or for bits 0 to 3 scan_en ? chain : the cells counted at
# the clearing edge. The data inputs keep their paths.
proc from_scan_enable {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en"}]
}

# the gates between a chain's net and a scan input pass the chain in shift
# mode; the stage's own chain walk passes them, and the buffers put on a scan
# input for hold
set chain_gates [dict create]
proc chain_cells {net chain} {
  set cone {}
  set visit [list $net]
  while {[llength $visit]} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    if {$net eq $chain} continue
    set driver [driver_of $net]
    lappend cone $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match eco2_* [[$iterm getNet] getName]]} {
        lappend visit [$iterm getNet]
      }
    }
  }
  set on_chain [list $chain]
  set changed 1
  while {$changed} {
    set changed 0
    foreach gate $cone {
      if {[dict exists $::chain_gates [$gate getName]]} continue
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $on_chain [$iterm getNet]] >= 0} {
          dict set ::chain_gates [$gate getName] 1
          lappend on_chain [[$gate findITerm Y] getNet]
          set changed 1
          break
        }
      }
    }
  }
}

# value_n: "" for 0, else the complement of the value to load
proc load_through_scan {register enable scan_enable value_n name} {
  if {![from_scan_enable [pin_net $register SE]]} {
    fail "[$register getName] takes its scan enable from another source than scan_en"
  }
  # The chain's gate sits by the register, so that the chain's net, which may
  # carry a tight functional path, gains little wire; the value's gate sits by
  # the value's driver. Both are wired to the placeholder for scan_en, which a
  # tap of scan_en's tree replaces below.
  set chain [pin_net $register SI]
  set place [center $register]
  if {$value_n eq ""} {
    set input [make_and2 $chain $scan_enable $place ${name}_scan]
  } else {
    set shift [make_nand2 $scan_enable $chain $place ${name}_shift]
    set load [make_or2 $scan_enable $value_n [center [driver_of $value_n]] ${name}_load]
    set input [make_nand2 $shift $load [center [driver_of $shift]] ${name}_scan]
  }
  chain_cells $input $chain
  connect $register SI $input
  connect $register SE $enable
}

set scan_enable_n [make_inv [pin_net [lindex $lost 0] SE] [center $lost_core] eco2_scan_enable_n]
set lost_enable [make_nand2 $scan_enable_n $lost_clear_n [center $lost_core] eco2_lost_enable]
# The scan input gates are first wired to a placeholder for scan_en, and each
# then takes scan_en from a net of its tree once the gate's spare is known.
set scan_enable [odb::dbNet_create $block placeholder_scan_enable]

# A gate on a scan input takes the chain's net from the register before it,
# which may also carry a tight functional path, so the bits whose chain
# comes from the register with the least slack take the nearest spares first.
estimate_parasitics -placement
set order {}
for {set bit 0} {$bit < 16} {incr bit} {
  set before [scan_predecessor [pin_net [lindex $lost $bit] SI]]
  set slack 1e6
  if {$before ne "NULL"} {
    set paths [find_timing_paths -path_delay max -from [get_pins "[$before getName]/CLK"] -group_path_count 1]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
    }
  }
  lappend order [list $bit $slack]
}
foreach pair [lsort -real -index 1 $order] {
  set bit [lindex $pair 0]
  set value_n ""
  if {$bit < 4} {
    set value_n [pin_net [find_register "u_sequencer.lost_burst\[$bit\]"] QN]
  }
  load_through_scan [lindex $lost $bit] $lost_enable $scan_enable $value_n eco2_lost_$bit
}

# scan_en taps
# Each gate on a scan input takes scan_en from the net of scan_en's tree that
# has a load nearest to it (measured above), one gate a net.
set tap_loads [dict create]
foreach iterm [$scan_enable getITerms] {
  dict lappend tap_loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}
set tapped [dict create]
dict for {name pins} $tap_loads {
  set inst [$block findInst $name]
  set place [center $inst]
  set best ""
  foreach leaf $scan_leaves {
    lassign $leaf net places worst
    if {[dict exists $tapped [$net getName]]} continue
    foreach load $places {
      set d [distance $load $place]
      if {$best eq "" || $d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    fail "no net of scan_en's tree left to tap for $name"
  }
  lassign $best net places worst
  dict set tapped [$net getName] 1
  foreach pin $pins {
    connect $inst $pin $net
  }
  puts [format "eco scan_en: %s takes %s, a load %.1f um away, %.1f ps in revision A" $name [$net getName] \
    [um $best_distance] $worst]
}
if {[llength [$scan_enable getITerms]]} {
  fail "the placeholder for scan_en still has loads"
}
dict unset touched [$scan_enable getName]
odb::dbNet_destroy $scan_enable

# data of the two registers of the LOST_CELLS clear
set place [center $lost_hold_core]
set hold_next [make_gate aoi22 [list A1 $write_lost A2 [nearest_copy $phase0 1 $place 1] B1 $lost_hold \
  B2 [nearest_copy $phase0 0 $place 1]] $place eco2_lost_hold_next_n]
connect $lost_hold_core D $hold_next
set place [center $lost_core]
connect $lost_core D [make_and2 $lost_hold [nearest_copy $phase0 1 $place 1] $place eco2_lost_take]

# scan
# Each new register goes into a chain in front of the nearest register of its
# own domain whose scan input comes from another register of that domain, so
# that no lockup is needed. A register inverts, so the chain's inversion
# flips.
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
      if {[regexp {^(BUF|HB|INV)} $master] || [dict exists $::chain_gates [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend visit $output
        }
      }
    }
  }
  fail "no scan element behind [$net getName]"
}



# A register's domain is its clock and, for clk_core, its branch.
set sink_domain [dict create]
set sinks [open $::env(ECO_BASE_REPORTS)/clock_sinks.txt]
while {[gets $sinks line] >= 0} {
  lassign $line domain kind name
  dict set sink_domain $name [expr {$domain eq "clk_core" ? "$domain $kind" : $domain}]
}
close $sinks
proc domain_of {inst} {
  set name [plain [$inst getName]]
  return [expr {[dict exists $::sink_domain $name] ? [dict get $::sink_domain $name] : ""}]
}

set chain_growth [dict create]
set stitched {}
foreach pair $new_flops {
  lassign $pair flop name domain
  set place [center $flop]
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [spare_kind $inst] ne ""} continue
    if {[lsearch -exact $stitched [$inst getName]] >= 0} continue
    if {[domain_of $inst] ne $domain || ![from_scan_enable [pin_net $inst SE]]} continue
    set d [distance [center $inst] $place]
    if {$best ne "" && $d >= $best_distance} continue
    set before [scan_predecessor [pin_net $inst SI]]
    if {$before eq "NULL" || ![string match SDF* [[$before getMaster] getName]] || [domain_of $before] ne $domain} continue
    set best $inst
    set best_distance $d
  }
  if {$best eq ""} {
    fail "no $domain register between two $domain registers of a chain for $name"
  }
  lappend stitched [$best getName]
  connect $flop SE [pin_net $best SE]
  connect $flop SI [pin_net $best SI]
  connect $best SI [pin_net $flop QN]
  set net [pin_net $flop QN]
  while 1 {
    set element [scan_successor $net]
    if {[lindex $element 0] eq "port"} break
    set net [pin_net [lindex $element 1] [expr {[lindex $element 0] eq "flop" ? "QN" : "Q"}]]
  }
  regexp {scan_out\[([0-9]+)\]} [[lindex $element 1] getName] -> chain
  dict incr chain_growth $chain
  puts [format "eco scan: %s (%s) in chain %s before %s, %.1f um" [$flop getName] $name $chain [$best getName] [um $best_distance]]
}

# clear fanout
distribute $lost_enable eco2_lost_enable
distribute $refused_clear_n eco2_refused_clear_n

# slew
# The placement's estimate misses the detours of nets routed among held
# wires, so slew is repaired after routing, on the extracted wires, by the
# stage that follows (eco2_fix.tcl).

# hold
# An input of a new register whose data arrives too early at the fast corner
# takes spare buffers in front of it, one at a time, until it has the flow's
# hold margin.
estimate_parasitics -placement
foreach pair $new_flops {
  set register [lindex $pair 0]
  foreach pin {D SI} {
    for {set count 0} {$count < 4} {incr count} {
      set paths [find_timing_paths -path_delay min -to [get_pins "[$register getName]/$pin"] -group_path_count 1]
      set slack [get_property [lindex $paths 0] slack]
      if {$slack >= $::env(HOLD_MARGIN)} break
      set name "eco2_hold_[$register getName]_${pin}_$count"
      set buffer [take_spare buf [center $register] $name]
      dict set ::chain_gates [$buffer getName] 1
      connect $buffer A [pin_net $register $pin]
      connect $register $pin [output_net $buffer $name]
      estimate_parasitics -placement
      puts [format "eco hold: %s/%s had %.1f ps, one more spare buffer" [$register getName] $pin $slack]
    }
  }
}

# reports
set base [open $::env(ECO_BASE_REPORTS)/scan_chains.rpt]
set table [open [report_file scan_chains.rpt] w]
puts $table [gets $base]
while {[gets $base line] >= 0} {
  if {[regexp {^(\d+)(\s+)(\d+)(\s+\d+\s+)(\d)(.*)$} $line -> chain gap flops middle inverting rest] &&
      [dict exists $chain_growth $chain]} {
    set growth [dict get $chain_growth $chain]
    set line "$chain$gap[expr {$flops + $growth}]$middle[expr {($inverting + $growth) % 2}]$rest"
  }
  puts $table $line
}
close $base
close $table

set base [open $::env(ECO_BASE_REPORTS)/clock_sinks.txt]
set list [open [report_file clock_sinks.txt] w]
set flop_names [lmap pair $new_flops {[lindex $pair 0] getName}]
while {[gets $base line] >= 0} {
  if {[lindex $line 2] in $flop_names} continue
  puts $list $line
}
foreach pair $new_flops {
  lassign $pair flop name domain
  puts $list "[lindex $domain 0] [expr {[llength $domain] > 1 ? [lindex $domain 1] : "crossing"}] [$flop getName]"
}
close $base
close $list

set report [open [report_file eco2.rpt] w]
puts $report "spares taken into use"
puts $report [format "%-16s %-6s %-28s %s" spare kind function distance]
foreach line $changes {
  puts $report $line
}
puts $report ""
puts $report [format "%-6s %5s %5s" kind used left]
set kinds [dict create]
foreach pair $spares {
  lassign $pair inst kind
  dict incr kinds $kind 0
  if {[dict exists $used [$inst getName]]} {
    dict incr kinds $kind
  }
}
set total_used 0
foreach kind [lsort [dict keys $kinds]] {
  set all [llength [lsearch -all -index 1 $spares $kind]]
  puts $report [format "%-6s %5d %5d" $kind [dict get $kinds $kind] [expr {$all - [dict get $kinds $kind]}]]
  incr total_used [dict get $kinds $kind]
}
puts $report [format "%-6s %5d %5d" all $total_used [expr {[llength $spares] - $total_used}]]
puts $report ""
puts $report "nets whose pins changed: [dict size $touched]"
close $report
puts "eco2: [dict size $used] spares used, [dict size $touched] nets changed"

foreach net [dict values $touched] {
  if {[upper_wire $net]} {
    fail "[$net getName] changes and has wire on V6 or above"
  }
}
# the nets routed next, and all the revision's nets so far
foreach list {9_route_nets.txt eco2_nets.txt} {
  set nets [open [report_file $list] w]
  foreach name [lsort [dict keys $touched]] {
    puts $nets $name
  }
  close $nets
}

# timing of the new paths before routing
foreach check {max min} {
  foreach register [concat [lmap pair $new_flops {lindex $pair 0}] $refused $lost $rdata0 $rdata1] {
    set paths [find_timing_paths -path_delay $check -to [get_cells [$register getName]] -group_path_count 1]
    if {[llength $paths]} {
      puts [format "eco %s %s %.1f" $check [$register getName] [get_property [lindex $paths 0] slack]]
    }
  }
}

# the changed nets lose their wires, to be routed alone
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_stage
