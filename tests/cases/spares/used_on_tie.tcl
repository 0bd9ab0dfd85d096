# Deliberate bad input: a copy of a changed level with input B of the last used or2 of its used
# map put back on its group's tie-low net

read_db $::env(DB)
set block [ord::get_db_block]

set names {}
set channel [open $::env(SPARE_USED)]
foreach line [split [read $channel] \n] {
  lassign [split $line \t] name cell
  if {[string match spare_* $name] && $cell eq "sg13g2_or2_1"} {
    lappend names $name
  }
}
close $channel
if {$names eq {}} {
  error "used_on_tie: no used or2 in $::env(SPARE_USED)"
}
set name [lindex $names end]
regexp {^(spare_[0-9]+)_} $name -> group
set inst [$block findInst $name]
set tie [$block findNet ${group}_low]
if {$inst eq "NULL" || $tie eq "NULL"} {
  error "used_on_tie: no $name or ${group}_low in $::env(DB)"
}
set iterm [$inst findITerm B]
set net [$iterm getNet]
if {$net eq "NULL" || [$net getName] eq [$tie getName]} {
  error "used_on_tie: $name/B is not on a net of the change"
}

# The spare and the tie net are dont_touch, which the database honours on a connect too
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$iterm disconnect
$iterm connect $tie
$inst setDoNotTouch 1
$tie setDoNotTouch 1
write_db $::env(BAD_DB)
puts "used_on_tie: $name/B taken off [$net getName] and put on [$tie getName]"
