# Spare groups nearest the registers of one unit, for planning a metal-only change

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pattern $::env(UNIT)

proc center {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Flip-flops whose names match UNIT, and their middle
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $pattern [$inst getName]] && [$master isSequential] && ![$master isBlock]} {
    lappend registers [center $inst $dbu]
  }
}
if {$registers eq {}} {
  puts "FAIL spare_nearest: no register matches $pattern"
  exit 1
}
set xs [lmap register $registers {lindex $register 0}]
set ys [lmap register $registers {lindex $register 1}]
set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts [format "spare_nearest: %d registers of %s, middle at %.1f %.1f um, spread %.1f to %.1f by %.1f to %.1f um" \
  [llength $registers] $pattern $middle_x $middle_y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
  [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# Each group by its middle, nearest first
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group [center $inst $dbu]
  }
}
set ranked {}
dict for {group centers} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap center $centers {lindex $center 0}]] / [llength $centers]}]
  set y [expr {[tcl::mathop::+ {*}[lmap center $centers {lindex $center 1}]] / [llength $centers]}]
  lappend ranked [list $group $x $y [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
}
foreach entry [lrange [lsort -real -index 3 $ranked] 0 [expr {$::env(COUNT) - 1}]] {
  lassign $entry group x y distance
  puts [format "spare_nearest: %s at %.1f %.1f um, %.1f um from the middle" $group $x $y $distance]
}
