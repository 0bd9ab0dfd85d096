# slc_partition timing view at the slow corner, from the placed partition

set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(OCV_DERATE)}]
estimate_parasitics -placement

write_timing_model -library_name slc_partition_slow $::env(RESULTS_DIR)/slc_partition_slow.lib
