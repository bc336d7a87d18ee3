source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 straps leave wide gaps, and the reserved M7 bands below lie in some of
# them. The kit's rules allow M7 no wider than 0.64 um. M8 and M9 carry
# nothing else, so their straps are wide: the thin top metal otherwise holds
# most of the drop from the bumps. M6 to M7 and M8 to M9 vias need a wider cut
# pitch than pdngen picks.
set m7_pitch 21.6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids over the M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# reserved M7 bands
# A third of the M7 tracks goes to the top's lane control, as full-height
# blockages in gaps between the block's M7 straps. Gaps over the bank and
# table column come first, where the block's own vertical demand is least,
# then their neighbours; gaps over a staging macro are never taken.
set m7 [$tech findLayer M7]
set strap_edges {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7} {
        lappend strap_edges [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}
set strap_edges [lsort -real -index 0 [lsort -unique $strap_edges]]
set die [$block getDieArea]
set clearance 0.3
set gaps {}
for {set index 0} {$index < [llength $strap_edges] - 1} {incr index} {
  set low [expr {[lindex $strap_edges $index 1] + $clearance}]
  set high [expr {[lindex $strap_edges [expr {$index + 1}] 0] - $clearance}]
  if {$high - $low > 2.0} {
    lappend gaps [list $low $high]
  }
}

proc overlap {low high box_low box_high} {
  return [expr {max(0.0, min($high, $box_high) - max($low, $box_low))}]
}

set staging {}
foreach inst [instances_of fakeregfile_128x64] {
  set box [$inst getBBox]
  lappend staging [list [um [$box xMin]] [um [$box xMax]]]
}
set shared_low 1e9
set shared_high -1e9
foreach master {fakeram_256x64 fakeram_256x128} {
  foreach inst [instances_of $master] {
    set box [$inst getBBox]
    set shared_low [expr {min($shared_low, [um [$box xMin]])}]
    set shared_high [expr {max($shared_high, [um [$box xMax]])}]
  }
}
set shared_center [expr {($shared_low + $shared_high) / 2.0}]
set ranked {}
foreach gap $gaps {
  lassign $gap low high
  set blocked 0
  foreach box $staging {
    if {[overlap $low $high {*}$box] > 0} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend ranked [list [expr {abs(($low + $high) / 2.0 - $shared_center)}] $low $high]
  }
}
set m7_track [um [$m7 getPitch]]
set tracks_needed [expr {$::env(M7_RESERVED_SHARE) * [um [$die dx]] / $m7_track}]
set reserved 0.0
set bands {}
foreach entry [lsort -real -index 0 $ranked] {
  if {$reserved >= $tracks_needed} {
    break
  }
  lassign $entry distance low high
  set width [expr {min($high - $low, ($tracks_needed - $reserved + 1) * $m7_track)}]
  set high [expr {$low + $width}]
  odb::dbObstruction_create $block $m7 [dbu $low] [$die yMin] [dbu $high] [$die yMax]
  lappend bands [list $low $high]
  set reserved [expr {$reserved + $width / $m7_track}]
}
set band_report [open [report_file m7_reserved.rpt] w]
foreach band [lsort -real -index 0 $bands] {
  puts $band_report [format "band %.3f %.3f" {*}$band]
}
puts $band_report [format "share %.3f" [expr {$reserved / ([um [$die dx]] / $m7_track)}]]
close $band_report
if {$reserved < $tracks_needed} {
  fail "only [format %.0f $reserved] of [format %.0f $tracks_needed] M7 tracks could be reserved"
}

check_supplies
save_stage
