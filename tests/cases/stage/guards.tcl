# The placement stage's guards on the placed partition, then on spoiled copies of it: the clock
# removed, which leaves every register's input unconstrained and its clock pin unclocked, and
# one cell's supply pin taken off its net. Where the partition has spares, the clock guard must
# also stop when one spare flop is missing from the list. Each spoiled copy must stop its guard;
# the clean one must pass.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] .. .. .. flow stage.tcl]

set reports $::env(GUARD_DIR)
set spare_list $::env(SPARE_LIST)
set missed 0

stage_require_supplies place
stage_require_constrained place $reports $spare_list
stage_require_clocked place $reports $spare_list
puts "guards: the placed partition passes all three"

# A list short of its last spare flop
if {[file exists $spare_list]} {
  set channel [open $spare_list]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set last [lindex [lsearch -all -regexp $lines {^spare_[0-9]+_flop_}] end]
  set short $reports/short_spares.tsv
  set channel [open $short w]
  puts $channel [join [lreplace $lines $last $last] \n]
  close $channel
  if {[catch {stage_require_clocked place $reports $short} message] && [string match "*unclocked register pins*" $message]} {
    puts "guards: caught with [lindex [split [lindex $lines $last] \t] 0] left out of the list: $message"
  } else {
    puts "guards: MISSED, the clock guard passed a spare flop that the list lacks ($message)"
    incr missed
  }
} else {
  puts "guards: no spare list, as in a product without spares"
}

# No clock
delete_clock [all_clocks]
if {[catch {stage_require_constrained place $reports $spare_list} message] && [string match "*unconstrained endpoints*" $message]} {
  puts "guards: caught without a clock: $message"
} else {
  puts "guards: MISSED, the endpoint guard did not stop a design without a clock ($message)"
  incr missed
}
if {[catch {stage_require_clocked place $reports $spare_list} message] && [string match "*unclocked register pins*" $message]} {
  puts "guards: caught without a clock: $message"
} else {
  puts "guards: MISSED, the clock guard did not stop a design without a clock ($message)"
  incr missed
}

# One supply pin off its net
set cut ""
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set cut $iterm
      break
    }
  }
  if {$cut ne ""} {
    break
  }
}
set expected "[[$cut getInst] getName] has [[$cut getMTerm] getName] unconnected"
$cut disconnect
if {[catch {stage_require_supplies place} message] && [string match "*$expected" $message]} {
  puts "guards: caught with a supply pin cut: $message"
} else {
  puts "guards: MISSED, the supply guard did not stop a cell without power ($message)"
  incr missed
}

if {$missed} {
  error "guards: $missed spoiled copies passed"
}
puts "guards: every spoiled copy stopped"
