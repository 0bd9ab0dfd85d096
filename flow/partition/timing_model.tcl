# slc_partition timing view at one corner, one corner a session

set_thread_count $::env(NUM_CORES)

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
foreach lib [dict get [dict create slow $::env(LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] parasitics.tcl]
load_parasitics $stage $corner $::env(VIEW_DIR)/slc_partition

# The SDC names no driving cell, which the model would otherwise count into every arc
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name slc_partition_$corner $::env(VIEW_DIR)/slc_partition_$corner.lib

# Mean insertion at the registers, to which the top balances its own. The top drives the pin
# with a slew of up to ECO_CLOCK_SLEW_AIM, which makes the insertion 0.09 ns longer at the
# slow corner than from an ideal edge.
if {$::clock_tree_built} {
  set_input_transition $::env(ECO_CLOCK_SLEW_AIM) [get_ports clk]
  source [file join [file dirname [info script]] clock.tcl]
  set file [open $::env(VIEW_DIR)/slc_partition_$corner.insertion w]
  puts $file [format %.4f [clock_mean_arrival clk $corner]]
  close $file
}
