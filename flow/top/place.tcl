# crinum_slc placement

set_thread_count $::env(NUM_CORES)

foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_LIB)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-TopMetal1

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] .. stage.tcl]

# A tie cell for each pin it holds, before the first placement: the placement's timing repair
# otherwise buffers the shared constant nets across the die
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI

# Columns as regions during global placement. The placer pulls cells on the partitions' pins
# as far east as west, which put half of the solver link in the east column: every cell of
# the top joins the west column but the output merge, which joins the east one. Cells in no
# region are kept out of both, so each global placement first sorts the new ones, those that
# scan stitching adds by the half of the die where they stand.
set core [$block getCoreArea]
set outline {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
  }
}
set gap [expr {round($::env(TOP_GAP) * [$block getDefUnits])}]
set columns {}
foreach {name x0 x1} [list west_column [$core xMin] [expr {[$outline xMin] - $gap}] \
                          east_column [expr {[$outline xMax] + $gap}] [$core xMax]] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  dict set columns $name [odb::dbGroup_create $region $name]
}
set middle [expr {([$outline xMin] + [$outline xMax]) / 2}]
proc sort_into_columns {columns middle} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[$inst isPlaced]} {
      set east [expr {[lindex [$inst getLocation] 0] > $middle}]
    } else {
      set east [string match u_output_merge/* [$inst getName]]
    }
    [dict get $columns [expr {$east ? "east_column" : "west_column"}]] addInst $inst
  }
}
sort_into_columns $columns $middle

# First placement, which the chains follow. The placer's timing repair adds buffers that
# belong to neither column and crowd the channels, where the density is never met, so timing
# drives only the second placement.
global_placement -routability_driven -density $::env(PLACE_DENSITY)

# Chains 16 to 18 on the core clock, 19 on the control clock; the partitions hold 0 to 15
source [file join [file dirname [info script]] .. partition scan.tcl]
scan_stitch clk {16 17 18}
scan_stitch reg_clk {19}
scan_check_stitched

sort_into_columns $columns $middle
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# Later cells go where their nets are
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $::env(RESULTS_DIR)/global_place.odb
write_def $::env(RESULTS_DIR)/global_place.def

# A buffer at every port that switches, as sign-off asks
buffer_ports -inputs -outputs

# Buffer trees, the scan enable's among them, and the Liberty limits
estimate_parasitics -placement
repair_design
puts "place: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins"
stage_keep_port_buffers

# Spare groups once repair has settled the ties and buffers, in the two columns only
set spare_list $::env(RESULTS_DIR)/spares.tsv
file delete $spare_list
if {$::env(SPARES)} {
  source [file join [file dirname [info script]] .. spares.tcl]
  set ::column_west [expr {([$outline xMin] - $gap) / double([$block getDefUnits])}]
  set ::column_east [expr {([$outline xMax] + $gap) / double([$block getDefUnits])}]
  proc spare_in_column {x y} {
    set half [expr {[spare_group_width] / 2 + 1.0}]
    return [expr {$x + $half <= $::column_west || $x - $half >= $::column_east}]
  }
  spare_insert $spare_list spare_in_column
}
global_connect

detailed_placement
check_placement -verbose

# Every cell on both supplies. The grid itself is judged at sign-off, because the place and
# route tool's own grid check reads a block's supply pins at their centres alone and calls
# the partitions cut off.
stage_require_supplies place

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
