# A bad start for ECO 2: every XOR2 spare has an input taken off its tie, as
# if an earlier change had used it. The write decode needs one, so the ECO
# stage must stop there.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set taken 0
foreach inst [$block getInsts] {
  if {![string match spare_*_xor2 [$inst getName]]} continue
  set pin [$inst findITerm A]
  set net [$pin getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $pin disconnect
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
  incr taken
}
if {!$taken} {
  error "no XOR2 spare in the start"
}
puts "xor2 spares taken: $taken"
write_db $::env(BAD_OUTPUT)
