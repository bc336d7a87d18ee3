set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [report_file route_congestion.rpt]

# functional setup after the shift hold buffers, which stay
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 5

# The setup repair can split a net into a branch that slews over the limit,
# and nothing after it repairs slew, so slew is repaired here with 15% of the
# limit in hand for the routed wires.
repair_design -slew_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route_congestion_final.rpt]
estimate_parasitics -global_routing
report_corner_slack route_global

# fill
# Fill and decap go in ahead of the router, which then keeps its wires clear
# of them. Each flavour needs fill of its own implant.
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

# antennas
# The kit's LEF carries no antenna rules, so the check has nothing to find; it
# runs so that a later LEF with rules is not passed over.
check_antennas -report_file [report_file route_antennas.rpt]
save_stage
