# crinum_slc detailed route

set_thread_count $::env(NUM_CORES)

foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_LIB)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/groute.odb
set reports $::env(REPORTS_DIR)

# TopMetal2 stays free for the chip
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

write_db $::env(RESULTS_DIR)/route.odb
