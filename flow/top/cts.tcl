# crinum_slc clock tree and timing repair

set_thread_count $::env(NUM_CORES)

# Slow and fast corners, so that hold repair sees both; the partitions by their views
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(PARTITION_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] .. partition clock.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] .. stage.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Trees of clk and reg_clk. A partition pin is a sink with its view's insertion behind it, so
# the top's registers come out that much later than the four pins. Options that only the
# layout tool knows come in CTS_TOOL_ARGS. Liberty's fanout limit of 8 binds the tree too.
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

# The views give the insertion of the partition's latest register, and the routed partition's
# mean insertion comes as PARTITION_CLOCK_INSERTION. Pads, the same cell at each place, go
# before the four pins where the registers lag them too much, or on the branches to the
# registers where too little; each step keeps the one that lands nearest with its loads' slew
# within CLOCK_SLEW_AIM. The lag grows once routed, so the estimate aims CLOCK_ROUTE_ALLOWANCE
# short of the mean.
set target [expr {$::env(PARTITION_CLOCK_INSERTION) - $::env(CLOCK_ROUTE_ALLOWANCE)}]
set tolerance $::env(CLOCK_INSERTION_TOLERANCE)
lassign [top_clock_means clk slow] registers pins
set lag [expr {$registers - $pins}]
puts [format "cts: registers %.3f ns, partition pins %.3f ns, lag %.3f ns for %.3f ns wanted" $registers $pins $lag $target]
set pads {}
for {set step 0} {$step < 8 && abs($lag - $target) > $tolerance} {incr step} {
  set best {}
  foreach side {pins branches} {
    set loads [expr {$side eq "pins" ? [top_partition_pins] : [top_register_branches]}]
    foreach master $::env(CTS_PAD_BUFS) {
      set trial [top_clock_pad $master clock_pad_$step $loads]
      estimate_parasitics -placement
      lassign [top_clock_means clk slow] registers pins
      set slew [clock_worst_slew [concat $loads [lmap inst $trial {$inst findITerm A}]]]
      foreach inst $trial {
        clock_buffer_drop $inst
      }
      set after [expr {$registers - $pins}]
      if {$slew > $::env(CLOCK_SLEW_AIM)} {
        continue
      }
      if {$best eq "" || abs($after - $target) < abs([lindex $best 2] - $target)} {
        set best [list $loads $master $after]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best loads master after
  if {abs($after - $target) >= abs($lag - $target)} {
    break
  }
  lappend pads {*}[top_clock_pad $master clock_pad_$step $loads]
  estimate_parasitics -placement
  lassign [top_clock_means clk slow] registers pins
  set lag [expr {$registers - $pins}]
  puts [format "cts: pads clock_pad_%d %s before %d pins, lag %.3f ns" $step $master [llength $loads] $lag]
}

# Repairs keep the pads
foreach inst $pads {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
}

detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Liberty limits, then setup, then hold with the margin that the partitions' SRAM inputs needed
repair_design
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
top_clock_report clk slow $target
top_clock_report clk fast
top_clock_report reg_clk slow
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -include_internal_latency -digits 3
}
stage_slack
report_design_area
