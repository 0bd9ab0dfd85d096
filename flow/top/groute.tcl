# crinum_slc global route

set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(PARTITION_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] .. partition clock.tcl]
source [file join [file dirname [info script]] clock.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] .. stage.tcl]

# Diodes at the partitions' edges. The abstract's antenna figures cover only part of what lies
# behind each pin, so a net across a partition's edge can break the rule in the GDS while the
# router's check passes. A diode goes beside each partition input and beside each gate that a
# partition output drives, and the placer finds it a site. The clock pads' nets are held
# against repairs, and are freed just for the diode.
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
proc add_diode {master name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set inputs 0
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set partition [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      # West of the pin, in the column's last site
      add_diode $diode partition_diode_${partition}_$inputs $net [expr {[$box xMin] - [$diode getWidth]}] [$box yMin]
      incr inputs
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set load_box [$load getBBox]
      add_diode $diode partition_diode_${partition}_load_$gates $net [$load_box xMin] [$load_box yMin]
      incr gates
    }
  }
}
global_connect
detailed_placement
check_placement
puts "groute: $inputs diodes at partition inputs, $gates at gates driven by partitions"

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
lassign [top_clock_means clk slow] registers pins
puts [format "groute: registers %.3f ns, partition pins %.3f ns, lag %.3f ns" $registers $pins [expr {$registers - $pins}]]
puts "groute: timing on global routes, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

groute_repair $reports

write_db $::env(RESULTS_DIR)/groute.odb
write_def $::env(RESULTS_DIR)/groute.def
