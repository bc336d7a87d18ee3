set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_db $::env(STAGE_INPUT)
read_sdc $::env(SHIFT_SDC)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# hold in shift mode
# In shift the divided trees take scan_clk straight from their muxes, without
# the divider, so a few paths between the domains miss hold in shift alone.
# The repair runs in a session of its own with the shift constraints; the
# routing stage mends functional setup where these buffers cost it.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [report_file shift_congestion.rpt]
estimate_parasitics -global_routing
report_corner_slack shift_first
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# The paths from the divided registers into the core registers came out 16.5
# to 22.6 ps shorter after routing than on this stage's estimate (route-4d
# and route-4e). They alone are repaired again, with more margin. The two
# exceptions only pick those paths for the second pass; no constraint of the
# stage is saved with the database.
set core_cells {}
set divided_cells {}
set sink_list [open [report_file clock_sinks.txt]]
while {[gets $sink_list line] >= 0} {
  lassign $line domain kind name
  if {$kind eq "divider"} continue
  if {$domain eq "clk_core"} {
    lappend core_cells $name
  } else {
    lappend divided_cells $name
  }
}
close $sink_list
set_false_path -hold -from [get_cells $core_cells]
set_false_path -hold -to [get_cells $divided_cells]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
unset_path_exceptions -hold -from [get_cells $core_cells]
unset_path_exceptions -hold -to [get_cells $divided_cells]

# slew of the scan enables
# The case analysis of both modes holds scan_en constant, so no stage's timer
# sees the slew of its tree, which the sign-off's electrical check times as
# switching. On route-14d a buffer that the setup repair after the clock
# tree had put on the tree drove 22 scan enables at 225.7 ps at SS, over the
# 200 ps limit. The case analysis is lifted for this repair alone, which
# keeps 15% of the limit in hand for the routed wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
set_case_analysis 1 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file [report_file shift_congestion_final.rpt]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corner_slack shift
save_stage
