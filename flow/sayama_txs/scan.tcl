source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl
load_stage

# scan twins
# The reset synchronizers' flops have an asynchronous clear and no twin; they
# stay as they are.
set twins {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} SDFHx%d_ASAP7_75t_%v
}
set swapped [replace_scan_flops $twins scan_en $tie_low_master 16]
global_connect

set left {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend left "[$inst getName] [$master getName]"
  }
}
set summary [open [report_file scan.rpt] w]
puts $summary "scan_flops $swapped"
puts $summary "flops_without_twin [llength $left]"
foreach line $left {
  puts $summary "  $line"
}
close $summary
puts "scan replacement: $swapped flops, [llength $left] left without a twin"

save_stage
