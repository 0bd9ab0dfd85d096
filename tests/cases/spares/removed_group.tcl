# Deliberate bad input: a copy of a level and its spare list without the one group whose loss
# leaves a register furthest from the nearest remaining group, which must be over SPARE_REACH

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Groups by number, and the registers
set groups {}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    dict lappend groups $number $inst
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    lappend registers [concat [list [$inst getName]] [center $inst]]
  }
}
if {[dict size $groups] < 2 || [llength $registers] == 0} {
  error "removed_group: [dict size $groups] groups and [llength $registers] registers in $::env(DB)"
}

# Distance to a group: that of its furthest cell
set cells [dict map {number members} $groups {lmap inst $members {center $inst}}]
proc distance {rx ry centers} {
  set far 0.0
  foreach center $centers {
    lassign $center cx cy
    set far [expr {max($far, abs($cx - $rx) + abs($cy - $ry))}]
  }
  return $far
}

# Each register's nearest and second nearest group; without a group, its registers fall back
# to their second nearest
set worst_without {}
foreach register $registers {
  lassign $register name rx ry
  set first Inf
  set second Inf
  set first_group ""
  dict for {number centers} $cells {
    set far [distance $rx $ry $centers]
    if {$far < $first} {
      set second $first
      set first $far
      set first_group $number
    } elseif {$far < $second} {
      set second $far
    }
  }
  dict for {number centers} $cells {
    set left [expr {$number eq $first_group ? $second : $first}]
    if {![dict exists $worst_without $number] || $left > [lindex [dict get $worst_without $number] 0]} {
      dict set worst_without $number [list $left $name $rx $ry]
    }
  }
}
set choice [lindex [lsort -real -decreasing -stride 2 -index {1 0} $worst_without] 0]
lassign [dict get $worst_without $choice] left name rx ry
if {$left <= $::env(SPARE_REACH)} {
  error [format "removed_group: no single group leaves a register beyond %s um (at most %.1f um without group %s)" \
    $::env(SPARE_REACH) $left $choice]
}

# Cells and tie nets of that group out of the layout and the list. The database refuses to
# disconnect anything marked dont_touch, so the marks come off first.
set ties [lmap tie {high low} {
  set net [$block findNet spare_${choice}_$tie]
  if {$net eq "NULL"} {
    continue
  }
  $net setDoNotTouch 0
  set net
}]
foreach inst [dict get $groups $choice] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $ties {
  odb::dbNet_destroy $net
}
write_db $::env(BAD_DB)

set source [open $::env(SPARE_LIST)]
set target [open $::env(BAD_LIST) w]
set dropped 0
foreach line [split [string trimright [read $source] \n] \n] {
  if {[string match spare_${choice}_* $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
puts [format "removed_group: group %s removed (%d cells, %d list lines), which leaves %s (%.1f, %.1f) %.1f um from the nearest group" \
  $choice [llength [dict get $groups $choice]] $dropped $name $rx $ry $left]
