# crinum_slc power grid

set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Supplies of the cells and the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The partitions' TopMetal1 supply pins: centres, width and pitch, from the first partition
proc strap_centres {inst pin} {
  set centres {}
  set width 0
  lassign [$inst getLocation] x y
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend centres [expr {($x + ([$box xMin] + [$box xMax]) / 2) / $::dbu}]
        set width [expr {([$box xMax] - [$box xMin]) / $::dbu}]
      }
    }
  }
  return [list [lsort -real $centres] $width]
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_partition"} {
    lappend partitions $inst
  }
}
lassign [strap_centres [lindex $partitions 0] VDD] power width
lassign [strap_centres [lindex $partitions 0] VSS] ground
set pitch [expr {[lindex $power 1] - [lindex $power 0]}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
set power_offset [expr {fmod([lindex $power 0] - $core_x, $pitch)}]
set ground_offset [expr {fmod([lindex $ground 0] - $core_x, $pitch)}]
if {$ground_offset < $power_offset} {
  set first GROUND
  set offset $ground_offset
  set spacing [expr {$power_offset - $ground_offset - $width}]
} else {
  set first POWER
  set offset $power_offset
  set spacing [expr {$ground_offset - $power_offset - $width}]
}
puts [format "pdn: TopMetal1 straps %.2f um wide at %.2f um pitch, %s first at %.2f um from the core's edge" \
  $width $pitch $first $offset]

# Metal5 straps repeat with the partitions, a VDD and a VSS strap in the middle of each
# channel, so that none lies across a partition's edge. The pitch keeps to a 10 nm grid, which
# moves the straps in the last channel by less than 0.3 um.
set bottom [expr {[[[lindex $partitions 0] getBBox] yMin] / $dbu}]
set partition_pitch [expr {[[[lindex $partitions 1] getBBox] yMin] / $dbu - $bottom}]
set partition_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / $dbu}]
set channel_middle [expr {$partition_height + ($partition_pitch - $partition_height) / 2}]
set metal5_pitch [expr {round($partition_pitch / round($partition_pitch / 30.0) / 0.01) * 0.01}]
set metal5_offset [expr {round(fmod($bottom - [[$block getCoreArea] yMin] / $dbu + $channel_middle - $metal5_pitch / 4, $metal5_pitch) / 0.01) * 0.01}]

# Rails; Metal4 and Metal5 straps in the columns and channels, stopped by the partitions;
# TopMetal1 straps over the whole height on the partitions' pins. The top's own pins are
# TopMetal1; TopMetal2 is the chip's. Metal4 is there because Metal5 runs along the rails
# and can only meet them through a vertical layer.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 38.4 -offset 9.6
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch $metal5_pitch -offset $metal5_offset \
  -spacing [expr {$metal5_pitch / 2 - 2.0}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset \
  -spacing $spacing -starts_with $first -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

pdngen

# pdngen stops core straps at blocks. Each strap is carried across the partitions here, on
# the partition's own pin, from its end below (or the die's edge) to its start above, so it
# runs the full height.
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach pin {VDD VSS} {
  set swire [lindex [[$block findNet $pin] getSWires] 0]
  set straps {}
  foreach swire_any [[$block findNet $pin] getSWires] {
    foreach box [$swire_any getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach inst $partitions {
    lassign [$inst getLocation] x y
    set bottom [[$inst getBBox] yMin]
    set top [[$inst getBBox] yMax]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [expr {$x + [$box xMin]}]
        set x1 [expr {$x + [$box xMax]}]
        set below [list [[$block getDieArea] yMin]]
        set above [list [[$block getDieArea] yMax]]
        foreach strap $straps {
          lassign $strap sx0 sx1 sy0 sy1
          if {$sx0 != $x0 || $sx1 != $x1} {
            continue
          }
          if {$sy1 <= $bottom} {
            lappend below $sy1
          } elseif {$sy0 >= $top} {
            lappend above $sy0
          }
        }
        if {[llength $below] + [llength $above] < 3} {
          error "pdn: [$inst getName] $pin pin at x [expr {$x0 / $dbu}] meets no strap of the top"
        }
        odb::dbSBox_create $swire $layer $x0 [tcl::mathfunc::max {*}$below] $x1 [tcl::mathfunc::min {*}$above] STRIPE
      }
    }
  }
}

# Each full-height strap is one supply pin, over the partitions too, so that the abstract shows
# the chip every place where TopMetal2 may land on it. pdngen made pins only of the pieces
# between the partitions.
foreach pin {VDD VSS} {
  set bterm [$block findBTerm $pin]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set spans {}
  foreach swire [[$block findNet $pin] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set key "[$box xMin] [$box xMax]"
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] y0 y1
        dict set spans $key [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set spans $key [list [$box yMin] [$box yMax]]
      }
    }
  }
  dict for {key span} $spans {
    lassign $key x0 x1
    lassign $span y0 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
  puts "pdn: $pin has [dict size $spans] TopMetal1 pins"
}

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
