# crinum_slc timing view at one corner, one corner a session

set_thread_count $::env(NUM_CORES)

set corner $::env(VIEW_CORNER)
foreach lib [dict get [dict create slow $::env(LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] .. partition parasitics.tcl]
load_parasitics final $corner $::env(VIEW_DIR)/crinum_slc

# The SDC names no driving cell, which the model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name crinum_slc_$corner $::env(VIEW_DIR)/crinum_slc_$corner.lib
