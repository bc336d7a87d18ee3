set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_db $::env(STAGE_INPUT)
read_sdc constraints/$::env(TOP)_shift.sdc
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
detailed_placement
global_route -end_incremental -congestion_report_file [report_file shift_congestion_final.rpt]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corner_slack shift
save_stage
