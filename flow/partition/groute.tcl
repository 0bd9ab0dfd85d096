# slc_partition global route

set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] .. stage.tcl]

# Diodes at the inputs. The partition's abstract carries no antenna figures, so the top's
# wires into these pins are protected here.
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], [$box yMin]))}]
  set inst [odb::dbInst_create $block $diode "port_diode_[string map {[ _ ] {}} [$bterm getName]]"]
  [$inst findITerm A] connect [$bterm getNet]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
check_placement
puts "groute: $diodes diodes at input ports"

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "groute: timing on global routes, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

groute_repair $reports

write_db $::env(RESULTS_DIR)/groute.odb
write_def $::env(RESULTS_DIR)/groute.def
