# slc_partition floorplan

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Scan flops in place of plain ones, before the grid and before sizing
source [file join [file dirname [info script]] scan.tcl]
puts "floorplan: [scan_swap_flops scan_en] flops swapped for scan flops"

# SRAMs by master and instance path
set weight {}
set covariance {}
set coefficient {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist {
      if {[string match *beamformer* [$inst getName]]} {
        lappend weight $inst
      } else {
        lappend covariance [list [$inst getName] $inst]
      }
    }
    RM_IHPSG13_2P_512x32_c2_bm_bist {
      lappend coefficient $inst
    }
  }
}
if {[llength $weight] != 1 || [llength $covariance] != 2 || [llength $coefficient] != 1} {
  error "floorplan: expected 1 weight, 2 covariance and 1 coefficient SRAM,\
    found [llength $weight], [llength $covariance] and [llength $coefficient]"
}

# Bank A is the first covariance SRAM by name (bank 0 or _a)
set covariance [lsort -index 0 $covariance]
set covariance_a [lindex $covariance 0 1]
set covariance_b [lindex $covariance 1 1]

# Each SRAM's edge, end of that edge and orientation; all pins face the middle
set plan [list \
  $weight north west R0 \
  $covariance_a north middle R0 \
  $covariance_b south middle MX \
  $coefficient south east MX]

set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# A margin of two tracks keeps rails, cells and the SRAMs' straps off the die's edge, where
# the grid would make pins of them
set margin_x [expr {2 * $site_width}]
set margin_y 0.84

# Width: standard cells fill CORE_UTILIZATION percent of the core outside the SRAMs and
# their halos. Every SRAM touches the north or south edge, so its halo has one horizontal
# side, and one vertical side at a corner or two in the middle.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_area [expr {$sram_area + [area_um2 [$inst getMaster]]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
  }
}
set halo_area 0.0
foreach {inst edge end orient} $plan {
  lassign [size_um $inst] sram_width sram_height
  set sides [expr {$end eq "middle" ? 2 : 1}]
  set halo_area [expr {$halo_area + ($sram_width + $sides * $halo_x) * ($sram_height + $halo_y) \
    - $sram_width * $sram_height}]
}

# Placement puts a tie cell beside every tied pin and buffer trees on nets over the
# Liberty fanout limit of 8; the core makes room for those too, clock nets aside.
set repair_area 0.0
set clock [[$block findBTerm clk] getNet]
foreach net [$block getNets] {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[string match *_tie* $driver]} {
    set repair_area [expr {$repair_area + ($loads - 1) * [area_um2 [$db findMaster sg13g2_tielo]]}]
  } elseif {$loads > 8 && $net ne $clock && ![string match *gcp_* $driver]} {
    set repair_area [expr {$repair_area + ceil(($loads - 1) / 7.0) * [area_um2 [$db findMaster sg13g2_buf_2]]}]
  }
}

set core_needed [expr {($cell_area + $repair_area) * 100.0 / $::env(CORE_UTILIZATION) + $sram_area + $halo_area}]

# Height: the covariance SRAMs on opposite edges with the covariance band between them. The
# band is at least COVARIANCE_BAND and takes the rows that bring the top, four of these
# stacked between its columns, nearest TOP_ASPECT.
source [file join [file dirname [info script]] .. top outline.tcl]
lassign [size_um $covariance_a] covariance_width covariance_height

proc needed_width {rows} {
  global core_needed row_height site_width
  return [expr {ceil($core_needed / ($rows * $row_height) / $site_width) * $site_width}]
}

proc top_aspect {width rows} {
  global margin_x margin_y row_height site_width
  set top [top_outline [expr {$width + 2 * $margin_x}] [expr {$rows * $row_height + 2 * $margin_y}] \
    $site_width $row_height]
  return [expr {[dict get $top die_width] / [dict get $top die_height]}]
}

# A product that has been handed off keeps its released core, and with it both levels' outlines
# and pins, however its cell area moves
if {$::env(PARTITION_CORE) ne ""} {
  lassign $::env(PARTITION_CORE) width rows
  puts [format "floorplan: released core kept, %+.2f um in width against %.0f%%" \
    [expr {$width - [needed_width $rows]}] $::env(CORE_UTILIZATION)]
} else {
  set least_rows [expr {round((2 * $covariance_height + $::env(COVARIANCE_BAND)) / $row_height)}]
  set best {}
  for {set rows $least_rows} {$rows < $least_rows + 100} {incr rows} {
    set aspect [top_aspect [needed_width $rows] $rows]
    if {$best eq "" || abs($aspect - $::env(TOP_ASPECT)) < abs([lindex $best 1] - $::env(TOP_ASPECT))} {
      set best [list $rows $aspect]
    }
  }
  set rows [lindex $best 0]
  set width [needed_width $rows]
}
set height [expr {$rows * $row_height}]
set aspect [top_aspect $width $rows]
puts [format "floorplan: covariance band %.2f um, top %.3f:1 for %.2f:1 wanted" \
  [expr {$height - 2 * $covariance_height}] $aspect $::env(TOP_ASPECT)]
set free [expr {$width * $height - $sram_area - $halo_area}]
puts [format "floorplan: cells %.0f um2 and %.0f um2 of ties and buffers to come, SRAMs %.0f um2, halos %.0f um2" \
  $cell_area $repair_area $sram_area $halo_area]
puts [format "floorplan: core %.2f x %.2f um in %d rows, die %.2f x %.2f um, %.1f%% of %.0f um2 outside SRAMs and halos" \
  $width $height $rows [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}] \
  [expr {100.0 * ($cell_area + $repair_area) / $free}] $free]

# The middle SRAMs keep a channel at least two halos wide to their neighbours
lassign [size_um $weight] weight_width weight_height
lassign [size_um $coefficient] coefficient_width coefficient_height
set middle_x [expr {floor(($width - $covariance_width) / 2 / $site_width) * $site_width}]
if {$middle_x < $weight_width + 4 * $halo_x
    || $width - $coefficient_width < $middle_x + $covariance_width + 4 * $halo_x} {
  error "floorplan: $width um leaves no channel between the SRAMs"
}

# Die and rows. initialize_floorplan would snap the core to whole rows from the die's
# corner, so the rows are laid here, alternately flipped.
$block setDieArea [odb::new_Rect 0 0 [expr {round(($width + 2 * $margin_x) * $dbu)}] \
  [expr {round(($height + 2 * $margin_y) * $dbu)}]]
$block setCoreArea [odb::new_Rect [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round(($margin_x + $width) * $dbu)}] [expr {round(($margin_y + $height) * $dbu)}]]
set sites [expr {round($width / $site_width)}]
for {set row 0} {$row < $rows} {incr row} {
  set x [expr {round($margin_x * $dbu)}]
  set y [expr {round(($margin_y + $row * $row_height) * $dbu)}]
  odb::dbRow_create $block "ROW_$row" $site $x $y [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL \
    $sites [$site getWidth]
}

# Tracks on the cells' 0.48 x 0.42 um pin grid; the kit's own pitches miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# TopMetal1 carries only the supply straps here, on a pitch that divides theirs
make_tracks TopMetal1 -x_offset 1.92 -x_pitch 3.84 -y_offset 1.92 -y_pitch 3.84

# SRAMs flush with the core's edges, with their halos
foreach {inst edge end orient} $plan {
  lassign [size_um $inst] sram_width sram_height
  set x [dict get [dict create west 0 middle $middle_x east [expr {$width - $sram_width}]] $end]
  set y [expr {$edge eq "north" ? $height - $sram_height : 0}]
  place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
    -orientation $orient -exact
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# Keep-outs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pins by interface. All but the beams enter on the west edge below the weight SRAM, in
# stretches from north to south sized by their pin counts; the beams leave on the east
# edge above the coefficient SRAM.
set west_interfaces {
  {smp_*}
  {clk rst_n}
  {cfg_* sts_*}
  {mem_*}
  {slv_*}
  {scan_* test_mode}
}
set west_top [expr {$margin_y + $height - $weight_height - $halo_y}]
set west_bottom [expr {$margin_y + $halo_y}]
set west_groups {}
set west_pins 0
foreach patterns $west_interfaces {
  set ports [get_ports $patterns]
  lappend west_groups $ports
  incr west_pins [llength $ports]
}
set step [expr {($west_top - $west_bottom) / $west_pins}]
set upper $west_top
foreach ports $west_groups {
  set lower [expr {$upper - $step * [llength $ports]}]
  set_io_pin_constraint -pin_names $ports -region [format "left:%.2f-%.2f" $lower $upper]
  set upper $lower
}
set beams [get_ports beam_*]
set_io_pin_constraint -pin_names $beams -region [format "right:%.2f-%.2f" \
  [expr {$margin_y + $coefficient_height + $halo_y}] [expr {$margin_y + $height - $halo_y}]]

if {[llength [all_inputs]] + [llength [all_outputs]] != $west_pins + [llength $beams]} {
  error "floorplan: some ports belong to no interface"
}

# Given an order (the full-rate product takes 1.x's), each edge's pins are spread evenly in that
# order, north to south, on the layers it names; the interfaces' stretches follow from their
# pin counts as above. An order that gives each pin's offset from the die's middle (1.x's own)
# puts it there. Otherwise the pin placer orders them within each stretch.
if {$::env(PIN_ORDER) eq ""} {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 5
} else {
  set order [dict create west {} east {}]
  set file [open $::env(PIN_ORDER)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lassign $line edge name layer offset
      dict lappend order $edge [list $name $layer $offset]
    }
  }
  close $file
  foreach {edge ports} [list west [concat {*}$west_groups] east $beams] {
    set listed [lsort [lmap pin [dict get $order $edge] {lindex $pin 0}]]
    if {$listed ne [lsort [lmap port $ports {get_property $port name}]]} {
      error "floorplan: $::env(PIN_ORDER) does not list the $edge pins"
    }
  }
  set spans [dict create west [list $west_bottom $west_top 0] \
    east [list [expr {$margin_y + $coefficient_height + $halo_y}] [expr {$margin_y + $height - $halo_y}] \
      [expr {$width + 2 * $margin_x}]]]
  set track 0.42
  foreach edge {west east} {
    lassign [dict get $spans $edge] lower upper x
    set pins [dict get $order $edge]
    set step [expr {($upper - $lower) / [llength $pins]}]
    set index 0
    foreach pin $pins {
      lassign $pin name layer offset
      if {$offset eq ""} {
        set y [expr {round(($upper - ($index + 0.5) * $step) / $track) * $track}]
      } else {
        set y [expr {($height + 2 * $margin_y) / 2 + $offset}]
      }
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.72 0.2} -force_to_die_boundary
      incr index
    }
  }
}

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
