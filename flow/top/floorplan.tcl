# crinum_slc floorplan

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_LIB)] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan flops in place of plain ones, before the grid
source [file join [file dirname [info script]] .. partition scan.tcl]
puts "floorplan: [scan_swap_flops scan_en] flops swapped for scan flops"

# Partitions by master, u_partition0 in the south
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_partition"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 partitions, found [llength $partitions]"
}
set partitions [lsort -index 0 -dictionary $partitions]
set master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Columns, channels and margins as the partition's floorplan sized the partition for them
source [file join [file dirname [info script]] outline.tcl]
set outline [top_outline $partition_width $partition_height $site_width $row_height]
dict with outline {}
set west_column $::env(TOP_WEST_COLUMN)
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um at x %.2f, channels %.2f um" \
  $die_width $die_height $partition_width $partition_height [expr {$margin_x + $partition_x}] \
  [expr {$partition_pitch - $partition_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# TopMetal1 tracks in step with those inside the partitions, whose straps they meet
set phase [expr {fmod($margin_x + $partition_x + 1.92, 3.84)}]
make_tracks TopMetal1 -x_offset $phase -x_pitch 3.84 -y_offset 1.92 -y_pitch 3.84

# Partitions, all R0. Rows stop a gap short of their west and east edges, and a row short
# of their north and south edges: the grid finds no room for vias on rails any nearer.
set index 0
foreach entry $partitions {
  set inst [lindex $entry 1]
  set y [expr {$margin_y + $index * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $partition_x}] $y] \
    -orientation R0 -exact
  odb::dbBox_create $inst [expr {round($gap * $dbu)}] [$site getHeight] [expr {round($gap * $dbu)}] [$site getHeight]
  incr index
}
cut_rows -halo_width_x $gap -halo_width_y $row_height

# The channels carry the east-west wires between the columns. The placer otherwise spreads
# the west column's logic along them and global routing overflows there. Soft blockages keep
# it out and still leave the rows to repeaters.
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set below [[lindex $partitions [expr {$index - 1}] 1] getBBox]
  set above [[lindex $partitions $index 1] getBBox]
  set blockage [odb::dbBlockage_create $block [$below xMin] [$below yMax] [$above xMax] [$above yMin]]
  $blockage setSoft
}

# Pins: clock, reset and samples west at mid height, beams east at mid height, the
# register port at the west end of the south edge with scan and test beside it
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n in_*}] \
  -region [format "left:%.2f-%.2f" [expr {$middle - 30}] [expr {$middle + 30}]]
set_io_pin_constraint -pin_names [get_ports out_*] \
  -region [format "right:%.2f-%.2f" [expr {$middle - 20}] [expr {$middle + 20}]]
set register [get_ports reg_*]
set test [get_ports {scan_* test_mode}]
set_io_pin_constraint -pin_names $register \
  -region [format "bottom:%.2f-%.2f" [expr {$margin_x + 5}] [expr {$margin_x + 175}]]
set_io_pin_constraint -pin_names $test \
  -region [format "bottom:%.2f-%.2f" [expr {$margin_x + 180}] [expr {$margin_x + $west_column - 5}]]

set placed [expr {[llength [get_ports {clk rst_n in_* out_*}]] + [llength $register] + [llength $test]}]
if {[llength [all_inputs]] + [llength [all_outputs]] != $placed} {
  error "floorplan: some ports belong to no interface"
}

# With an order file every pin goes where 1.x has it: the same edge, layer and order, at the same
# distance from the die's middle on the west and east edges and from its west edge on the south
# edge. Otherwise the pin placer orders them within each stretch.
if {$::env(TOP_PIN_ORDER) eq ""} {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 10
} else {
  set listed {}
  set file [open $::env(TOP_PIN_ORDER)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line edge name layer offset
    switch $edge {
      west {
        set location [list 0 [expr {$middle + $offset}]]
        set size {0.72 0.2}
      }
      east {
        set location [list $die_width [expr {$middle + $offset}]]
        set size {0.72 0.2}
      }
      south {
        set location [list $offset 0]
        set size {0.2 0.72}
      }
      default {
        error "floorplan: $::env(TOP_PIN_ORDER) puts $name on the $edge edge"
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend listed $name
  }
  close $file
  set ports [lmap port [concat [all_inputs] [all_outputs]] {get_property $port name}]
  if {[lsort $listed] ne [lsort $ports]} {
    error "floorplan: $::env(TOP_PIN_ORDER) does not list every port once"
  }
}

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
