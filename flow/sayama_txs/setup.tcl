set_thread_count $::env(THREADS)

foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
# Stages after the tree set corners to {slow fast} before this file and are
# timed at both. A report of one corner alone names its libraries in
# CORNER_LIBS.
if {[info exists corners] && [llength $corners] > 1} {
  define_corners {*}$corners
  foreach lib $::env(PNR_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(PNR_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} elseif {[info exists ::env(CORNER_LIBS)]} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
} else {
  foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
  }
}

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
# M8 and M9 carry no resistance in the platform, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# SLVT is kept for setup repair after placement, which must leave it under a
# quarter of the cells
set slvt_cells *_ASAP7_75t_SL
set_dont_use $slvt_cells

set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set site_name asap7sc7p5t
