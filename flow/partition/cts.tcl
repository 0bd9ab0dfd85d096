# slc_partition clock tree and timing repair

set_thread_count $::env(NUM_CORES)

# Slow and fast corners, so that hold repair sees both
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] .. stage.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set sram_advance $::env(SRAM_CLOCK_LEAD)

# SRAMs off the tree. They get their own taps, earlier than the flops, once the tree stands.
set sram_pins [clock_sram_pins]
foreach iterm $sram_pins {
  $iterm disconnect
}

# Tree. Options that only the layout tool knows, such as its bound on skew, come in
# CTS_TOOL_ARGS. Liberty's fanout limit of 8 binds the tree too.
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) {*}$tool_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set mended [clock_buffer_gated_nets $::env(CTS_LEAF_BUF)]
if {$mended} {
  estimate_parasitics -placement
}
puts "cts: $mended gated clock nets given a buffer"

clock_slew_repair clk $::env(CLOCK_SLEW_AIM) $::env(CTS_BUF_LIST)

set ::clock_tree_built 1
set mean [clock_mean_arrival clk slow]
puts [format "cts: tree mean insertion %.3f ns at the slow corner" $mean]

# SRAM taps. Each SRAM gets a buffer that drives its clock pins, beside the driver of the
# free-running net whose timing brings the pins nearest that advance, so that the tapped net
# itself, and its registers, see only a short stub. Nets behind clock gates are never taps.
# Where the pins lie further than SRAM_TAP_REPEAT from that driver, a second buffer beside
# the pins takes the long wire, whose slew at the pins was 0.32 ns with one buffer. Only taps
# whose pins stay within CLOCK_SLEW_AIM at the slow corner are taken.
set wanted [expr {$mean - $sram_advance}]
set dbu [$block getDefUnits]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu)}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
set slew_aim $::env(CLOCK_SLEW_AIM)
set free_nets [clock_free_nets clk]
set srams {}
foreach iterm $sram_pins {
  dict lappend srams [$iterm getInst] $iterm
}
set taps {}
set index 0
dict for {sram pins} $srams {
  lassign [clock_center [lindex $pins 0]] pin_x pin_y

  # Nets ranked by a rough guess, then the best few timed
  set ranked {}
  foreach net $free_nets {
    if {[llength [clock_loads $net]] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      set start 0.0
      lassign [list $port_x $port_y] x y
    } else {
      set start [clock_arrival [sta::db_to_sta_pin $driver] slow]
      lassign [[$driver getInst] getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
    }
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance > $::env(SRAM_TAP_REACH)} {
      continue
    }
    set repeat [expr {$distance > $::env(SRAM_TAP_REPEAT)}]
    set guess [expr {$start + 0.2 + 0.15 * $repeat + 0.0002 * $distance}]
    lappend ranked [list [expr {abs($guess - $wanted)}] $net $x $y $repeat]
  }
  if {![llength $ranked]} {
    error "cts: no net of the tree within $::env(SRAM_TAP_REACH) um of [$sram getName]"
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 15] {
    lassign $entry guess net x y repeat
    foreach master $::env(CTS_PAD_BUFS) {
      set tap [sram_tap_add $master sram_clock_$index $net $pins $x $y $repeat $pin_x $pin_y]
      detailed_placement
      estimate_parasitics -placement
      set arrival [clock_arrival [sta::db_to_sta_pin [lindex $pins 0]] slow]
      set slew [sram_tap_slew $tap $pins]
      sram_tap_drop $tap
      set score [expr {abs($arrival - $wanted) + ($slew > $slew_aim ? 10.0 + $slew : 0.0)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $x $y $repeat $master $arrival $slew]
      }
    }
  }
  lassign $best score net x y repeat master arrival slew
  lappend taps {*}[sram_tap_add $master sram_clock_$index $net $pins $x $y $repeat $pin_x $pin_y]
  detailed_placement
  puts [format "cts: %s tapped from %s by %s%s, %.3f ns for %.3f wanted, slew %.3f ns" \
    [$sram getName] [$net getName] $master [expr {$repeat ? " and a buffer at the pins" : ""}] \
    $arrival $wanted $slew]
  if {$slew > $slew_aim} {
    puts [format "cts: %s clock slew %.3f ns over the %.3f ns aimed at" [$sram getName] $slew $slew_aim]
  }
  incr index
}
estimate_parasitics -placement

# Repairs keep the hand-made parts of the tree
foreach inst $taps {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
}

detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree from here on
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup first, then hold with a margin that the SRAM inputs need at sign-off
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def

# Tree and timing at both corners
report_cts -out_file $reports/cts_tree.rpt
foreach corner {slow fast} {
  clock_report clk $corner
  report_clock_skew -scenes $corner -digits 3
}
stage_slack
report_design_area
