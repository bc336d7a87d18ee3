set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/clocks.tcl
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set touched [dict create]
set used [dict create]
set changes {}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# the register whose name, without the suffix that synthesis gave it, is base
proc find_register {base} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    if {[string first "$base\$" $name] == 0 && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers named $base"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    fail "net $name exists"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# connect a pin, with the spare's do-not-touch marks lifted for the change
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    $inst setDoNotTouch $inst_held
    touch $old
  }
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  touch $net
}

# the loads of a net, and their move to another
proc loads_of {net} {
  foreach bterm [$net getBTerms] {
    fail "[$net getName] drives the port [$bterm getName]"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc move_loads {loads to} {
  foreach load $loads {
    connect {*}$load $to
  }
}

# spares
# A spare is free while each input sits on its group's tie net, or a clock
# pin on a clock net, and its output drives nothing. Each function is built
# from the nearest free spare of a kind that can do it, within reach of the
# logic it joins; a cell of the kind the function names is not required.
# Flip-flops may lie further, since a spare whose clock net has wire on the
# held layers cannot move to another leaf.
set gate_reach_um 80
set scan_reach_um 130
set flop_reach_um 120
set reach_um $gate_reach_um
proc spare_kind {inst} {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    return ""
  }
  return $kind
}

proc spare_free {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      continue
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  set kind [spare_kind $inst]
  if {$kind ne "" && $kind ne "tie"} {
    lappend spares [list $inst $kind]
  }
}
if {![llength $spares]} {
  fail "the database holds no spare cells"
}
puts "spares: [llength $spares] cells"

# V6 and the layers above are held, so no net with wire there may change
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] >= 7} {
      return 1
    }
  }
  return 0
}

proc take_spare {kinds place purpose {reach ""}} {
  if {$reach eq ""} {
    set reach $::reach_um
  }
  set best ""
  foreach pair $::spares {
    lassign $pair inst kind
    if {$kind ni $kinds || [dict exists $::used [$inst getName]] || ![spare_free $inst]} continue
    if {$kind eq "sdfh" && [upper_wire [pin_net $inst CLK]]} continue
    set d [distance [center $inst] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no free spare of kind [join $kinds /] left for $purpose"
  }
  if {[um $best_distance] > $reach} {
    fail [format "the nearest free spare of kind %s for %s lies %.1f um away, beyond %d um" \
      [join $kinds /] $purpose [um $best_distance] $reach]
  }
  dict set ::used [$best getName] [list [spare_kind $best] $purpose]
  lappend ::changes [format "%-16s %-6s %-28s %6.1f um" [$best getName] [spare_kind $best] $purpose [um $best_distance]]
  return $best
}

proc nearest_free {kinds place} {
  set best ""
  foreach pair $::spares {
    lassign $pair inst kind
    if {$kind ni $kinds || [dict exists $::used [$inst getName]] || ![spare_free $inst]} continue
    set d [um [distance [center $inst] $place]]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return [expr {$best eq "" ? 1e9 : $best}]
}

# a gate's output goes onto a new net named after its purpose
proc output_net {inst name} {
  set net [new_net $name]
  connect $inst Y $net
  return $net
}

# A clear reaches its loads through a spare buffer at their centre, which
# drives the loads near it and, for loads further away, the buffer of the
# spare group nearest to them, since a spare cell drives one unit.
proc nearest_buffer {place exclude} {
  set best ""
  foreach pair $::spares {
    lassign $pair inst kind
    if {$kind ne "buf" || [dict exists $::used [$inst getName]] || ![spare_free $inst] ||
        [lsearch -exact $exclude $inst] >= 0} continue
    set d [distance [center $inst] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

proc distribute {net name {near_um 25}} {
  set loads [loads_of $net]
  set root [nearest_buffer [centroid [lmap load $loads {lindex $load 0}]] {}]
  if {$root eq ""} {
    fail "no free spare buffer for $name"
  }
  set groups [dict create]
  foreach load $loads {
    set place [center [lindex $load 0]]
    set best [nearest_buffer $place [list $root]]
    if {[um [distance [center $root] $place]] <= $near_um || $best eq "" ||
        [um [distance [center $best] $place]] > $::reach_um / 2} {
      dict lappend groups root $load
    } else {
      dict lappend groups [$best getName] $load
    }
  }
  set root [take_spare buf [center $root] ${name}_root]
  connect $root A $net
  set trunk [output_net $root ${name}_trunk]
  set index 0
  dict for {key group_loads} $groups {
    if {$key eq "root"} {
      move_loads $group_loads $trunk
      continue
    }
    set buffer [take_spare buf [center [[ord::get_db_block] findInst $key]] ${name}_$index]
    connect $buffer A $trunk
    move_loads $group_loads [output_net $buffer ${name}_$index]
    incr index
  }
  puts "eco clear: [$net getName] reaches [llength $loads] loads through a buffer at their centre and $index more"
}

# functions, each from the kinds that can make it
proc make_nor2 {a b place name {kinds {nor2 nor3 aoi22 oai22}}} {
  set inst [take_spare $kinds $place $name]
  switch [spare_kind $inst] {
    nor2 {set pins [list A $a B $b]}
    nor3 {set pins [list A $a B $b C $a]}
    aoi22 {set pins [list A1 $a A2 $a B1 $b B2 $b]}
    oai22 {set pins [list A1 $a A2 $b B1 $a B2 $b]}
  }
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  return [output_net $inst $name]
}

proc make_inv {a place name} {
  set inst [take_spare {inv nand2 nor2 nor3 oai22 aoi22} $place $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      connect $inst [[$iterm getMTerm] getName] $a
    }
  }
  return [output_net $inst $name]
}

proc make_nand2 {a b place name} {
  set inst [take_spare {nand2 aoi22 oai22} $place $name]
  switch [spare_kind $inst] {
    nand2 {set pins [list A $a B $b]}
    aoi22 {set pins [list A1 $a A2 $b B1 $a B2 $b]}
    oai22 {set pins [list A1 $a A2 $a B1 $b B2 $b]}
  }
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  return [output_net $inst $name]
}

proc make_and2 {a b place name} {
  set and [nearest_free {and2 and4} $place]
  set nand [nearest_free {nand2 oai22 aoi22} $place]
  if {$and > $::reach_um || ($and > $nand + 10 && $nand <= $::reach_um)} {
    set first [make_nand2 $a $b $place ${name}_n]
    return [make_inv $first [center [driver_of $first]] $name]
  }
  set inst [take_spare {and2 and4} $place $name]
  switch [spare_kind $inst] {
    and2 {set pins [list A $a B $b]}
    and4 {set pins [list A $a B $b C $a D $a]}
  }
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  return [output_net $inst $name]
}

# a OR b, from an OR2 or from a NOR and an inverter, whichever lies nearer
proc make_or2 {a b place name} {
  set or2 [nearest_free or2 $place]
  set nor [nearest_free {nor2 nor3} $place]
  if {$or2 <= $nor} {
    return [make_gate or2 [list A $a B $b] $place $name]
  }
  set first [make_nor2 $a $b $place ${name}_n]
  return [make_inv $first [center [driver_of $first]] $name]
}

proc make_gate {kind pins place name} {
  set inst [take_spare $kind $place $name]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  return [output_net $inst $name]
}

# a spare flip-flop with its data, a clock leaf and the next link of a chain
proc make_flop {d leaf place name} {
  set inst [take_spare sdfh $place $name $::flop_reach_um]
  if {$d ne ""} {
    connect $inst D $d
  }
  if {$leaf ne ""} {
    connect $inst CLK $leaf
  }
  set net [new_net $name]
  connect $inst QN $net
  lappend ::new_flops [list $inst $name]
  return [list $inst $net]
}
set new_flops {}

# nets of the base design
# A signal of a register is taken from its QN net, or from a copy of it behind
# buffers and inverters with the stated polarity, nearest to where it is used.
proc copies_of {net} {
  set found [list [list $net 1]]
  set visit [list [list $net 1]]
  while {[llength $visit]} {
    lassign [lindex $visit 0] net inverted
    set visit [lrange $visit 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next [list [pin_net [$iterm getInst] Y] $inverted]
      } elseif {[regexp {^INV} $master]} {
        set next [list [pin_net [$iterm getInst] Y] [expr {!$inverted}]]
      } else {
        continue
      }
      lappend found $next
      lappend visit $next
    }
  }
  return $found
}

set copies 0
proc nearest_copy {register inverted place {make 0}} {
  set best ""
  foreach pair [copies_of [pin_net $register QN]] {
    lassign $pair net polarity
    if {$polarity != $inverted} continue
    set driver [driver_of $net]
    set d [distance [center $driver] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "" && $make} {
    set name "eco2_[string map {. _ \\ {} [ _ ] {} \$ _} [lindex [split [plain [$register getName]] \$] 0]]_[incr ::copies]"
    return [make_inv [nearest_copy $register [expr {!$inverted}] $place] $place $name]
  }
  if {$best eq ""} {
    fail "no copy of [$register getName] with the polarity needed"
  }
  return $best
}

# an input port's net, or a buffered copy of it, nearest to a place
proc nearest_copy_port {port place} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set best ""
  foreach pair [copies_of [$bterm getNet]] {
    lassign $pair net inverted
    if {$inverted != 1} continue
    set driver [driver_of $net]
    set here [expr {$driver eq "NULL" ? [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]] : [center $driver]}]
    set d [distance $here $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# registers of the change
set write_active [find_register u_axil.write_active]
set aw_wait [find_register u_axil.aw_wait]
set w_wait [find_register u_axil.w_wait]
set write_mapped [find_register u_axil.write_mapped]
set write_index {}
foreach bit {0 1 2} {
  lappend write_index [find_register "u_axil.write_index\[$bit\]"]
}
set read_pending [find_register u_axil.read_pending]
set read_mapped [find_register u_axil.read_mapped]
set read_index {}
foreach bit {0 1 2 3} {
  lappend read_index [find_register "u_axil.read_index\[$bit\]"]
}
set rdata0 [find_register "u_axil.axil_rdata\[0\]"]
set rdata1 [find_register "u_axil.axil_rdata\[1\]"]
set phase0 [find_register "u_clocking.phase_count\[0\]"]
set reset_div2 [find_register u_clocking.rst_div2]
set reset_div4 [find_register u_clocking.rst_div4]
set reset_core_div4 [find_register u_clocking.rst_core_div4]
set swap_pending [find_register u_sequencer.swap_pending]
set refused {}
set lost {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend refused [find_register "u_estimator.refused_loads\[$bit\]"]
  lappend lost [find_register "u_sequencer.lost_total\[$bit\]"]
}

# clock leaves
# A divided register joins the nearest leaf that drives clk_div2 crossing
# registers with buffers alone between it and the clk_div2 mux. The crossing
# register of clk_core joins the nearest leaf of the core crossing branch,
# found from the registers that the tree stage put on that branch.
set crossing_leaves [dict create clk_core {} clk_div2 {}]
set sinks [open $::env(ECO_BASE_REPORTS)/clock_sinks.txt]
while {[gets $sinks line] >= 0} {
  lassign $line domain kind name
  if {$kind ne "crossing" || $domain ni {clk_core clk_div2}} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "the base sink list names $name, which the database lacks"
  }
  set net [pin_net $inst CLK]
  if {[lsearch -exact [dict get $crossing_leaves $domain] $net] < 0} {
    dict lappend crossing_leaves $domain $net
  }
}
close $sinks

proc on_root {net root} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getName] eq $root} {
      return 1
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
}

set leaf_sinks [dict create]
proc nearest_leaf {domain place} {
  set best ""
  foreach net [dict get $::crossing_leaves $domain] {
    if {$domain eq "clk_div2" && ![on_root $net u_clocking.u_div2_mux.u_root]} continue
    if {[dict exists $::leaf_sinks [$net getName]] && [dict get $::leaf_sinks [$net getName]] >= 3} continue
    if {[upper_wire $net]} continue
    set d [distance [center [driver_of $net]] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no $domain crossing leaf without wire on the held layers and with room for a sink"
  }
  dict incr ::leaf_sinks [$best getName]
  puts [format "eco clock: %s leaf %s, driver %.1f um away" $domain [$best getName] [um $best_distance]]
  return $best
}

set slave_place [centroid [concat $write_active $aw_wait $w_wait $write_mapped $write_index]]

# write decode
# A write of index 5 or 6 (REFUSED_LOADS, LOST_CELLS) in the cycle before its
# response. Among the mapped indices, those with bit 2 set and bits 1 and 0
# different are exactly 5 and 6, and bit 1 clear picks 5.
set index_n [lmap register $write_index {pin_net $register QN}]
set write_high [make_gate nor3 [list A [pin_net $write_active QN] B [pin_net $write_mapped QN] C [lindex $index_n 2]] \
  $slave_place eco2_write_high]
set index_odd [make_gate xor2 [list A [lindex $index_n 1] B [lindex $index_n 0]] $slave_place eco2_index_56]
set write_counter [make_gate and4 [list A $write_high B $index_odd C [pin_net $aw_wait QN] D [pin_net $w_wait QN]] \
  $slave_place eco2_write_counter]
set write_refused_n [make_nand2 $write_counter [lindex $index_n 1] $slave_place eco2_write_refused_n]
set write_lost_n [make_nand2 $write_counter [lindex $index_n 0] $slave_place eco2_write_lost_n]

# clear of REFUSED_LOADS
# The write's cycle and the next one, from a register of the slave, so that
# exactly one clk_div4 edge takes the clear.
set write_refused [make_inv $write_refused_n $slave_place eco2_write_refused]
lassign [make_flop $write_refused "" $slave_place eco2_refused_held_n] refused_held refused_held_n
connect $refused_held CLK [nearest_leaf clk_div2 [center $refused_held]]
set refused_clear_n [make_and2 $write_refused_n $refused_held_n $slave_place eco2_refused_clear_n]

# crossing register of LOST_CELLS
# It sits on a leaf of the core crossing branch and takes a write at the edge
# that ends the even phase of its clk_div2 cycle. Its data input is made after
# the counter's gates have taken the spares nearest to the counter.
lassign [make_flop "" "" [centroid $lost] eco2_lost_clear_n] lost_core lost_clear_n
connect $lost_core CLK [nearest_leaf clk_core [center $lost_core]]

# LOST_CELLS
# A clear loads the counter's registers through their scan inputs: the scan
# enable pins take scan_en OR the clear, and each scan input is held at 0 in
# functional mode, or at the value that the clearing edge loads. The data
# inputs keep their paths, and the copy for the slave keeps the old data, as
# it loads only at edges where the clear is low.
proc from_scan_enable {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en"}]
}

# value: "" for 0, else a net and its polarity (1 when the net is the
# complement of the value)
proc load_through_scan {register enable value inverted name} {
  set scan_enable [pin_net $register SE]
  if {![from_scan_enable $scan_enable]} {
    fail "[$register getName] takes its scan enable from another source than scan_en"
  }
  set chain [pin_net $register SI]
  set place [center $register]
  if {$value eq ""} {
    set input [make_and2 $chain $scan_enable $place ${name}_scan]
  } else {
    set shift [make_nand2 $scan_enable $chain $place ${name}_shift]
    set here [center [driver_of $shift]]
    if {$inverted} {
      set load [make_or2 $scan_enable $value $here ${name}_load]
    } else {
      set load [make_nand2 $::scan_enable_n $value $here ${name}_load]
    }
    set input [make_nand2 $shift $load $here ${name}_scan]
  }
  connect $register SI $input
  connect $register SE $enable
}

set scan_enable_n [make_inv [pin_net [lindex $lost 0] SE] [center $lost_core] eco2_scan_enable_n]
set lost_enable [make_nand2 $scan_enable_n $lost_clear_n [center $lost_core] eco2_lost_enable]
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit < 4} {
    set burst_n [pin_net [find_register "u_sequencer.lost_burst\[$bit\]"] QN]
    load_through_scan [lindex $lost $bit] $lost_enable $burst_n 1 eco2_lost_$bit
  } else {
    load_through_scan [lindex $lost $bit] $lost_enable "" 0 eco2_lost_$bit
  }
}

# the crossing register is high for the cycle that ends at the clk_div2 edge
# where the response becomes valid
set place [center $lost_core]
connect $lost_core D [make_nor2 $write_lost_n [nearest_copy $phase0 0 $place 1] $place eco2_lost_take]

# ID
# Bit 0 of the ID read becomes 0 and bit 1 becomes 1: both data inputs take
# the term of a mapped read of index 0 in the cycle before its response, bit 1
# only outside the div2 reset, which clears the read data.
set read_place [centroid [concat $read_pending $read_mapped $read_index]]
set index_zero [make_gate and4 [list A [pin_net [lindex $read_index 0] QN] B [pin_net [lindex $read_index 1] QN] \
  C [pin_net [lindex $read_index 2] QN] D [pin_net [lindex $read_index 3] QN]] $read_place eco2_read_index_zero]
set index_other [make_inv $index_zero $read_place eco2_read_index_other]
set read_id [make_gate nor3 [list A $index_other B [pin_net $read_pending QN] C [pin_net $read_mapped QN]] \
  [centroid [list $rdata0 $rdata1]] eco2_read_id]
set read_other [make_inv $read_id [center $rdata0] eco2_read_id_n]
set data0 [pin_net $rdata0 D]
connect $rdata0 D [make_and2 $data0 $read_other [center $rdata0] eco2_rdata0_next]
set data1 [pin_net $rdata1 D]
set reset_n [nearest_copy $reset_div2 1 [center $rdata1] 1]
set read_id_live [make_and2 $read_id $reset_n [center $rdata1] eco2_read_id_live]
connect $rdata1 D [make_or2 $data1 $read_id_live [center $rdata1] eco2_rdata1_next]

# REFUSED_LOADS
# The same load through the scan inputs, with bit 0 taking a load refused at
# the clearing edge outside the div4 and core resets.
set place [center [lindex $refused 0]]
set reset_n [make_and2 [nearest_copy $reset_div4 1 $place 1] [nearest_copy $reset_core_div4 1 $place 1] $place eco2_estimator_reset_n]
set load_valid [nearest_copy_port sched_in_valid $place]
set load_first [nearest_copy_port sched_in_first $place]
set refused_event [make_gate and4 [list A $load_valid B $load_first C [nearest_copy $swap_pending 0 $place 1] D $reset_n] \
  $place eco2_refused_event]
set refused_enable [make_nand2 $scan_enable_n $refused_clear_n [center [lindex $refused 0]] eco2_refused_enable]
# the scan inputs of the div4 counter are timed only in shift mode, so their
# gates may lie further away
set reach_um $::scan_reach_um
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit == 0} {
    load_through_scan [lindex $refused $bit] $refused_enable $refused_event 0 eco2_refused_$bit
  } else {
    load_through_scan [lindex $refused $bit] $refused_enable "" 0 eco2_refused_$bit
  }
}
set reach_um $gate_reach_um

# clear fanout
distribute $lost_enable eco2_lost_enable
distribute $refused_enable eco2_refused_enable

# scan
# Each new register goes into a chain in front of the nearest register of its
# own domain whose scan input comes from another register of that domain, so
# that no lockup is needed. A register inverts, so the chain's inversion
# flips.
proc scan_successor {net} {
  set visit [list $net]
  while {[llength $visit]} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return [list flop $inst $iterm]
      }
      if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return [list latch $inst $iterm]
      }
      if {[regexp {^(BUF|HB|INV)} $master] || ([spare_kind $inst] ne "" && [$inst findITerm Y] ne "NULL")} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend visit $output
        }
      }
    }
  }
  fail "no scan element behind [$net getName]"
}

proc scan_predecessor {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [pin_net $driver A]
  }
}

# A register's domain is its clock and, for clk_core, its branch.
set sink_domain [dict create]
set sinks [open $::env(ECO_BASE_REPORTS)/clock_sinks.txt]
while {[gets $sinks line] >= 0} {
  lassign $line domain kind name
  dict set sink_domain $name [expr {$domain eq "clk_core" ? "$domain $kind" : $domain}]
}
close $sinks
proc domain_of {inst} {
  set name [plain [$inst getName]]
  return [expr {[dict exists $::sink_domain $name] ? [dict get $::sink_domain $name] : ""}]
}

set chain_growth [dict create]
set stitched {}
foreach pair $new_flops {
  lassign $pair flop name
  set domain [expr {$flop eq $lost_core ? "clk_core crossing" : "clk_div2"}]
  set place [center $flop]
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [spare_kind $inst] ne ""} continue
    if {[lsearch -exact $stitched [$inst getName]] >= 0} continue
    if {[domain_of $inst] ne $domain} continue
    set d [distance [center $inst] $place]
    if {$best ne "" && $d >= $best_distance} continue
    set before [scan_predecessor [pin_net $inst SI]]
    if {$before eq "NULL" || ![string match SDF* [[$before getMaster] getName]] || [domain_of $before] ne $domain} continue
    set best $inst
    set best_distance $d
  }
  if {$best eq ""} {
    fail "no $domain register between two $domain registers of a chain for $name"
  }
  lappend stitched [$best getName]
  connect $flop SE [pin_net $best SE]
  connect $flop SI [pin_net $best SI]
  connect $best SI [pin_net $flop QN]
  set net [pin_net $flop QN]
  while 1 {
    set element [scan_successor $net]
    if {[lindex $element 0] eq "port"} break
    set net [pin_net [lindex $element 1] [expr {[lindex $element 0] eq "flop" ? "QN" : "Q"}]]
  }
  regexp {scan_out\[([0-9]+)\]} [[lindex $element 1] getName] -> chain
  dict incr chain_growth $chain
  puts [format "eco scan: %s (%s) in chain %s before %s, %.1f um" [$flop getName] $name $chain [$best getName] [um $best_distance]]
}

# reports
set base [open $::env(ECO_BASE_REPORTS)/scan_chains.rpt]
set table [open [report_file scan_chains.rpt] w]
puts $table [gets $base]
while {[gets $base line] >= 0} {
  if {[regexp {^(\d+)(\s+)(\d+)(\s+\d+\s+)(\d)(.*)$} $line -> chain gap flops middle inverting rest] &&
      [dict exists $chain_growth $chain]} {
    set growth [dict get $chain_growth $chain]
    set line "$chain$gap[expr {$flops + $growth}]$middle[expr {($inverting + $growth) % 2}]$rest"
  }
  puts $table $line
}
close $base
close $table

set base [open $::env(ECO_BASE_REPORTS)/clock_sinks.txt]
set list [open [report_file clock_sinks.txt] w]
set flop_names [lmap pair $new_flops {[lindex $pair 0] getName}]
while {[gets $base line] >= 0} {
  if {[lindex $line 2] in $flop_names} continue
  puts $list $line
}
foreach pair $new_flops {
  lassign $pair flop name
  puts $list "[expr {$flop eq $lost_core ? "clk_core" : "clk_div2"}] crossing [$flop getName]"
}
close $base
close $list

set report [open [report_file eco2.rpt] w]
puts $report "spares taken into use"
puts $report [format "%-16s %-6s %-28s %s" spare kind function distance]
foreach line $changes {
  puts $report $line
}
puts $report ""
puts $report [format "%-6s %5s %5s" kind used left]
set kinds [dict create]
foreach pair $spares {
  lassign $pair inst kind
  dict incr kinds $kind 0
  if {[dict exists $used [$inst getName]]} {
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
puts $report ""
puts $report "nets whose pins changed: [dict size $touched]"
close $report
puts "eco2: [dict size $used] spares used, [dict size $touched] nets changed"

foreach net [dict values $touched] {
  if {[upper_wire $net]} {
    fail "[$net getName] changes and has wire on V6 or above"
  }
}
set nets [open [report_file eco2_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  puts $nets $name
}
close $nets

# hold
# An input of a new register whose data arrives too early at the fast corner
# takes spare buffers in front of it, one at a time, until it has the flow's
# hold margin.
estimate_parasitics -placement
foreach pair $new_flops {
  set register [lindex $pair 0]
  foreach pin {D SI} {
    for {set count 0} {$count < 4} {incr count} {
      set paths [find_timing_paths -path_delay min -to [get_pins "[$register getName]/$pin"] -group_path_count 1]
      set slack [get_property [lindex $paths 0] slack]
      if {$slack >= $::env(HOLD_MARGIN)} break
      set name "eco2_hold_[$register getName]_${pin}_$count"
      set buffer [take_spare buf [center $register] $name]
      connect $buffer A [pin_net $register $pin]
      connect $register $pin [output_net $buffer $name]
      estimate_parasitics -placement
      puts [format "eco hold: %s/%s had %.1f ps, one more spare buffer" [$register getName] $pin $slack]
    }
  }
}

# timing of the new paths before routing
foreach check {max min} {
  foreach register [concat [lmap pair $new_flops {lindex $pair 0}] $refused $lost $rdata0 $rdata1] {
    set paths [find_timing_paths -path_delay $check -to [get_cells [$register getName]] -group_path_count 1]
    if {[llength $paths]} {
      puts [format "eco %s %s %.1f" $check [$register getName] [get_property [lindex $paths 0] slack]]
    }
  }
}

# the changed nets lose their wires, to be routed alone
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_stage
