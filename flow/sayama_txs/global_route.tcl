set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# layers
# Clock nets stay on M4 and above, where the wires are wider and less loaded.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_report_file [report_file groute_congestion.rpt] -verbose

# repair on routed wires
estimate_parasitics -global_routing
report_corner_slack groute_first
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file [report_file groute_congestion_final.rpt]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_placed_timing groute
report_corner_slack groute
report_design_area > [report_file groute_area.rpt]
save_stage
