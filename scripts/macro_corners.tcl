# Slack of the memories' own paths in functional mode at SS or FF. Their
# Liberty holds a typical view only, so their delays and checks are scaled
# here by the kit's corner ratios of its own cells, and their delays take the
# on-chip variation on top. Each figure is a line "macro ITEM VALUE" in ps.
set corner $::env(MACRO_CORNER)
if {$corner ni {SS FF}} {
  puts "FAIL: MACRO_CORNER is $corner, not SS or FF"
  exit 1
}
foreach file [list $::env(STAGE_INPUT) $::env(FUNC_SDC) $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(CORNER_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL: no input $file"
    exit 1
  }
}
# FF times no setup, so its setup check keeps the typical view
set ratios {setup 1.0}
foreach {name kind} [expr {$corner eq "SS" ? {delay DELAY setup SETUP hold HOLD} : {delay DELAY hold HOLD}}] {
  set variable MACRO_${corner}_$kind
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)] || $::env($variable) <= 0} {
    puts "FAIL: $variable holds no ratio"
    exit 1
  }
  dict set ratios $name $::env($variable)
}

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# memories and their pins
set memory_names {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set memories [get_lib_cells [lmap name $memory_names {string cat */ $name}]]
set macros {}
foreach name $memory_names {
  lappend macros {*}[get_cells -filter "ref_name==$name"]
}
if {![llength $macros]} {
  fail "no memories in $::env(STAGE_INPUT)"
}
set clock_pins [get_pins -of_objects $macros -filter "is_register_clock==1"]
set input_pins [get_pins -of_objects $macros -filter "direction==input&&is_clock==0"]
puts "memories [llength $macros], read clock pins [llength $clock_pins], input pins [llength $input_pins]"

# The probe reads one memory's read delay and one input's setup and hold
# check as the timer applies them, so that each derate is seen to take.
set read_path [lindex [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
set input_path [lindex [find_timing_paths -to $input_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$read_path eq "" || $input_path eq ""} {
  fail "no paths from or to the memories"
}
set read_pin [get_full_name [get_property $read_path startpoint]]
set read_end [get_full_name [get_property $read_path endpoint]]
set probe_pin [get_full_name [get_property $input_path endpoint]]
regsub -all {[][$^.*+?(){}|\\]} $read_pin {\\&} read_pattern

proc probe {} {
  with_output_to_variable report {
    report_checks -through $::read_pin -to $::read_end -path_delay max -format full -digits 3 -no_line_splits
  }
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \[v^\] $::read_pattern " $report -> delay]} {
    fail "no read delay of $::read_pin in its path report"
  }
  set figures [list $delay]
  foreach limit {max min} {
    set check [lindex [find_timing_paths -to $::probe_pin -path_delay $limit -group_path_count 1] 0]
    if {$check eq ""} {
      fail "no $limit path to $::probe_pin"
    }
    lappend figures [expr {[$check margin] * 1e12}]
  }
  return $figures
}

# items and their three worst endpoints
set items {}
foreach {check limit} [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}] {
  foreach {side option} {from_macro -from to_macro -to} {
    lappend items $check/$side/$corner $limit $option
  }
}

proc worst_paths {item limit option} {
  set pins [expr {$option eq "-from" ? $::clock_pins : $::input_pins}]
  set paths [find_timing_paths $option $pins -path_delay $limit -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $item paths"
  }
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] $path]
  }
  return [lrange [lsort -real -index 0 $rows] 0 2]
}

# the same items at the sign-off derates, for comparison
foreach {item limit option} $items {
  puts [format "signoff %s %.1f" $item [lindex [worst_paths $item $limit $option] 0 0]]
}

set signoff [probe]
foreach limit {early late} {
  set_timing_derate -$limit 1.0 -cell_delay $memories
  set_timing_derate -$limit 1.0 -cell_check $memories
}
set typical [probe]

# The memories' checks scale by the kit's check ratios, late for setup and
# early for hold, as the timer applies a check's derate on the side of its
# data path.
set delay_ratio [dict get $ratios delay]
set_timing_derate -late [expr {$delay_ratio * 1.05}] -cell_delay $memories
set_timing_derate -early [expr {$delay_ratio * 0.95}] -cell_delay $memories
set_timing_derate -late [dict get $ratios setup] -cell_check $memories
set_timing_derate -early [dict get $ratios hold] -cell_check $memories
set derated [probe]

set expected [list [expr {$delay_ratio * 1.05}] [dict get $ratios setup] [dict get $ratios hold]]
foreach index {0 1 2} what {"read delay" "setup check" "hold check"} pin [list $read_pin $probe_pin $probe_pin] factor $expected {
  puts [format "probe %s of %s: sign-off %.2f, typical %.2f, derated %.2f ps" $what $pin \
    [lindex $signoff $index] [lindex $typical $index] [lindex $derated $index]]
  set want [expr {[lindex $typical $index] * $factor}]
  if {abs([lindex $derated $index] - $want) > 0.01} {
    fail [format "the timer gives the memory's %s as %.3f ps, not %.3f ps" $what [lindex $derated $index] $want]
  }
}

foreach {item limit option} $items {
  set rows [worst_paths $item $limit $option]
  puts [format "macro %s %.1f" $item [lindex $rows 0 0]]
  puts [format "paths %-20s %8s  %-8s  %-8s  %-52s  %s" $item slack launch capture startpoint endpoint]
  foreach row $rows {
    set path [lindex $row 1]
    puts [format "paths %-20s %8.1f  %-8s  %-8s  %-52s  %s" $item [lindex $row 0] \
      [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
