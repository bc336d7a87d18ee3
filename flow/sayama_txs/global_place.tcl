source $::env(FLOW_DIR)/setup.tcl
load_stage
source $::env(FLOW_DIR)/timing.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

save_stage
