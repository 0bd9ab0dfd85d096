# slc_partition placement

set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] .. stage.tcl]

# First placement, which the chains follow
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# A tie cell beside each pin it holds, most of them on the SRAMs' test pins
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI

# Scan chains by location
source [file join [file dirname [info script]] scan.tcl]
set chains {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  lappend chains $index
}
scan_stitch clk $chains
scan_check_stitched

global_placement -incremental -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/global_place.odb
write_def $::env(RESULTS_DIR)/global_place.def

# A buffer at every port that switches, as sign-off asks
buffer_ports -inputs -outputs

# Buffer trees, the scan enable's among them, and the Liberty limits
estimate_parasitics -placement
repair_design
puts "place: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins"
stage_keep_port_buffers

# Spare groups once repair has settled the ties and buffers, which it would otherwise split
# and remove
set spare_list $::env(RESULTS_DIR)/spares.tsv
file delete $spare_list
if {$::env(SPARES)} {
  source [file join [file dirname [info script]] .. spares.tcl]
  proc spare_anywhere {x y} {
    return 1
  }
  spare_insert $spare_list spare_anywhere
}
global_connect

detailed_placement
check_placement -verbose

# Every cell on both supplies, and both grids whole
stage_require_supplies place
check_power_grid -net VDD
check_power_grid -net VSS

stage_require_constrained place $reports $spare_list
stage_require_clocked place $reports $spare_list

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def

# Slow corner with on-chip variation
set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(OCV_DERATE)}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
stage_slack
report_design_area
