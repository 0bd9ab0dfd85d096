# Share of standard-cell area taken by the buffers that hold repair added, in a routed database
# (DB) or in a netlist with its LEFs (NETLIST, LEFS, TOP), against the area without fill and
# without the spares of the level's list (SPARE_LIST), where it has one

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

# Spares serve no function until an ECO connects them, so their area is no part of the base.
# Only listed instances are taken out.
set spares {}
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  if {[catch {open $::env(SPARE_LIST)} channel]} {
    puts "FAIL hold_buffers: $channel"
    exit 1
  }
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength [split $line \t]] != 5} {
      puts "FAIL hold_buffers: unparsed line of $::env(SPARE_LIST): $line"
      exit 1
    }
    dict set spares [lindex [split $line \t] 0] 0
  }
  close $channel
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Repair names its buffers by a prefix and a number, under the module path of their load.
# Fill and decap cells are spacers and count as neither.
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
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
  if {[dict exists $spares [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
    dict set spares [$inst getName] 1
  }
  if {[regexp "(^|/)${prefix}\[0-9\]+\$" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr masters [$master getName]
  }
}

set missing [dict keys [dict filter $spares value 0]]
if {[llength $missing]} {
  puts "FAIL hold_buffers: [llength $missing] listed spares not in $design, [lindex $missing 0] first"
  exit 1
}
set base_area [expr {$cell_area - $spare_area}]
if {$base_area <= 0.0} {
  puts "FAIL hold_buffers: no standard cells in $design"
  exit 1
}

puts [format "hold_buffers: %s%d cells named %s<number>, %.0f um2" $label $hold_cells $prefix $hold_area]
dict for {name count} $masters {
  puts "  $name $count"
}
if {$spare_cells} {
  puts [format "hold_buffers: %sstandard cells %.0f um2 without fill, of which %.0f um2 in %d listed spares" \
    $label $cell_area $spare_area $spare_cells]
  set base "standard cells without fill and spares"
  set with [format " (%.2f%% of the %.0f um2 with spares)" [expr {100.0 * $hold_area / $cell_area}] $cell_area]
} else {
  set base "standard cells without fill"
  set with ""
}

# The specification asks for a share under the limit, so reaching it fails
set share [expr {100.0 * $hold_area / $base_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "%s hold_buffers: %s%.2f%% of the %.0f um2 of %s%s, limit %.1f%%" \
  $verdict $label $share $base_area $base $with $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
