# gatesyn synthesis of one block; settings come from the environment (tools.mk)

set thread_count $::env(SYNTH_THREADS)
set result_dir $::env(SYNTH_RESULTS)
set report_dir $::env(SYNTH_REPORTS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# design rules
set_thread_count $thread_count
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# kept cells
# The strobe register fans out to every plane; one flop keeps the lanes of all
# planes switching on the same edge.
foreach pattern $::env(SYNTH_KEEP_SINGLE) {
  set_dont_touch [get_cells $pattern]
}
foreach pattern $::env(SYNTH_KEEP_CELLS) {
  set_dont_touch [get_cells $pattern]
}

# A revision builds its operators as the build that it revises did, where
# they are the same, so that its netlist can be proved against that build's
# layout: SYNTH_FOLLOW names that build's record of choices.
if {[info exists ::env(SYNTH_FOLLOW)] && $::env(SYNTH_FOLLOW) ne ""} {
  synthesize -stages $result_dir/1_synth_stages -like $::env(SYNTH_FOLLOW)
} else {
  synthesize -stages $result_dir/1_synth_stages
}

# results
write_netlist $result_dir/1_synth.v
report_results > $report_dir/synth_results.rpt
report_choices > $report_dir/synth_choices.txt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 10 > $report_dir/synth_paths.rpt
