# Bad input of the floorplan check's scan enable item on a metal-only
# revision: one lost_total register's scan enable moves from the revision's
# enable (scan_en OR the clear) to the inverted scan_en net beside it, which
# scan_en high drives low. The check must fail on that one enable.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set low [$block findNet eco2_scan_enable_n]
if {$low eq "NULL"} {
  puts "no net eco2_scan_enable_n"
  exit 1
}
set moved ""
foreach inst [$block getInsts] {
  if {![string match {u_sequencer.lost_total\\\[0\\\]*} [$inst getName]]} continue
  set iterm [$inst findITerm SE]
  if {![string match eco2_lost_enable* [[$iterm getNet] getName]]} continue
  $inst setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $low
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  puts "no lost_total\[0\] register on the revision's enable"
  exit 1
}
puts "bad input: $moved/SE on eco2_scan_enable_n"
write_db $::env(BAD_OUTPUT)
