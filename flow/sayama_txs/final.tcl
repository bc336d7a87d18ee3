set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/clocks.tcl
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS)/final.v
save_stage

# extracted timing
# Extraction drops the router's patches from the database, so it runs after
# the final files are written.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
report_corner_slack final
report_clock_windows [report_file clock_sinks.txt] {clk_core clk_core clk_div2 clk_div2 clk_div4 clk_div4} \
  [report_file final_windows.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [report_file final_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_electrical.rpt]
report_design_area > [report_file final_area.rpt]

# strobe tree
# The slot strobe reaches every plane through a tree of buffers and inverters;
# the register itself is never copied.
set strobe [[ord::get_db_block] findInst {u_sequencer.slot_switch_q$_SDFF_PP0_}]
if {$strobe eq "NULL"} {
  fail "no slot strobe register"
}
set visit [list [[$strobe findITerm QN] getNet]]
set buffers 0
while {[llength $visit]} {
  set net [lindex $visit 0]
  set visit [lrange $visit 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend visit [[$inst findITerm Y] getNet]
    }
  }
}
set planes [dict create]
foreach pin [get_fanout -from [get_pins {u_sequencer.slot_switch_q$_SDFF_PP0_/QN}] -endpoints_only] {
  if {[regexp {g_plane\[([0-9]+)\]} [get_full_name $pin] -> plane]} {
    dict incr planes $plane
  }
}
set tree [open [report_file final_strobe.rpt] w]
puts $tree "buffers and inverters $buffers"
foreach plane [lsort -integer [dict keys $planes]] {
  puts $tree "plane $plane registers [dict get $planes $plane]"
}
close $tree
if {[dict size $planes] != 8} {
  fail "the slot strobe reaches registers of [dict size $planes] planes"
}
