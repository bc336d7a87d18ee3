source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clocks.tcl
load_stage
set block [ord::get_db_block]

# scan flops of each domain
set chain_count 16
set domains {}
set domain_names {clk_core clk_div2 clk_div4}
set scan_flops 0
foreach clock $domain_names {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  puts "$clock: [llength $flops] scan flops"
  lappend domains $flops
  incr scan_flops [llength $flops]
}
set swapped [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$scan_flops != $swapped} {
  fail "$scan_flops scan flops found in the three domains, $swapped in the netlist"
}

# The scan inputs' tie cells and nets were kept from repair until now, and
# the cells that keep their form are set again after stitching.
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    [output_net $inst] setDoNotTouch 0
  }
  $inst setDoNotTouch 0
}
# chain order
# clk_core's crossing registers sit later on the tree than its others, so
# each chain takes them first and every hop between the two runs from late to
# early, which needs no hold padding. The dividers sit earliest of all and end
# the core part, ahead of the lockup latch.
lassign [crossing_cells clk_core clk_div2] core_div2
lassign [crossing_cells clk_core clk_div4] core_div4
set late [dict create]
foreach name [concat $core_div2 $core_div4] {
  dict set late $name 1
}
set core_late {}
set core_other {}
foreach inst [lindex $domains 0] {
  if {[dict exists $late [$inst getName]]} {
    lappend core_late $inst
  } else {
    lappend core_other $inst
  }
}
set dividers {}
foreach inst $core_other {
  if {[string match u_clocking.u_source.div*_source* [$inst getName]]} {
    lappend dividers [$inst getName]
  }
}
set groups [list $core_late $core_other [lindex $domains 1] [lindex $domains 2]]
set chains [stitch_chains $groups {0 0 1 1} $dividers $chain_count DLLx1_ASAP7_75t_R]

# chain ends
# scan_out is tied low in the RTL through a port buffer, which now takes the
# last flop of its chain instead.
set index 0
foreach chain $chains {
  lassign $chain first last flops latches
  if {[string match *_sync.stage1* [$last getName]]} {
    fail "chain $index ends on a synchronizer's first stage [$last getName]"
  }
  $first connect [$block findNet "scan_in\[$index\]"]
  set out_net [$block findNet "scan_out\[$index\]"]
  set port_buffer NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || ![[$port_buffer getMaster] isCore]} {
    fail "scan_out\[$index\] has no port buffer"
  }
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [output_net $last]
    }
  }
  incr index
}

# The scan inputs' tie cells now drive nothing.
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}
global_connect
source $::env(FLOW_DIR)/timing.tcl

# latches in rows, a buffer at each port, new wires repaired
foreach chain $chains {
  foreach latch [lindex $chain 3] {
    $latch setDoNotTouch 1
  }
}
buffer_ports

# Inputs that feed the clock gates' enables are passed over by the port
# buffering, so every input that still meets logic gets its buffer here. The
# clock ports get theirs with the tree.
buffer_open_inputs {clk_core scan_clk}
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# chain report
# Every scan flop has only QN, so a chain inverts once per flop; the latches
# do not invert.
set report [open [report_file scan_chains.rpt] w]
puts $report [format "%-6s %-6s %-8s %-10s %s" chain flops latches inverting last_flop]
set index 0
foreach chain $chains {
  lassign $chain first last flops latches
  puts $report [format "%-6d %-6d %-8d %-10d %s" $index $flops [llength $latches] [expr {$flops % 2}] [$last getName]]
  incr index
}
close $report

# scan enable tree
# Repair builds it of buffers and inverter pairs; every scan enable pin must
# see the port's own polarity.
set enable_loads 0
set enable_cells 0
set inverted_loads 0
set visit [list [$block findNet scan_en] 0]
while {[llength $visit]} {
  lassign $visit net inverted
  set visit [lrange $visit 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      incr enable_cells
      lappend visit [output_net $inst] [expr {[string match INV* $master] ? !$inverted : $inverted}]
    } else {
      incr enable_loads
      incr inverted_loads $inverted
    }
  }
}
set summary [open [report_file scan_enable.rpt] w]
puts $summary "scan_en loads $enable_loads cells $enable_cells inverted_loads $inverted_loads"
close $summary
if {$enable_loads < $scan_flops || $inverted_loads} {
  fail "scan_en reaches $enable_loads pins ($inverted_loads inverted) through its tree, for $scan_flops scan flops"
}

estimate_parasitics -placement
report_placed_timing stitch
check_supplies
save_stage
