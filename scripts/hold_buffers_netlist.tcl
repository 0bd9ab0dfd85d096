# Share of standard-cell area taken by the hold buffers in a netlist, the hand-off netlist of a level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set limit $::env(HOLD_LIMIT_PCT)
set prefix $::env(HOLD_BUFFER_PREFIX)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Buffers and areas are counted as in the routed database: by the repair's instance names, with
# macros, the partitions and fill cells left out
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp "(^|/)${prefix}\[0-9\]+\$" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr masters [$master getName]
  }
}

set netlist [file tail $::env(NETLIST)]
if {$cell_area == 0.0} {
  puts "FAIL hold_buffers: no standard cells in $netlist"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %s, %d cells named %s<number>, %.0f um2 of %.0f um2 of standard cells" \
  $netlist $hold_cells $prefix $hold_area $cell_area]
dict for {name count} $masters {
  puts "  $name $count"
}
if {$share < $limit} {
  puts [format "PASS hold_buffers: %s, %.2f%% of standard-cell area, limit %.1f%%" $netlist $share $limit]
  exit 0
}
puts [format "FAIL hold_buffers: %s, %.2f%% of standard-cell area, limit %.1f%%" $netlist $share $limit]
exit 1
