# Share of standard-cell area taken by the buffers that hold repair added, in a routed database
# (DB) or in a netlist with its LEFs (NETLIST, LEFS, TOP)

if {[info exists ::env(NETLIST)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  set design [file tail $::env(NETLIST)]
  set label "$design, "
} else {
  read_db $::env(DB)
  set design $::env(DB)
  set label ""
}

set limit $::env(HOLD_LIMIT_PCT)
set prefix $::env(HOLD_BUFFER_PREFIX)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Repair names its buffers by a prefix and a number, under the module path of their load.
# Fill and decap cells are spacers and count as neither.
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

if {$cell_area == 0.0} {
  puts "FAIL hold_buffers: no standard cells in $design"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %s%d cells named %s<number>, %.0f um2 of %.0f um2 of standard cells" \
  $label $hold_cells $prefix $hold_area $cell_area]
dict for {name count} $masters {
  puts "  $name $count"
}

# The specification asks for a share under the limit, so reaching it fails
if {$share < $limit} {
  puts [format "PASS hold_buffers: %s%.2f%% of standard-cell area, limit %.1f%%" $label $share $limit]
  exit 0
}
puts [format "FAIL hold_buffers: %s%.2f%% of standard-cell area, limit %.1f%%" $label $share $limit]
exit 1
