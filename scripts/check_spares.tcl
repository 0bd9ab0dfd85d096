# Spare groups of one level against their list: place, mix, ties, isolation, marks and reach, and
# after a metal-only change the spares that it used

# Group mix: instance suffix and cell. The flops' reset is tied high and every other input
# but the diode's low, so a group ties 36 pins: 2 high and 34 low.
set group_cells {
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2
  mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
  and2 sg13g2_and2_1 or2 sg13g2_or2_1 buf sg13g2_buf_4
  diode sg13g2_antennanp tiehi sg13g2_tiehi tielo sg13g2_tielo
}
set tied_high_pins {RESET_B}
set tied_high_count 2
set tied_low_count 34
set placed_states {FIRM LOCKED FIXED}
set orientations {R0 R90 R180 R270 MX MY MXR90 MYR90}

set faults {}

# After a metal-only change, the map of the spares that it wired in (SPARE_USED) and the list that
# it started from (SPARE_BASE_LIST), against which the used spares keep their places
set used_map [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""}]
set used {}

# Fault lines, at most ten of each item; the rest are counted in the verdict
proc fault {item text} {
  dict incr ::faults $item
  if {[dict get $::faults $item] <= 10} {
    puts "FAIL $item: $text"
  } elseif {[dict get $::faults $item] == 11} {
    puts "FAIL $item: further faults of this item are counted, not listed"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Terminals of a net other than the given pin
proc other_terminals {iterm} {
  set net [$iterm getNet]
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc signal_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set iterm
  }]
}

# Standard cells as the hold-buffer figure counts them: every instance but blocks and fill.
# Tap cells are left out too, although the kit has none.
proc standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# Level totals with and without spares, and utilization over the core less the block outlines
# (their halos stay in)
proc report_level {spare_count spare_area {used_count 0} {used_area 0.0}} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set blocked 0.0
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        set blocked [expr {$blocked + [um $width] * [um $height]}]
      }
    } elseif {[standard_cell $inst]} {
      incr cells
      set area [expr {$area + [area_um2 $master]}]
    }
  }
  set open [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
  if {$cells == 0 || $open <= 0.0} {
    fault level "no standard cells or no core area outside the blocks"
    return
  }
  if {!$::env(SPARES)} {
    puts [format "level: standard cells (blocks, fill and taps left out) %d and %.0f um2, utilization over the core outside blocks (%.0f um2) %.2f%%" \
      $cells $area $open [expr {100.0 * $area / $open}]]
    return
  }
  if {$::used_map} {
    puts [format "level: standard cells (blocks, fill and taps left out) %d and %.0f um2 with spares, %d and %.0f um2 without the free ones;\
      the %d used spares (%.0f um2) count as logic in both" \
      $cells $area [expr {$cells - $spare_count}] [expr {$area - $spare_area}] $used_count $used_area]
  } else {
    puts [format "level: standard cells (blocks, fill and taps left out) %d and %.0f um2 with spares, %d and %.0f um2 without" \
      $cells $area [expr {$cells - $spare_count}] [expr {$area - $spare_area}]]
  }
  puts [format "level: utilization over the core outside blocks (%.0f um2) %.2f%% with spares, %.2f%% without%s" \
    $open [expr {100.0 * $area / $open}] [expr {100.0 * ($area - $spare_area) / $open}] [expr {$::used_map ? " the free ones" : ""}]]
}

proc verdict {summary} {
  set failed [expr {[dict size $::faults] > 0}]
  if {$failed} {
    set counts [lmap {item count} $::faults {format "%s %d" $item $count}]
    puts "FAIL check_spares: $::env(DB): $summary; faults by item: [join $counts {, }]"
  } else {
    puts "PASS check_spares: $::env(DB): $summary"
  }
  exit $failed
}

# Listed spares by name: cell, x and y in um, orientation, line number
proc read_list {path} {
  set listed {}
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set number 0
  foreach line $lines {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    lassign $fields name cell x y orientation
    if {[llength $fields] != 5 || ![regexp {^spare_[0-9]{2,}_[a-z0-9_]+$} $name] || $cell eq ""
        || ![string is double -strict $x] || ![string is double -strict $y] || $orientation ni $::orientations} {
      fault list "line $number not parsed: '$line'"
      continue
    }
    if {[dict exists $listed $name]} {
      fault list "$name listed twice, lines [lindex [dict get $listed $name] 4] and $number"
      continue
    }
    dict set listed $name [list $cell $x $y $orientation $number]
  }
  return $listed
}

# Spares that a metal-only change wired in, by name: cell, the signal it stands for, line number
proc read_used {path} {
  set used {}
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set number 0
  foreach line $lines {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    lassign $fields name cell signal
    if {[llength $fields] != 3 || ![regexp {^spare_[0-9]{2,}_([a-z0-9_]+)$} $name -> suffix] || $cell eq "" || $signal eq ""} {
      fault used "line $number of the used map not parsed: '$line'"
      continue
    }
    if {[dict exists $used $name]} {
      fault used "$name is in the used map twice, lines [lindex [dict get $used $name] 2] and $number"
      continue
    }
    if {$suffix in {tiehi tielo}} {
      fault used "$name is in the used map, but a group's ties must stay with its free cells"
    }
    dict set used $name [list $cell $signal $number]
  }
  return $used
}

# Spares free for a later change. Without a used map, every spare is.
proc free_spare {name} {
  return [expr {[string match spare_* $name] && ![dict exists $::used $name]}]
}

proc tie_net {name} {
  return [regexp {^spare_[0-9]{2,}_(high|low)$} $name]
}

# Whether a net has a source, or a load, other than the given pin: another cell pin of one of the
# given directions, or a port of one of the others
proc other_end {iterm pin_directions port_directions} {
  foreach other [[$iterm getNet] getITerms] {
    if {$other ne $iterm && [[$other getMTerm] getIoType] in $pin_directions} {
      return 1
    }
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    if {[$bterm getIoType] in $port_directions} {
      return 1
    }
  }
  return 0
}

proc driven {iterm} {
  return [other_end $iterm {OUTPUT INOUT} {INPUT INOUT}]
}

proc loaded {iterm} {
  return [other_end $iterm {INPUT INOUT} {OUTPUT INOUT}]
}

# Diagonal extremes of a set of cell centres, from which the Manhattan distance of a point to the
# furthest of them is the largest of four sums. This gives the same value as comparing every cell.
proc diagonal_extremes {insts} {
  set extremes {}
  foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
    lappend extremes [tcl::mathfunc::max {*}[lmap inst $insts {
      lassign [center $inst] cx cy
      expr {$sx * $cx + $sy * $cy}
    }]]
  }
  return $extremes
}

# The register furthest from its nearest group: distance, name, x, y and group
proc worst_reach {registers extremes} {
  set worst -1.0
  set worst_register {}
  foreach register $registers {
    lassign $register name rx ry
    set nearest Inf
    set nearest_group ""
    dict for {number group_extremes} $extremes {
      lassign $group_extremes pp pm mp mm
      set distance [expr {max($pp - $rx - $ry, $pm - $rx + $ry, $mp + $rx - $ry, $mm + $rx + $ry)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $number
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register [list $name $rx $ry $nearest_group]
    }
  }
  return [concat [list $worst] $worst_register]
}

# A product that keeps no spares
proc check_no_spares {} {
  set block [ord::get_db_block]
  set insts [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    $inst getName
  }]
  set nets [lmap net [$block getNets] {
    if {![string match spare_* [$net getName]]} {
      continue
    }
    $net getName
  }]
  puts "check_spares: this product keeps no spares (SPARES is 0), so the check confirms that the layout holds no\
    instance or net named spare_* and that no spare list was written"
  if {[llength $insts]} {
    fault stray "instances named spare_* in a product without spares, [llength $insts] in all, [lindex $insts 0] first"
  }
  if {[llength $nets]} {
    fault stray "nets named spare_* in a product without spares, [llength $nets] in all, [lindex $nets 0] first"
  }
  if {[file exists $::env(SPARE_LIST)] && [dict size [read_list $::env(SPARE_LIST)]]} {
    fault stray "a spare list with entries at $::env(SPARE_LIST)"
  }
  report_level 0 0.0
  verdict "the product keeps no spares; [llength $insts] instances and [llength $nets] nets named spare_* among\
    [llength [$block getInsts]] instances"
}

proc check_spares {} {
  set settings {DB SPARE_LIST SPARES}
  if {[info exists ::env(SPARES)] && $::env(SPARES)} {
    lappend settings SPARE_REACH CORNER_LIBS SDC_FILE
  }
  if {$::used_map} {
    lappend settings SPARE_BASE_LIST
  }
  foreach name $settings {
    if {![info exists ::env($name)]} {
      puts "FAIL check_spares: $name is not set"
      exit 1
    }
  }
  if {![file exists $::env(DB)]} {
    fault input "no database $::env(DB)"
    verdict "nothing checked"
  }
  if {$::env(SPARES) && ![file exists $::env(SPARE_LIST)]} {
    fault input "no spare list $::env(SPARE_LIST)"
    verdict "nothing checked"
  }
  if {$::used_map && !$::env(SPARES)} {
    fault input "a used-spare map for a product without spares"
    verdict "nothing checked"
  }
  if {$::used_map} {
    foreach name {SPARE_USED SPARE_BASE_LIST} {
      if {![file exists $::env($name)]} {
        fault input "no file $::env($name) for $name"
        verdict "nothing checked"
      }
    }
  }
  if {!$::env(SPARES)} {
    read_db $::env(DB)
    check_no_spares
  }
  foreach lib $::env(CORNER_LIBS) {
    if {![file exists $lib]} {
      fault input "no timing view $lib"
      verdict "nothing checked"
    }
    read_liberty $lib
  }
  read_db $::env(DB)
  read_sdc $::env(SDC_FILE)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  puts "check_spares: $::env(DB) against $::env(SPARE_LIST)"
  if {$::used_map} {
    puts "check_spares: used spares from $::env(SPARE_USED), places before the change from $::env(SPARE_BASE_LIST)"
  }

  # List and layout agree
  set listed [read_list $::env(SPARE_LIST)]
  dict for {name entry} $listed {
    lassign $entry cell x y orientation number
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault list "$name (line $number) is not in the layout"
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] layout_x layout_y
    if {$master ne $cell} {
      fault list "$name is $master in the layout, $cell in the list"
    }
    if {$layout_x != round($x * $dbu) || $layout_y != round($y * $dbu)} {
      fault list [format "%s lies at (%.3f, %.3f) in the layout, (%s, %s) in the list" $name \
        [um $layout_x] [um $layout_y] $x $y]
    }
    if {[$inst getOrient] ne $orientation} {
      fault list "$name is [$inst getOrient] in the layout, $orientation in the list"
    }
  }
  # Used spares: in the layout with their cell and place from before the change, and out of the
  # free list, which must be the list from before the change less the used ones
  if {$::used_map} {
    set ::used [read_used $::env(SPARE_USED)]
    set base [read_list $::env(SPARE_BASE_LIST)]
    dict for {name entry} $::used {
      lassign $entry cell signal number
      if {[dict exists $listed $name]} {
        fault used "$name is in the used map and in the free list"
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fault used "$name (line $number of the used map) is not in the layout"
        continue
      }
      set master [[$inst getMaster] getName]
      if {$master ne $cell} {
        fault used "$name is $master in the layout, $cell in the used map"
      }
      if {![dict exists $base $name]} {
        fault used "$name was not a spare before the change"
        continue
      }
      lassign [dict get $base $name] base_cell x y orientation
      lassign [$inst getLocation] layout_x layout_y
      if {$master ne $base_cell} {
        fault used "$name is $master in the layout, $base_cell before the change"
      }
      if {$layout_x != round($x * $dbu) || $layout_y != round($y * $dbu) || [$inst getOrient] ne $orientation} {
        fault used [format "%s lies at (%.3f, %.3f) %s in the layout, at (%s, %s) %s before the change" $name \
          [um $layout_x] [um $layout_y] [$inst getOrient] $x $y $orientation]
      }
    }
    dict for {name entry} $base {
      if {[dict exists $::used $name]} {
        continue
      }
      if {![dict exists $listed $name]} {
        fault list "$name was a spare before the change and is neither in the free list nor in the used map"
      } elseif {[lrange [dict get $listed $name] 0 3] ne [lrange $entry 0 3]} {
        fault list "$name is listed as [lrange [dict get $listed $name] 0 3], before the change as [lrange $entry 0 3]"
      }
    }
    dict for {name entry} $listed {
      if {![dict exists $base $name]} {
        fault list "$name is in the free list but was not a spare before the change"
      }
    }
  }

  set spares {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    lappend spares $inst
    if {$::used_map} {
      if {![dict exists $listed [$inst getName]] && ![dict exists $::used [$inst getName]]} {
        fault list "[$inst getName] is in the layout but neither in the free list nor in the used map"
      }
    } elseif {![dict exists $listed [$inst getName]]} {
      fault list "[$inst getName] is in the layout but not in the list"
    }
  }
  if {!$::used_map && ![dict exists $::faults list]} {
    puts "list: [dict size $listed] lines, each instance found with its cell, place and orientation; every spare_* instance listed"
  } elseif {$::used_map && ![dict exists $::faults list] && ![dict exists $::faults used]} {
    puts "list: [dict size $listed] free spares, each found with its cell, place and orientation, and [dict size $::used] used ones\
      in the map, each with its cell and its place from before the change; together they are the [dict size $base] spares\
      listed before the change, and every spare_* instance is one of them"
  }

  # Count and mix of each group, with its ties and diode
  set groups {}
  set spare_area 0.0
  set used_area 0.0
  foreach inst $spares {
    if {[dict exists $::used [$inst getName]]} {
      set used_area [expr {$used_area + [area_um2 [$inst getMaster]]}]
    } else {
      set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
    }
    if {![regexp {^spare_([0-9]{2,})_([a-z0-9_]+)$} [$inst getName] -> number suffix]
        || ![dict exists $::group_cells $suffix]} {
      fault mix "[$inst getName] belongs to no group of the mix"
      continue
    }
    dict set groups $number $suffix $inst
  }
  if {[dict size $groups] == 0} {
    fault mix "no spare group in the layout"
  }
  set complete {}
  set used_groups {}
  foreach number [lsort [dict keys $groups]] {
    set members [dict get $groups $number]
    set whole 1
    foreach inst [dict values $members] {
      if {![free_spare [$inst getName]]} {
        lappend used_groups $number
        break
      }
    }
    dict for {suffix cell} $::group_cells {
      if {![dict exists $members $suffix]} {
        fault mix "group $number lacks its $suffix ($cell)"
        set whole 0
      } elseif {[set master [[[dict get $members $suffix] getMaster] getName]] ne $cell} {
        fault mix "spare_${number}_$suffix is $master, not $cell"
        set whole 0
      }
    }
    foreach tie {high low} {
      if {[$block findNet spare_${number}_$tie] eq "NULL"} {
        fault mix "group $number has no tie net spare_${number}_$tie"
        set whole 0
      }
    }
    if {$whole} {
      lappend complete $number
    }
  }
  set cell_count [llength $::group_cells]
  if {![dict exists $::faults mix] && $::used_map} {
    puts "mix: [dict size $groups] groups, each of exactly the [expr {$cell_count / 2}] cells of the mix with its own tie-high, tie-low and diode,\
      free and used cells counted together; [llength $used_groups] groups with used cells ([join $used_groups {, }])"
  } elseif {![dict exists $::faults mix]} {
    puts "mix: [dict size $groups] groups, each of exactly the [expr {$cell_count / 2}] cells of the mix with its own tie-high, tie-low and diode"
  }

  # Tied inputs, open outputs, and tie nets that hold only their own group's free cells. A used
  # spare takes its tied pins off the group's counts.
  set own_pins 0
  set untied_pins 0
  foreach number [lsort [dict keys $groups]] {
    set high spare_${number}_high
    set low spare_${number}_low
    set used_high 0
    set used_low 0
    dict for {suffix inst} [dict get $groups $number] {
      set cell [[$inst getMaster] getName]
      if {![free_spare [$inst getName]]} {
        if {$suffix ne "diode"} {
          foreach iterm [signal_iterms $inst] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
              continue
            } elseif {[[$iterm getMTerm] getName] in $::tied_high_pins} {
              incr used_high
            } else {
              incr used_low
            }
          }
        }
        continue
      }
      foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        set direction [[$iterm getMTerm] getIoType]
        set net [net_name $iterm]
        if {$suffix eq "tiehi" || $suffix eq "tielo"} {
          set want [expr {$suffix eq "tiehi" ? $high : $low}]
          if {$net eq ""} {
            fault tied "[pin_name $iterm] drives nothing, not $want"
          } elseif {$net ne $want} {
            fault tied "[pin_name $iterm] drives $net, not $want"
          }
        } elseif {$suffix eq "diode" || $direction ne "INPUT"} {
          if {$net ne "" && [other_terminals $iterm] > 0} {
            fault open "[pin_name $iterm] is on $net with [other_terminals $iterm] other pins"
          }
        } else {
          set want [expr {$pin in $::tied_high_pins ? $high : $low}]
          if {$net eq ""} {
            fault tied "[pin_name $iterm] is unconnected, not on $want"
          } elseif {$net ne $want} {
            fault tied "[pin_name $iterm] is on $net, not on $want"
          }
        }
      }
    }
    incr untied_pins [expr {$used_high + $used_low}]
    foreach tie [list $high $low] count [list [expr {$::tied_high_count - $used_high}] [expr {$::tied_low_count - $used_low}]] \
      cell {sg13g2_tiehi sg13g2_tielo} {
      set net [$block findNet $tie]
      if {$net eq "NULL"} {
        continue
      }
      set drivers 0
      set loads 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_${number}_* [$inst getName]]} {
          fault isolation "$tie reaches [pin_name $iterm], outside group $number"
        } elseif {![free_spare [$inst getName]]} {
          fault isolation "$tie reaches [pin_name $iterm], a used spare"
        } elseif {[[$inst getMaster] getName] eq $cell} {
          incr drivers
        } else {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        fault isolation "$tie reaches the port [$bterm getName]"
      }
      if {$drivers != 1} {
        fault tied "$tie is driven by $drivers tie cells, not by one"
      }
      if {$loads != $count && $::used_map} {
        fault tied "$tie holds $loads free spare pins, where the mix less the used pins ties $count to it"
      } elseif {$loads != $count} {
        fault tied "$tie holds $loads spare pins, where the mix ties $count to it"
      }
      incr own_pins $loads
    }
  }
  if {![dict exists $::faults tied] && ![dict exists $::faults open]} {
    if {$::used_map} {
      puts "tied: $own_pins free spare inputs on their own group's tie nets, reset high and all others low, and $untied_pins\
        inputs of used spares taken off them; every free output and diode pin open"
    } else {
      puts "tied: $own_pins spare inputs on their own group's tie nets, reset high and all others low; every output and diode pin open"
    }
  }

  # Used spares: on no tie net, every input on a driven net and every output loaded
  set used_pins 0
  foreach name [lsort [dict keys $::used]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [signal_iterms $inst] {
      incr used_pins
      set net [net_name $iterm]
      set input [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
      if {$net eq ""} {
        fault used "[pin_name $iterm] [expr {$input ? {is unconnected} : {drives nothing}}]"
      } elseif {[tie_net $net]} {
        fault used "[pin_name $iterm] is on the tie net $net"
      } elseif {$input && ![driven $iterm]} {
        fault used "[pin_name $iterm] is on $net, which nothing drives"
      } elseif {!$input && ![loaded $iterm]} {
        fault used "[pin_name $iterm] drives $net, which nothing loads"
      }
    }
  }
  if {$::used_map && ![dict exists $::faults used]} {
    puts "used: [dict size $::used] spares of groups [join $used_groups {, }] in the map, on no tie net; their $used_pins pins\
      have every input on a driven net and every output loaded"
  }

  # No spare in a scan chain or a clock tree. A spare pin may share a net only with its own
  # group's tie net. Clocks are those of the level's SDC, propagated by timing analysis
  # through buffers, inverters and clock gates, and none may reach any spare pin.
  set spare_pins 0
  foreach number [lsort [dict keys $groups]] {
    dict for {suffix inst} [dict get $groups $number] {
      if {![free_spare [$inst getName]]} {
        continue
      }
      foreach iterm [signal_iterms $inst] {
        incr spare_pins
        set net [net_name $iterm]
        if {$net ne "" && $net ni [list spare_${number}_high spare_${number}_low] && [other_terminals $iterm] > 0} {
          fault isolation "[pin_name $iterm] is on $net, which is not a tie net of group $number"
        }
        set pin [get_pins -quiet [pin_name $iterm]]
        if {$pin ne "" && [llength [get_property $pin clocks]]} {
          fault clock "[join [lmap clock [get_property $pin clocks] {get_name $clock}]] reaches [pin_name $iterm]"
        }
      }
    }
  }
  set reached 0
  foreach pin [all_registers -clock_pins] {
    if {![free_spare [regsub {/[^/]+$} [get_full_name $pin] {}]] && [llength [get_property $pin clocks]]} {
      incr reached
    }
  }
  if {$reached == 0} {
    fault clock "no clock of $::env(SDC_FILE) reaches any register, so clock reach was not checked"
  }
  if {![dict exists $::faults isolation] && ![dict exists $::faults clock] && $::used_map} {
    puts "isolation: $spare_pins free spare pins share a net with nothing but their own group's spares and ties;\
      no clock of [file tail $::env(SDC_FILE)] reaches any of them, while it reaches $reached register clock pins,\
      the used flops' among them"
  } elseif {![dict exists $::faults isolation] && ![dict exists $::faults clock]} {
    puts "isolation: $spare_pins spare pins share a net with nothing but their own group's spares and ties;\
      no clock of [file tail $::env(SDC_FILE)] reaches any of them, while it reaches $reached register clock pins"
  }

  # Kept from later steps. The change leaves its used spares FIRM and dont_touch, as they were.
  foreach inst $spares {
    if {![free_spare [$inst getName]]} {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        fault marks "[$inst getName] is used and [$inst getPlacementStatus], not FIRM"
      }
    } elseif {[$inst getPlacementStatus] ni $::placed_states} {
      fault marks "[$inst getName] is [$inst getPlacementStatus], not FIRM, LOCKED or FIXED"
    }
    if {![$inst isDoNotTouch]} {
      fault marks "[$inst getName] is not dont_touch"
    }
  }
  set tie_nets 0
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      incr tie_nets
      if {![$net isDoNotTouch]} {
        fault marks "net [$net getName] is not dont_touch"
      }
    }
  }
  if {![dict exists $::faults marks] && $::used_map} {
    puts "marks: [expr {[llength $spares] - [dict size $::used]}] free spares placed FIRM, LOCKED or FIXED and dont_touch,\
      [dict size $::used] used spares FIRM and dont_touch, and $tie_nets tie nets dont_touch"
  } elseif {![dict exists $::faults marks]} {
    puts "marks: [llength $spares] spares placed FIRM, LOCKED or FIXED and dont_touch, and $tie_nets tie nets dont_touch"
  }

  # Reach: for each register, the Manhattan distance from its centre to the furthest cell centre
  # of its nearest complete group. After a change, only a group with no used cell counts as
  # complete, and the registers include the used flops.
  set extremes {}
  set free_extremes {}
  foreach number $complete {
    set members [dict values [dict get $groups $number]]
    if {$number ni $used_groups} {
      dict set extremes $number [diagonal_extremes $members]
    }
    set free_members [lmap inst $members {
      if {![free_spare [$inst getName]]} {
        continue
      }
      set inst
    }]
    set free_logic [lmap inst $free_members {
      if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        continue
      }
      set inst
    }]
    if {[llength $free_logic]} {
      dict set free_extremes $number [diagonal_extremes $free_members]
    }
  }
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [free_spare [$inst getName]]} {
      continue
    }
    lappend registers [concat [list [$inst getName]] [center $inst]]
  }
  set limit $::env(SPARE_REACH)
  set worst -1.0
  if {[llength $registers] == 0} {
    fault reach "no registers in the level"
  } elseif {[dict size $extremes] == 0} {
    fault reach "no complete [expr {$::used_map ? {free } : {}}]group for [llength $registers] registers"
    set worst Inf
  } else {
    lassign [worst_reach $registers $extremes] worst name rx ry number
    if {$::used_map} {
      set line [format "largest Manhattan distance from a register's centre to the furthest cell centre of its nearest complete group\
        with no used cell %.1f um, at %s (%.1f, %.1f), group %s; %d registers with the used flops, %d such groups, limit %s um" \
        $worst $name $rx $ry $number [llength $registers] [dict size $extremes] $limit]
    } else {
      set line [format "largest Manhattan distance from a register's centre to the furthest cell centre of its nearest complete group\
        %.1f um, at %s (%.1f, %.1f), group %s; %d registers, %d complete groups, limit %s um" \
        $worst $name $rx $ry $number [llength $registers] [dict size $extremes] $limit]
    }
    # A change uses up the groups beside the logic that it mends, and adds no cell, so on a
    # changed level this figure is reported, and the limit holds for the next one
    if {$::used_map} {
      puts "reach: $line, reported only, since the used groups are no longer complete"
    } elseif {$worst > $limit} {
      fault reach $line
    } else {
      puts "reach: $line"
    }
  }

  # After a change, the same to any group with free cells besides its ties, measured to its
  # furthest free cell, is held to the limit
  set free_worst -1.0
  if {$::used_map && [llength $registers] && [dict size $free_extremes] == 0} {
    fault reach "no group with free cells for [llength $registers] registers"
  } elseif {$::used_map && [llength $registers]} {
    lassign [worst_reach $registers $free_extremes] free_worst name rx ry number
    set line [format "largest Manhattan distance from a register's centre to the furthest free cell centre of its nearest group\
      with free cells %.1f um, at %s (%.1f, %.1f), group %s; %d such groups, limit %s um" \
      $free_worst $name $rx $ry $number [dict size $free_extremes] $limit]
    if {$free_worst > $limit} {
      fault reach $line
    } else {
      puts "reach: $line"
    }
  }

  set free_count [expr {[llength $spares] - [dict size $::used]}]
  if {$::used_map} {
    puts [format "spares: %d groups, %d free spare cells of %.1f um2, and %d used ones of %.1f um2" \
      [dict size $groups] $free_count $spare_area [dict size $::used] $used_area]
    report_level $free_count $spare_area [dict size $::used] $used_area
    verdict [format "%d groups, %d free and %d used spare cells, reach %.1f um to a complete group with no used cell\
      and %.1f um to a group with free cells" [dict size $groups] $free_count [dict size $::used] $worst $free_worst]
  } else {
    puts [format "spares: %d groups, %d spare cells, %.1f um2" [dict size $groups] [llength $spares] $spare_area]
    report_level [llength $spares] $spare_area
    verdict [format "%d groups, %d spare cells, reach %.1f um" [dict size $groups] [llength $spares] $worst]
  }
}

if {[catch check_spares message]} {
  puts "FAIL check_spares: the check stopped: $message"
  exit 1
}
