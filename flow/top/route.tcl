# crinum_slc detailed route

set_thread_count $::env(NUM_CORES)

foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_LIB)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/groute.odb
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# TopMetal2 stays free for the chip
proc route_in_detail {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}
route_in_detail $reports/route_drc.rpt

# The partition pins against the routed tree. The placement estimate that the pads were
# chosen by misses the routed lag of the registers behind the pins by 0.05 to 0.2 ns, and
# the pins' own match by up to 0.07 ns, so the driver of each pin is sized once more on
# extracted wires, among the sizes that keep the pin's slew within CLOCK_SLEW_AIM. Its nets,
# and those of any cell that the legalizer moves, are routed again.
set scripts [file dirname [info script]]
source [file join $scripts .. partition clock.tcl]
source [file join $scripts .. partition parasitics.tcl]
source [file join $scripts clock.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc routed_lag {} {
  load_parasitics final slow $::env(RESULTS_DIR)/route
  lassign [top_clock_means clk slow] registers pins
  puts [format "route: registers lag the partition pins by %.3f ns, %.3f ns wanted" \
    [expr {$registers - $pins}] $::env(PARTITION_CLOCK_INSERTION)]
  return $registers
}
set wanted [expr {[routed_lag] - $::env(PARTITION_CLOCK_INSERTION)}]
set resized {}
foreach iterm [top_partition_pins] {
  set pin [sta::db_to_sta_pin $iterm]
  set driver [[clock_driver [$iterm getNet]] getInst]
  set original [$driver getMaster]
  set best [list $original [clock_arrival $pin slow]]
  if {abs([lindex $best 1] - $wanted) <= $::env(CLOCK_INSERTION_TOLERANCE)} {
    continue
  }
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  foreach name $::env(CTS_PAD_BUFS) {
    set master [[ord::get_db] findMaster $name]
    $driver swapMaster $master
    set arrival [clock_arrival $pin slow]
    if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_AIM)} {
      continue
    }
    if {abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best [list $master $arrival]
    }
  }
  $driver swapMaster [lindex $best 0]
  $driver setDoNotTouch $kept
  if {[lindex $best 0] ne $original} {
    lappend resized $driver
    puts [format "route: %s %s to %s, %.3f ns for %.3f wanted" [clock_pin_name $iterm] \
      [$original getName] [[lindex $best 0] getName] [lindex $best 1] $wanted]
  }
}
if {[llength $resized]} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places $inst [$inst getLocation]
  }
  detailed_placement
  set nets {}
  foreach inst [$block getInsts] {
    if {$inst ni $resized && [$inst getLocation] eq [dict get $places $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "route: [llength $nets] nets to route again"
}

# Extraction drops the router's patches, so the router runs once more before the layout is
# written; the final timing step reports the lag on the result
route_in_detail $reports/route_drc.rpt

write_db $::env(RESULTS_DIR)/route.odb
