# Deliberate bad input: a copy of a level with input A of the first group's nand2_0 taken off
# its tie-low net

read_db $::env(DB)
set block [ord::get_db_block]

set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_nand2_0$} [$inst getName] -> number]} {
    lappend numbers $number
  }
}
if {$numbers eq {}} {
  error "untied_input: no spare nand2_0 in $::env(DB)"
}
set inst [$block findInst spare_[lindex [lsort $numbers] 0]_nand2_0]
set iterm [$inst findITerm A]
if {[$iterm getNet] eq "NULL"} {
  error "untied_input: [$inst getName]/A is already unconnected"
}
set net [$iterm getNet]

# Both are dont_touch, which the database honours on a disconnect too
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
write_db $::env(BAD_DB)
puts "untied_input: [$inst getName]/A taken off [$net getName]"
