# Slew repair of the metal-only revision on its routed database: the nets
# that the revision changed are measured on their extracted wires, and each
# whose slowest load slews more than the target takes a repeater from the
# spare cells left, as the ECO stage places them. The nets whose pins change
# lose their wires and are routed alone in the next stage, as the ECO's were.
set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/clocks.tcl
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]
# scan_en is held low in functional mode, which leaves its nets without a
# slew; the sign-off command measures them all the same, and so does this
# stage
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set touched [dict create]
set used [dict create]
set changes {}

source $::env(FLOW_DIR)/eco2_procs.tcl

# the nets of the revision so far: those routed by the routing stages before
regexp {^9_fix([0-9]+)$} $::env(STAGE) -> pass
set lists [list [report_file 9_route_nets.txt]]
for {set earlier 1} {$earlier < $pass} {incr earlier} {
  lappend lists [report_file 9_fix${earlier}_route_nets.txt]
}
set names {}
foreach list $lists {
  set file [open $list]
  set names [concat $names [split [string trim [read $file]] \n]]
  close $file
}
set names [lsort -unique $names]
foreach inst [$block getInsts] {
  if {[regexp {^spare_} [$inst getName]] && [spare_kind $inst] ni {"" tie} && ![spare_free $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
          [regexp {^eco2_repeat_([0-9]+)} [[$iterm getNet] getName] -> index] && $index > $::repeaters} {
        set ::repeaters $index
      }
    }
  }
}

# The wires are extracted with their coupling, as the sign-off command does,
# and read back as SPEF, since only a SPEF brings coupling to timing. The
# target leaves 15 ps to the sign-off limit of 200 ps at SS. One round: a
# repeater's new nets have no wire until they are routed, so they are
# measured in the next pass.
set spef [stage_path $::env(STAGE)_input spef]
set extraction "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef"
repair_slew $names 185 1 $extraction
file delete $spef

foreach net [dict values $touched] {
  if {[upper_wire $net]} {
    fail "[$net getName] changes and has wire on V6 or above"
  }
}
set report [open [report_file eco2_$::env(STAGE).rpt] w]
puts $report "spares taken into use after routing"
puts $report [format "%-16s %-6s %-28s %s" spare kind function distance]
foreach line $changes {
  puts $report $line
}
puts $report ""
puts $report "nets whose pins changed: [dict size $touched]"
# the spares of the whole revision so far: a spare is in use once it is off
# its tie
puts $report ""
puts $report "spares of the revision so far"
puts $report [format "%-6s %5s %5s" kind used left]
set kinds [dict create]
foreach pair $spares {
  lassign $pair inst kind
  dict incr kinds $kind 0
  if {![spare_free $inst]} {
    dict incr kinds $kind
  }
}
set total_used 0
foreach kind [lsort [dict keys $kinds]] {
  set all [llength [lsearch -all -index 1 $spares $kind]]
  puts $report [format "%-6s %5d %5d" $kind [dict get $kinds $kind] [expr {$all - [dict get $kinds $kind]}]]
  incr total_used [dict get $kinds $kind]
}
puts $report [format "%-6s %5d %5d" all $total_used [expr {[llength $spares] - $total_used}]]
close $report
puts "eco2 fix: [dict size $used] spares used, [dict size $touched] nets changed"

# this stage's nets, routed next, and all the revision's nets
set nets [open [report_file $::env(STAGE)_route_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  puts $nets $name
}
close $nets
set nets [open [report_file eco2_nets.txt] w]
foreach name [lsort -unique [concat $names [dict keys $touched]]] {
  puts $nets $name
}
close $nets

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_stage
