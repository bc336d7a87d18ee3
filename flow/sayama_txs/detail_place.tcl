source $::env(FLOW_DIR)/setup.tcl
load_stage
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_LIB)/vt.tcl

# electrical repair, then legal rows
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# setup repair with SLVT
# Freeing SLVT frees its weak cells too, which stay barred.
unset_dont_use $slvt_cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
repair_timing -setup -skip_pin_swap

# SLVT share
# Setup repair spends SLVT on paths that met as well. Cells with 30 ps to
# spare go back to LVT until SLVT is at most a fifth of the cells, and a
# second repair without SLVT mends what that costs.
set slvt_share [limit_vt_share SL L 0.20 30.0]
puts [format "slvt share after trimming %.3f" $slvt_share]
set_dont_use $slvt_cells
repair_timing -setup -skip_pin_swap

# legal rows
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

# placed timing at the slow corner
estimate_parasitics -placement
report_placed_timing
report_design_area > [report_file place_area.rpt]

check_macros
check_supplies
check_constraints
save_stage

# congestion estimate, not kept in the database
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_route -allow_congestion -congestion_report_file [report_file place_congestion.rpt] -verbose
