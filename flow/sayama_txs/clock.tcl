# clock roots
# The three root buffers stand side by side in the gap between the bank
# cluster and the slot tables, so that every tree starts at the middle of the
# block.
set root_y [expr {$y0 + $table_height + $middle / 2.0}]
set root_x [expr {$shared_x + $column_width / 2.0}]
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *.u_root [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 3} {
  fail "expected three clock roots, found [llength $roots]"
}
set x [snap [expr {$root_x - 1.5}] $x0 $site_width]
set y [snap $root_y $y0 $row_height]
set row_index [expr {round(($y - $y0) / $row_height)}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots] {
  $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [um [[$inst getMaster] getWidth]] + 2 * $site_width}]
}
