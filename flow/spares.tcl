# Spare cell groups for metal-only changes

# One group, four rows from south to north: instance suffix and cell. The flops' reset is tied
# high and every other input low, so that the tie-high cell holds two pins and the tie-low 34.
set ::spare_rows {
  {flop_0 sg13g2_sdfrbpq_1 tiehi sg13g2_tiehi}
  {flop_1 sg13g2_sdfrbpq_1 tielo sg13g2_tielo}
  {mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_4 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
   diode sg13g2_antennanp}
  {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
   inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 and2 sg13g2_and2_1 or2 sg13g2_or2_1}
}
set ::spare_tied_high {RESET_B}

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Centres of the level's own flip-flops; spares and blocks aside
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    lappend registers [spare_center $inst]
  }
  return $registers
}

proc spare_group_width {} {
  set widest 0.0
  foreach row $::spare_rows {
    set width 0.0
    foreach {suffix cell} $row {
      set width [expr {$width + [spare_um [[[ord::get_db] findMaster $cell] getWidth]]}]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# Free row segments by row index, in um. Rows that the floorplan cut around macros come as
# several segments at one height.
proc spare_row_segments {} {
  set block [ord::get_db_block]
  set core_y [[$block getCoreArea] yMin]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set index [expr {([$box yMin] - $core_y) / $height}]
    dict lappend segments $index [list [spare_um [$box xMin]] [spare_um [$box xMax]] $row]
  }
  return $segments
}

# Candidate places on a lattice: every `pitch` um along the rows and every fourth row, where
# all four rows of a group have room. `allowed` is a command that takes x and y in um.
proc spare_candidates {segments pitch allowed} {
  set half [expr {[spare_group_width] / 2 + 1.0}]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set candidates {}
  foreach index [lsort -integer [dict keys $segments]] {
    if {$index % 4 != 1} {
      continue
    }
    set row [lindex [dict get $segments $index] 0 2]
    set box [$row getBBox]
    set y [spare_um [expr {[$box yMax]}]]
    for {set x [expr {ceil([spare_um [$core xMin]] / $pitch) * $pitch}]} {$x <= [spare_um [$core xMax]]} {set x [expr {$x + $pitch}]} {
      set fits 1
      foreach offset {-1 0 1 2} {
        set room 0
        if {[dict exists $segments [expr {$index + $offset}]]} {
          foreach segment [dict get $segments [expr {$index + $offset}]] {
            lassign $segment low high
            if {$low <= $x - $half && $x + $half <= $high} {
              set room 1
            }
          }
        }
        if {!$room} {
          set fits 0
          break
        }
      }
      if {$fits && [{*}$allowed $x $y]} {
        lappend candidates [list $x $y $index]
      }
    }
  }
  return $candidates
}

# Centres of a group's cells about its place, in um: the middle row boundary at the group's
# middle
proc spare_offsets {} {
  set width [spare_group_width]
  set height [spare_um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  set offsets {}
  foreach row_cells $::spare_rows row {-1.5 -0.5 0.5 1.5} {
    set x [expr {-$width / 2}]
    foreach {suffix cell} $row_cells {
      set cell_width [spare_um [[[ord::get_db] findMaster $cell] getWidth]]
      lappend offsets [list [expr {$x + $cell_width / 2}] [expr {$row * $height}]]
      set x [expr {$x + $cell_width}]
    }
  }
  return $offsets
}

# Distance from a point to a group at a place, as far as its furthest cell: for each diagonal
# direction, the furthest cell along it
proc spare_extremes {offsets} {
  set extremes {}
  foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
    lappend extremes [tcl::mathfunc::max {*}[lmap offset $offsets {
      expr {$sx * [lindex $offset 0] + $sy * [lindex $offset 1]}}]]
  }
  return $extremes
}

proc spare_distance {extremes x y rx ry} {
  lassign $extremes pp pm mp mm
  set dx [expr {$x - $rx}]
  set dy [expr {$y - $ry}]
  return [expr {max($pp + $dx + $dy, $pm + $dx - $dy, $mp - $dx + $dy, $mm - $dx - $dy)}]
}

# Greedy cover: the candidate whose group reaches the most registers not yet reached, within
# `reach` um Manhattan of its furthest cell, until all are reached. Ties go to the first
# candidate, the southern and then the western. Candidates where a chosen group would overlap
# are dropped.
proc spare_cover {registers candidates reach} {
  set extremes [spare_extremes [spare_offsets]]
  set width [spare_group_width]
  set count [llength $candidates]
  set gain [lrepeat $count 0]
  set blocked [lrepeat $count 0]

  # Candidates by square of the reach, so that each register looks only at those near it
  set grid {}
  for {set c 0} {$c < $count} {incr c} {
    lassign [lindex $candidates $c] x y
    dict lappend grid [expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}] $c
  }
  set reached {}
  set left {}
  set r 0
  foreach register $registers {
    lassign $register rx ry
    set gx [expr {int(floor($rx / $reach))}]
    set gy [expr {int(floor($ry / $reach))}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$gx + $dx}],[expr {$gy + $dy}]
        if {![dict exists $grid $key]} {
          continue
        }
        foreach c [dict get $grid $key] {
          lassign [lindex $candidates $c] x y
          if {[spare_distance $extremes $x $y $rx $ry] <= $reach} {
            lappend near $c
            lset gain $c [expr {[lindex $gain $c] + 1}]
          }
        }
      }
    }
    if {$near eq {}} {
      error "spares: no candidate place within $reach um of the register at $rx $ry"
    }
    dict set reached $r $near
    dict set left $r 1
    incr r
  }

  set chosen {}
  while {[dict size $left] > 0} {
    set best -1
    set best_gain 0
    for {set c 0} {$c < $count} {incr c} {
      if {![lindex $blocked $c] && [lindex $gain $c] > $best_gain} {
        set best $c
        set best_gain [lindex $gain $c]
      }
    }
    if {$best < 0} {
      error "spares: [dict size $left] registers left that no free candidate reaches"
    }
    lappend chosen [lindex $candidates $best]
    lassign [lindex $candidates $best] bx by bindex
    for {set c 0} {$c < $count} {incr c} {
      lassign [lindex $candidates $c] x y index
      if {$index == $bindex && abs($x - $bx) < $width + 1.0} {
        lset blocked $c 1
      }
    }
    foreach r [dict keys $left] {
      lassign [lindex $registers $r] rx ry
      if {[spare_distance $extremes $bx $by $rx $ry] <= $reach} {
        foreach c [dict get $reached $r] {
          lset gain $c [expr {[lindex $gain $c] - 1}]
        }
        dict unset left $r
      }
    }
  }

  # Groups whose registers all lie within reach of other groups, the last chosen first
  set reaching [lmap register $registers {
    lassign $register rx ry
    set count 0
    foreach place $chosen {
      lassign $place x y
      if {[spare_distance $extremes $x $y $rx $ry] <= $reach} {
        incr count
      }
    }
    set count
  }]
  for {set g [expr {[llength $chosen] - 1}]} {$g >= 0} {incr g -1} {
    lassign [lindex $chosen $g] x y
    set needed 0
    set own {}
    set r 0
    foreach register $registers {
      lassign $register rx ry
      if {[spare_distance $extremes $x $y $rx $ry] <= $reach} {
        lappend own $r
        if {[lindex $reaching $r] == 1} {
          set needed 1
          break
        }
      }
      incr r
    }
    if {!$needed} {
      foreach r $own {
        lset reaching $r [expr {[lindex $reaching $r] - 1}]
      }
      set chosen [lreplace $chosen $g $g]
    }
  }
  return $chosen
}

# One group whose middle row boundary lies at the candidate's place, cells side by side from
# the west, each row in its row's orientation
proc spare_group_create {number candidate segments} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $candidate x y index
  set site_width [[[lindex [dict get $segments $index] 0 2] getSite] getWidth]
  set origin [[$block getCoreArea] xMin]
  set left [expr {$origin + round((($x - [spare_group_width] / 2) * [$block getDefUnits] - $origin) / $site_width) * $site_width}]
  set prefix [format "spare_%02d" $number]

  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  set insts {}
  foreach row_cells $::spare_rows offset {-1 0 1 2} {
    set row [lindex [dict get $segments [expr {$index + $offset}]] 0 2]
    set at $left
    foreach {suffix cell} $row_cells {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient [$row getOrient]
      $inst setLocation $at [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set at [expr {$at + [$master getWidth]}]
      lappend insts $inst
    }
  }

  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set cell [[$inst getMaster] getName]
      if {$cell eq "sg13g2_tiehi"} {
        $iterm connect $high
      } elseif {$cell eq "sg13g2_tielo"} {
        $iterm connect $low
      } elseif {$cell eq "sg13g2_antennanp" || [$mterm getIoType] ne "INPUT"} {
        continue
      } elseif {$pin in $::spare_tied_high} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
  }
  return $insts
}

# Largest distance from a register to its nearest complete group, where a group is as far as
# its furthest cell
proc spare_reach {registers groups} {
  set centers [lmap group $groups {lmap inst $group {spare_center $inst}}]
  set worst 0.0
  set worst_at {}
  foreach register $registers {
    lassign $register rx ry
    set nearest Inf
    foreach group $centers {
      set far 0.0
      foreach center $group {
        lassign $center cx cy
        set far [expr {max($far, abs($cx - $rx) + abs($cy - $ry))}]
      }
      set nearest [expr {min($nearest, $far)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at $register
    }
  }
  return [list $worst $worst_at]
}

# Groups at their cover places, tied, kept from later repairs and written to the list
proc spare_insert {list_file allowed} {
  set block [ord::get_db_block]
  set pitch $::env(SPARE_LATTICE)
  set reach [expr {$::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)}]
  set registers [spare_registers]
  set segments [spare_row_segments]
  set candidates [spare_candidates $segments $pitch $allowed]
  set places [spare_cover $registers $candidates $reach]
  set places [lsort -real -index 1 [lsort -real -index 0 $places]]
  puts "spares: [llength $registers] registers, [llength $candidates] candidate places, [llength $places] groups within $reach um"

  set groups {}
  set number 0
  foreach place $places {
    lappend groups [spare_group_create $number $place $segments]
    incr number
  }

  # Repairs leave the spares and their tie nets alone
  foreach group $groups {
    foreach inst $group {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }

  lassign [spare_reach $registers $groups] worst worst_at
  puts [format "spares: largest distance from a register to a complete group %.1f um, at %s" $worst $worst_at]
  if {$worst > $::env(SPARE_REACH)} {
    error [format "spares: a register lies %.1f um from the nearest complete group, over %s um" $worst $::env(SPARE_REACH)]
  }
  spare_write_list $list_file
}

proc spare_write_list {list_file} {
  set channel [open $list_file w]
  puts $channel "# Spare cells, written by the placement stage: instance, cell, x and y of the lower left corner in um, orientation"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
      [spare_um $x] [spare_um $y] [$inst getOrient]]
  }
  close $channel
}
