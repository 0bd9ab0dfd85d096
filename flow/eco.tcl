# Timing repair on the extracted routed layout, then fill, of either level

set_thread_count $::env(NUM_CORES)

# Both corners, the partitions by their views where the level has them
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(PARTITION_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/route.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted wires at both corners. Global-route estimates missed long nets by up to three
# times their capacitance, which cost the partition 0.78 ns and the top 0.87 ns once routed.
set scripts [file dirname [info script]]
source [file join $scripts partition parasitics.tcl]
load_parasitics route {slow fast} $::env(RESULTS_DIR)/eco
source [file join $scripts stage.tcl]
puts "eco: extracted, before repair"
stage_slack

source [file join $scripts partition clock.tcl]

# Each signal net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before [net_pins]
global_route -start_incremental

# Clock nets still near the slew limit get a larger driver, or where the driver is already the
# largest, a repeater half way to each load, which detailed placement then legalizes. The
# estimates of the tree stage read such long nets far too fast (0.087 ns for a net that
# extracted at 0.155 ns). Then the top's registers are brought onto the partitions' own, with
# the tighter slew aim of the tree stage, since the nets are routed again after it.
foreach port $::env(CLOCK_PORTS) {
  clock_slew_repair $port $::env(ECO_CLOCK_SLEW_AIM) $::env(CTS_BUF_LIST) 1
}
if {$::env(CLOCK_BALANCE) ne ""} {
  source [file join $scripts top clock.tcl]
  top_clock_balance clk $::env(CLOCK_BALANCE) $::env(CTS_PAD_BUFS) $::env(CLOCK_SLEW_AIM)
}

# Drivers near their capacitance limit on extracted wires, where a level asks for it, since
# sign-off's own extraction can read a net a few percent heavier than this one
if {$::env(ECO_CAP_MARGIN) ne ""} {
  repair_design -cap_margin $::env(ECO_CAP_MARGIN)
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
set after [net_pins]
set touched 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
global_route -end_incremental
puts "eco: $touched nets to route again"

detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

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
    error "eco: instance [$inst getName] has a bare bus bracket in its name"
  }
}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    error "eco: net [$net getName] has the name of an instance"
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
  error "eco: [llength $above] nets have wires above $::env(MAX_ROUTING_LAYER), [lindex $above 0] first"
}

# Hold buffers against the standard-cell area without fill and without the listed spares, which
# serve no function until an ECO connects them. Repair names its buffers hold<number>, and the
# RTL has registers named hold[0] to hold[7].
set spares {}
if {$::env(SPARES)} {
  foreach name [stage_spare_names $::env(RESULTS_DIR)/spares.tsv] {
    dict set spares $name 1
  }
}
set dbu [$block getDefUnits]
set cell_area 0.0
set spare_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[dict exists $spares [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "eco: %d hold buffers, %.0f um2, %.2f%% of the %.0f um2 of standard cells without fill and spares (%.0f um2 with them)" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area [expr {$cell_area + $spare_area}]]
