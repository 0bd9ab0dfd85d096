# slc_partition detailed route and fill

set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/groute.odb
set reports $::env(REPORTS_DIR)

detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Fill, then every new cell on the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A net named as an instance, or an instance name with a bare bus bracket, loses its
# parasitics when OpenSTA reads the SPEF
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set instances [$inst getName] 1
  if {[regexp {(^|[^\\])\[} [$inst getName]]} {
    error "route: instance [$inst getName] has a bare bus bracket in its name"
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $instances [$net getName]]} {
    error "route: net [$net getName] has the name of an instance"
  }
}

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

check_antennas -report_file $reports/route_antenna.rpt

# Hold buffers against the standard-cell area, fill left out
set dbu [[ord::get_db_block] getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "route: %d hold buffers, %.0f um2, %.1f%% of %.0f um2 of standard cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
