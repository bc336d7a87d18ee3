set_thread_count $::env(THREADS)
foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
source $::env(FLOW_LIB)/stage.tcl

set edit_def "[file rootname $::env(STAGE_INPUT)].def"
set routed_def [stage_path $::env(STAGE)_routed def]
set spliced_def [stage_path $::env(STAGE)_spliced def]
set drc_report [report_file route_drc.rpt]
set check_report [report_file eco_route_check_drc.rpt]
set wiring_report [report_file eco_route_wiring.rpt]
set top_layer M6
if {[info exists ::env(ECO_BASE_DEF)]} {
  set base_def $::env(ECO_BASE_DEF)
} else {
  set base_def "[file dirname $::env(ECO_BASE_REPORTS)]/final.def"
}
# the nets that this stage routes, the list of the stage before it, and all
# the nets that the revision changed, against which the base is compared
if {[info exists ::env(ECO_NETS)]} {
  set route_list $::env(ECO_NETS)
} else {
  set route_list [report_file $::env(STAGE)_nets.txt]
}
if {[info exists ::env(ECO_BASE_NETS)]} {
  set base_list $::env(ECO_BASE_NETS)
} else {
  set base_list [report_file eco2_nets.txt]
}
foreach path [list $edit_def $base_def $route_list $base_list] {
  if {![file exists $path]} {
    fail "no $path"
  }
}
file delete -force $routed_def $spliced_def $drc_report $check_report $wiring_report

set file [open $route_list]
set names [lsort -unique [split [string trim [read $file]] \n]]
close $file
if {![llength $names]} {
  # nothing changed in the stage before: the database passes as it is
  read_db $::env(STAGE_INPUT)
  save_stage
  foreach path [list $drc_report $check_report $wiring_report] {
    close [open $path w]
  }
  puts "no nets to route"
  exit 0
}

# A DEF carries no dont_touch, so the marks of the edited database are kept
# and set again on the design read from the spliced DEF.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set kept_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $edit_def
set block [ord::get_db_block]
set listed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    fail "net $name is special or still wired"
  }
  dict set listed $name 1
}

# hold every other net
# The router moves the wires of ordinary nets to make way, dont_touch and
# FIXED ones too, and reroutes any net with wire above the top layer. Each
# other net is made special instead, with its wire copied shape for shape
# into a special wire, which the router leaves as it is.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets $held, nets to route [dict size $listed]"

# route
set_routing_layers -signal $::env(MIN_LAYER)-$top_layer -clock M4-$top_layer
global_route -congestion_report_file [report_file eco_route_congestion.rpt] -verbose
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_LAYER) \
  -top_routing_layer $top_layer -verbose 1
set file [open $drc_report]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations} {
  fail "the router left $violations violations (see $drc_report)"
}
write_def $routed_def

# splice
exec python3 scripts/def_splice.py splice --edit $edit_def --routed $routed_def --nets $route_list \
  --output $spliced_def >@ stdout
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $spliced_def
set block [ord::get_db_block]
foreach name $kept_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "dont_touch set again on [llength $kept_cells] cells and [llength $kept_nets] nets"
save_stage

# checks of the saved design
tee -file $wiring_report -quiet {check_wiring -verbose}
detailed_route -check_only -output_drc $check_report
if {[catch {exec python3 scripts/def_splice.py check --start $edit_def --result [stage_path $::env(STAGE) def] \
    --base $base_def --nets $route_list --base-nets $base_list --drc $drc_report --drc $check_report \
    --wiring $wiring_report >@ stdout}]} {
  fail "the routed ECO differs from its start beyond the listed nets, or is not clean"
}
