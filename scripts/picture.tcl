# a small picture of a saved layout, from its DEF
set results $::env(RESULTS)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $results/$stage.def

# the supply straps and, on a routed layout, the wires hide the cells: drop
# them from this copy
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.25 [file normalize $results]/$::env(BLOCK)_$stage.png
