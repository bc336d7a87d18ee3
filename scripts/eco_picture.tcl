# a metal-only revision over its layout: the spare cells it took and the wires
# of the nets it changed, from the routed DEF and the stage's lists
set results $::env(RESULTS)
foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $results/final.def
set block [ord::get_db_block]

set file [open $::env(REPORTS)/eco2_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file
# the spares of the stage and of the repairs after routing
set taken {}
foreach report [concat [list $::env(REPORTS)/eco2.rpt] [lsort [glob -nocomplain $::env(REPORTS)/eco2_9_fix*.rpt]]] {
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(spare_[0-9]+_[a-z0-9]+)\s} $line -> name]} {
      lappend taken $name
    }
  }
  close $file
}
if {![llength $taken] || ![dict size $changed]} {
  puts "no spares or nets in the stage's lists"
  exit 1
}

# the supply straps and the unchanged wires hide the rest: drop them from
# this copy
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  if {[$net getWire] ne "NULL" && ![dict exists $changed [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Highlights and display controls work only inside the GUI, so the picture
# is drawn there, offscreen, and the session returns from it.
proc draw_eco {path taken changed} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::fit
  foreach name [dict keys $changed] {
    select -type Net -name $name -highlight 1
  }
  foreach name $taken {
    select -type Inst -name $name -highlight 2
  }
  gui::clear_selections
  puts "legend: cyan (highlight group 2) marks the [llength $taken] spare cells that the revision took,\
    and yellow (highlight group 1) the wires of the [dict size $changed] nets that it changed"
  save_image -resolution 0.2 $path
}

set path [file normalize $results]/$::env(BLOCK)_eco2.png
file delete $path
gui::show [list draw_eco $path $taken $changed] false
if {![file exists $path]} {
  puts "no picture of the revision"
  exit 1
}
