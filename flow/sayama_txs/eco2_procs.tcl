# procedures of the metal-only revision's stages, and the spare cells of the
# loaded database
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

proc take_spare {kinds place purpose {reach ""} {leaf_moves 1}} {
  if {$reach eq ""} {
    set reach $::reach_um
  }
  set best ""
  foreach pair $::spares {
    lassign $pair inst kind
    if {$kind ni $kinds || [dict exists $::used [$inst getName]] || ![spare_free $inst]} continue
    if {$kind eq "sdfh" && $leaf_moves && [upper_wire [pin_net $inst CLK]]} continue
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

# repeaters: a spare buffer, or two inverting spares of one group
set inverting_kinds {inv nand2 nor2 nor3 aoi22 oai22}
proc repeater_sites {} {
  set sites {}
  set inverting [dict create]
  foreach pair $::spares {
    lassign $pair inst kind
    if {[dict exists $::used [$inst getName]] || ![spare_free $inst]} continue
    if {$kind eq "buf"} {
      lappend sites $inst
    } elseif {$kind in $::inverting_kinds} {
      regexp {^spare_([0-9]+)_} [$inst getName] -> group
      dict lappend inverting $group $inst
    }
  }
  dict for {group insts} $inverting {
    if {[llength $insts] >= 2} {
      lappend sites [lindex $insts 0]
    }
  }
  return $sites
}

proc make_repeater {net site name} {
  if {[spare_kind $site] eq "buf"} {
    set buffer [take_spare buf [center $site] $name]
    connect $buffer A $net
    return [output_net $buffer $name]
  }
  set first [make_inv $net [center $site] ${name}_n]
  return [make_inv $first [center [driver_of $first]] $name]
}

# A net with many loads reaches them through a repeater at each cluster of
# loads, and, beyond three clusters, a repeater at their centre ahead of
# them, since a spare cell drives one unit.
proc distribute {net name} {
  set loads [loads_of $net]
  if {[llength $loads] <= 4} return
  set sites [repeater_sites]
  set clusters [dict create]
  foreach load $loads {
    set place [center [lindex $load 0]]
    set best ""
    foreach site $sites {
      set d [distance [center $site] $place]
      if {$best eq "" || $d < $best_distance} {
        set best $site
        set best_distance $d
      }
    }
    if {$best eq "" || [um $best_distance] > 30} {
      dict lappend clusters "" $load
    } else {
      dict lappend clusters [$best getName] $load
    }
  }
  set trunk $net
  set named [lsearch -all -inline -not [dict keys $clusters] ""]
  if {[llength $named] > 3} {
    set root [centroid [lmap key $named {[ord::get_db_block] findInst $key}]]
    set best ""
    foreach site $sites {
      if {[lsearch -exact $named [$site getName]] >= 0} continue
      set d [distance [center $site] $root]
      if {$best eq "" || $d < $best_distance} {
        set best $site
        set best_distance $d
      }
    }
    if {$best ne ""} {
      set trunk [make_repeater $net $best ${name}_root]
    }
  }
  set index 0
  dict for {key group} $clusters {
    if {$key eq ""} {
      if {$trunk ne $net} {
        move_loads $group $trunk
      }
      continue
    }
    set site [[ord::get_db_block] findInst $key]
    if {[llength $group] == 1 && [um [distance [center $site] [center [lindex $group 0 0]]]] < 5} {
      move_loads $group $trunk
      continue
    }
    move_loads $group [make_repeater $trunk $site ${name}_$index]
    incr index
  }
  puts "eco clear: [$net getName] reaches [llength $loads] loads through $index repeaters[expr {$trunk ne $net ? { behind one at their centre} : {}}]"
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

# a spare flip-flop with its data and its domain; a flop of the core's early
# branch keeps the leaf that the tree gave it, the others move to a leaf of
# their domain
proc make_flop {d domain place name} {
  set inst [take_spare sdfh $place $name $::flop_reach_um [expr {$domain ne "clk_core other"}]]
  if {$d ne ""} {
    connect $inst D $d
  }
  if {$domain ne "clk_core other"} {
    connect $inst CLK [nearest_leaf [lindex $domain 0] [center $inst]]
  }
  set net [new_net $name]
  connect $inst QN $net
  lappend ::new_flops [list $inst $name $domain]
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
    if {$polarity != $inverted || [upper_wire $net]} continue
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
    if {$inverted != 1 || [upper_wire $net]} continue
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

# slew
# A net that the revision drives or loads anew may be long for a spare cell or
# for the register that drives it. Each listed net whose slowest load slews
# more than the target takes a repeater, a spare buffer or two inverting
# spares of one group. The repeater drives the loads that the revision gave
# the net (the loads of a net that a spare drives, or of them the loads
# further than 15 um where some are nearer; the spares on a net of the base
# design), so the base's loads keep their paths. On a net of the
# base it sits at the free site nearest the driver when one lies within
# 15 um, so that the driver sees one near input; otherwise, and always on a
# net that a spare drives, since a spare buffer drives no better than the
# spare before it, at the free site that splits best the reach from the
# driver to the loads that it takes.
set repeaters 0
proc repair_slew {names target rounds parasitics} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    eval $parasitics
    set repaired 0
    # the worst nets first, since they take the nearest spares
    set order {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match clknet* $name]} continue
      set driver [driver_of $net]
      if {$driver eq "NULL" || [llength [$net getBTerms]] || [spare_kind $driver] eq "tie"} continue
      set worst 0
      foreach load [loads_of $net] {
        lassign $load inst pin
        set worst [expr {max($worst, [get_property [get_pins "[$inst getName]/$pin"] slew_max])}]
      }
      if {$worst > $target} {
        lappend order [list $name $worst]
      }
    }
    foreach pair [lsort -real -decreasing -index 1 $order] {
      lassign $pair name worst
      set net [$block findNet $name]
      set driver [driver_of $net]
      set taken {}
      set new_driver [expr {[spare_kind $driver] ne ""}]
      foreach load [loads_of $net] {
        if {$new_driver || [spare_kind [lindex $load 0]] ne ""} {
          lappend taken $load
        }
      }
      # a spare that drives near loads and far ones keeps the near ones
      if {$new_driver && [llength $taken] > 1} {
        set far {}
        foreach load $taken {
          if {[distance [center [lindex $load 0]] [center $driver]] > [dbu 15]} {
            lappend far $load
          }
        }
        if {[llength $far] && [llength $far] < [llength $taken]} {
          set taken $far
        }
      }
      if {![llength $taken]} continue
      set span 0
      foreach load $taken {
        set span [expr {max($span, [distance [center [lindex $load 0]] [center $driver]])}]
      }
      set best ""
      set sites [repeater_sites]
      if {!$new_driver} {
        foreach site $sites {
          set d [distance [center $site] [center $driver]]
          set cost [expr {$d + ([spare_kind $site] eq "buf" ? 0 : [dbu 5])}]
          if {$d <= [dbu 15] && ($best eq "" || $cost < $best_cost)} {
            set best $site
            set best_cost $cost
          }
        }
      }
      if {$best eq ""} {
        foreach site $sites {
          set reach [distance [center $site] [center $driver]]
          foreach load $taken {
            set reach [expr {max($reach, [distance [center $site] [center [lindex $load 0]]])}]
          }
          # a buffer is taken before an inverter pair at the same reach
          set cost [expr {$reach + ([spare_kind $site] eq "buf" ? 0 : [dbu 2])}]
          if {$reach < $span && ($best eq "" || $cost < $best_cost)} {
            set best $site
            set best_cost $cost
          }
        }
      }
      if {$best eq ""} {
        puts [format "eco slew: %s keeps %.1f ps, no free spare shortens its reach" $name $worst]
        continue
      }
      incr ::repeaters
      set out [make_repeater $net $best eco2_repeat_$::repeaters]
      move_loads $taken $out
      puts [format "eco slew: %s had %.1f ps, a repeater %.1f um from its driver now drives %d loads" $name $worst \
        [um [distance [center $best] [center $driver]]] [llength $taken]]
      lappend names [$out getName]
      set first [driver_of $out]
      foreach iterm [$first getITerms] {
        if {[$iterm isInputSignal] && [string match eco2_repeat_* [[$iterm getNet] getName]]} {
          lappend names [[$iterm getNet] getName]
        }
      }
      incr repaired
    }
    if {!$repaired} break
  }
}
