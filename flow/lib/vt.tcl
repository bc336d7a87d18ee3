# threshold-voltage share

# Swaps cells of the fast flavour back to the next slower one, those with the
# most setup slack first, until the fast flavour is at most $share of the
# standard cells. Cells whose output has less than $margin of slack stay.
# Returns the share reached.
proc limit_vt_share {fast slower share margin} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
      incr total
    }
  }
  set candidates {}
  set fast_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_$fast"]
  foreach cell $fast_cells {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst > $margin} {
      lappend candidates [list $worst $cell]
    }
  }
  set count [llength $fast_cells]
  set needed [expr {$count - int(floor($share * $total))}]
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    if {$needed <= 0} {
      break
    }
    set cell [lindex $entry 1]
    set name [get_property $cell ref_name]
    regsub "_$fast\$" $name "_$slower" other
    set lib_cell [get_lib_cells */$other -quiet]
    if {![llength $lib_cell]} {
      continue
    }
    replace_cell $cell [lindex $lib_cell 0]
    incr count -1
    incr needed -1
  }
  return [expr {double($count) / $total}]
}
