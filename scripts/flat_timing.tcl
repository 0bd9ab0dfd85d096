# Flat timing of the top with its partitions' netlists and parasitics, at one corner, in every mode

# Before extraction a level's parasitics can be estimated from its placement instead. With
# ESTIMATE_DB set, the script only writes that estimate, to ESTIMATE_SPEF.
if {[info exists ::env(ESTIMATE_DB)]} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(ESTIMATE_DB)
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  exit 0
}

foreach lib $::env(CORNER_LIBS) {
  if {![file exists $lib]} {
    puts "FAIL flat_timing: no timing view $lib at corner $::env(CORNER)"
    exit 1
  }
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}

puts "flat_timing: parasitics $::env(TOP_SPEF) at the top, $::env(PARTITION_SPEF) in each partition"

set check $::env(CHECK)
set side [expr {$check eq "setup" ? "max" : "min"}]
set reports $::env(REPORT_DIR)
file mkdir $reports
set failed 0

# Linking again clears the previous mode's constraints, so each mode starts clean
foreach {mode sdc} $::env(MODE_SDCS) {
  link_design $::env(TOP)
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(PARTITION_INSTANCES) {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
  # With a built tree the port budgets follow the mean clock arrival, as in sign-off
  set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
  read_sdc $sdc
  if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  report_parasitic_annotation -report_unannotated > $reports/$::env(CORNER)_${mode}_annotation.rpt

  set report $reports/$::env(CORNER)_${mode}_$check.rpt
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]

  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    incr failed
  }
  puts [format "%s flat_timing: %s %s %s, worst slack %.4f ns, total %.3f ns, %d endpoints failing (%s)" \
    $verdict $check $::env(CORNER) $mode $worst $total $violations $report]
}

exit [expr {$failed ? 1 : 0}]
