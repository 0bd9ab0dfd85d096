# The placement stage's guards on the placed partition, then on two spoiled copies of it: the
# clock removed, which leaves every register's input unconstrained, and one cell's supply pin
# taken off its net. Each spoiled copy must stop the guard; the clean one must pass.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] .. .. .. flow stage.tcl]

set reports $::env(GUARD_DIR)
set missed 0

stage_require_supplies place
stage_require_constrained place $reports
puts "guards: the placed partition passes both"

# No clock
delete_clock [all_clocks]
if {[catch {stage_require_constrained place $reports} message] && [string match "*unconstrained endpoints*" $message]} {
  puts "guards: caught without a clock: $message"
} else {
  puts "guards: MISSED, the endpoint guard did not stop a design without a clock ($message)"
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
puts "guards: both spoiled copies stopped"
