# crinum_slc timing of one saved stage at one corner, one corner a session

set_thread_count $::env(NUM_CORES)

set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
foreach lib [dict get [dict create slow $::env(LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set partition_scripts [file join [file dirname [info script]] .. partition]
source [file join $partition_scripts parasitics.tcl]
load_parasitics $stage $corner $::env(RESULTS_DIR)/$stage

source [file join $partition_scripts clock.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] .. stage.tcl]

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/${stage}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -include_internal_latency -digits 3 >> $report

puts "timing: $stage at the $corner corner"
top_clock_report clk $corner [expr {$corner eq "slow" ? $::env(PARTITION_CLOCK_INSERTION) : ""}]
top_clock_report reg_clk $corner
report_clock_skew -include_internal_latency -digits 3
stage_slack
report_check_types -max_slew -max_capacitance -max_fanout
