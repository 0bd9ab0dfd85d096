# crinum_slc detailed route and fill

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
# extracted wires. Its nets, and those of any cell that the legalizer moves, are routed again.
set scripts [file dirname [info script]]
source [file join $scripts .. partition clock.tcl]
source [file join $scripts .. partition parasitics.tcl]
source [file join $scripts clock.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc routed_lag {} {
  load_parasitics final slow $::env(RESULTS_DIR)/route_slow.spef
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

# Extraction drops the router's patches, so the router runs once more before anything is
# written; the final timing step reports the lag on the result
route_in_detail $reports/route_drc.rpt

# Fill, then every new cell on the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A net named as an instance, or an instance name with a bare bus bracket, loses its
# parasitics when OpenSTA reads the SPEF
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
  if {[regexp {(^|[^\\])\[} [$inst getName]]} {
    error "route: instance [$inst getName] has a bare bus bracket in its name"
  }
}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    error "route: net [$net getName] has the name of an instance"
  }
}

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

check_antennas -report_file $reports/route_antenna.rpt

# No signal wire above the top layer
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend above [$net getName]
      break
    }
  }
}
if {[llength $above]} {
  error "route: [llength $above] nets have wires above $::env(MAX_ROUTING_LAYER), [lindex $above 0] first"
}

# Hold buffers against the standard-cell area, fill left out
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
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
