# Holds the placed slc_partition and the flow's settings to the floorplan and scan targets

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc result {check ok text} {
  if {$ok} {
    puts "PASS $check: $text"
  } else {
    puts "FAIL $check: $text"
    incr ::failures
  }
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc box_um {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

# Targets of the specification
set target_utilization 52.0
set utilization_tolerance 2.0
set target_chains 4
set signal_layers {Metal1 Metal5}
set pin_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1
set target_aspect 1.40
set aspect_tolerance 0.03
set max_channel 30.0

# Flow settings
result settings [expr {$::env(CORE_UTILIZATION) == $target_utilization}] \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION), target $target_utilization"
result settings [expr {$::env(SCAN_CHAINS) == $target_chains}] "SCAN_CHAINS $::env(SCAN_CHAINS), target $target_chains"
result settings [expr {$::env(TOP_ASPECT) == $target_aspect}] "TOP_ASPECT $::env(TOP_ASPECT), target $target_aspect"
result settings [expr {$::env(TOP_CHANNEL) <= $max_channel}] "TOP_CHANNEL $::env(TOP_CHANNEL), at most $max_channel"
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set level [layer_index $::env($name)]
  result settings [expr {$level >= [layer_index [lindex $signal_layers 0]] && $level <= [layer_index [lindex $signal_layers 1]]}] \
    "$name $::env($name) within [join $signal_layers ..]"
}
foreach layer [concat $::env(IO_PLACER_H) $::env(IO_PLACER_V)] {
  set level [layer_index $layer]
  result settings [expr {$level >= [layer_index [lindex $pin_layers 0]] && $level <= [layer_index [lindex $pin_layers 1]]}] \
    "pin layer $layer within [join $pin_layers ..]"
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
result settings [expr {$halo_x > 0 && $halo_y > 0}] "MACRO_PLACE_HALO $halo_x $halo_y"

# SRAMs by master and instance path, and where the floorplan puts them
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set srams {}
set covariance {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    dict set srams coefficient $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    if {[string match *beamformer* [$inst getName]]} {
      dict set srams weight $inst
    } else {
      lappend covariance [list [$inst getName] $inst]
    }
  }
}
set covariance [lsort -index 0 $covariance]
if {[llength $covariance] == 2} {
  dict set srams covariance_a [lindex $covariance 0 1]
  dict set srams covariance_b [lindex $covariance 1 1]
}
result macros [expr {[dict size $srams] == 4}] "found [join [dict keys $srams] {, }]"

# Role: orientation, edge it touches, end of that edge
set places {
  weight       R0 north west
  covariance_a R0 north middle
  covariance_b MX south middle
  coefficient  MX south east
}
set halo_boxes {}
foreach {role orient edge end} $places {
  if {![dict exists $srams $role]} {
    continue
  }
  set inst [dict get $srams $role]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set turned [$inst getOrient]
  result orientation [expr {$turned eq $orient}] "$role [$inst getName] is $turned, planned $orient"
  set on_edge [expr {$edge eq "north" ? abs($y1 - $core_y1) < 0.01 : abs($y0 - $core_y0) < 0.01}]
  result placement $on_edge "$role on the $edge edge"
  switch $end {
    west { set at_end [expr {abs($x0 - $core_x0) < 0.01}] }
    east { set at_end [expr {abs($x1 - $core_x1) < 0.01}] }
    middle { set at_end [expr {$x0 > $core_x0 + 100 && $x1 < $core_x1 - 100}] }
  }
  result placement $at_end "$role at the $end of its edge"
  set status [$inst getPlacementStatus]
  result placement [expr {$status in {FIRM LOCKED COVER}}] "$role fixed ($status)"

  # Keep-out: the halo in the layout, free of rows and cells
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result keepout 0 "$role has no halo"
    continue
  }
  lassign [box_um $halo] left bottom right top
  result keepout [expr {$left >= $halo_x && $right >= $halo_x && $bottom >= $halo_y && $top >= $halo_y}] \
    "$role halo $left $bottom $right $top, at least $halo_x $halo_y"
  set keepout [list [expr {max($x0 - $left, $core_x0)}] [expr {max($y0 - $bottom, $core_y0)}] \
    [expr {min($x1 + $right, $core_x1)}] [expr {min($y1 + $top, $core_y1)}]]
  lappend halo_boxes $keepout
}
set crossing_rows 0
foreach row [$block getRows] {
  foreach keepout $halo_boxes {
    if {[overlap [box_um [$row getBBox]] $keepout] > 0} {
      incr crossing_rows
    }
  }
}
result keepout [expr {$crossing_rows == 0}] "$crossing_rows rows reach into an SRAM or its halo"

if {[dict exists $srams covariance_a] && [dict exists $srams covariance_b]} {
  lassign [box_um [[dict get $srams covariance_a] getBBox]] ax0 ay0 ax1 ay1
  lassign [box_um [[dict get $srams covariance_b] getBBox]] bx0 by0 bx1 by1
  result placement [expr {abs($ax0 - $bx0) < 0.01}] [format "covariance SRAMs face each other across %.2f um" [expr {$ay0 - $by1}]]
}

# Utilization: standard cells over the core outside the SRAMs and their halos
set cell_area 0.0
set cells_in_keepouts 0
foreach inst [$block getInsts] {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
  foreach keepout $halo_boxes {
    if {[overlap $box $keepout] > 0} {
      incr cells_in_keepouts
    }
  }
}
result keepout [expr {$cells_in_keepouts == 0}] "$cells_in_keepouts cells in an SRAM or its halo"
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
foreach keepout $halo_boxes {
  lassign $keepout x0 y0 x1 y1
  set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * $cell_area / $free}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" $utilization $free $target_utilization $utilization_tolerance]

# The top around four of these: near 1.4:1, long side west-east, channels of at most 30 um.
# The outline follows from the partition's die as the top's floorplan draws it, and where the
# top's DEF is given, its own die and partitions are measured too.
source [file join [file dirname [info script]] .. flow top outline.tcl]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set top [top_outline [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $site_width $row_height]
set outlines [list "drawn from the partition" [dict get $top die_width] [dict get $top die_height] \
  [expr {[dict get $top partition_pitch] - ($die_y1 - $die_y0)}]]
if {[info exists ::env(TOP_DEF)] && $::env(TOP_DEF) ne ""} {
  set file [open $::env(TOP_DEF)]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units
  regexp {DIEAREA \( ([-0-9]+) ([-0-9]+) \) \( ([-0-9]+) ([-0-9]+) \)} $text -> x0 y0 x1 y1
  set bottoms [lsort -integer [lmap {match y} [regexp -all -inline -- {- u_partition[0-9]+ slc_partition \+ (?:FIXED|PLACED) \( [-0-9]+ ([-0-9]+) \)} $text] {set y}]]
  set widest 0.0
  for {set index 1} {$index < [llength $bottoms]} {incr index} {
    set gap [expr {([lindex $bottoms $index] - [lindex $bottoms [expr {$index - 1}]]) / double($units) - ($die_y1 - $die_y0)}]
    set widest [expr {max($widest, $gap)}]
  }
  result top [expr {[llength $bottoms] == 4}] "[llength $bottoms] partitions in $::env(TOP_DEF)"
  lappend outlines "in $::env(TOP_DEF)" [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}] $widest
}
foreach {source width height channel} $outlines {
  set aspect [expr {$width / $height}]
  result top [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "top %s %.2f x %.2f um, %.3f:1 against %.2f:1 within %.2f" $source $width $height $aspect \
      $target_aspect $aspect_tolerance]
  result top [expr {$channel <= $max_channel}] \
    [format "top %s channels %.2f um, at most %.2f" $source $channel $max_channel]
}

# Pins: each interface on its edge, signals on the pin layers, supplies on TopMetal1
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] x0 y0 x1 y1
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      set level [layer_index $layer]
      if {$level < [layer_index [lindex $pin_layers 0]] || $level > [layer_index [lindex $pin_layers 1]]} {
        lappend misplaced "$name on $layer"
      }
      set side [expr {[string match beam_* $name] ? "east" : "west"}]
      if {($side eq "west" && $x0 > $die_x0 + 0.01) || ($side eq "east" && $x1 < $die_x1 - 0.01)} {
        lappend misplaced "$name off the $side edge"
      }
    }
  }
}
result pins [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# Routing: no signal wire above the signal layers, read from the DEF's NETS section, where a
# layer's name stands only in routing statements
set file [open $::env(DEF_FILE)]
set def [read $file]
close $file
set nets [string range $def [string first "\nNETS " $def] [string first "\nEND NETS" $def]]
set high {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > [layer_index [lindex $signal_layers 1]]} {
    set count [regexp -all "\[ \]+[$layer getName]\[ \]" $nets]
    if {$count > 0} {
      lappend high "[$layer getName] $count"
    }
  }
}
result routing [expr {[llength $high] == 0}] \
  "signal wires above [lindex $signal_layers 1]: [expr {[llength $high] ? [join $high {, }] : "none"}]"

# Scan: every flop a scan flop, chains complete from scan_in to scan_out, one clock each,
# none ending on a synchronizer's first stage, and the enable on every flop
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[string match *gcp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      break
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# Loads of a net through buffers and inverters: {port NAME} or {pin INSTANCE PIN}
proc loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Spare flops are scan flops in no chain and off scan_en, since they serve no function until an
# ECO connects them. Only those that the placement stage listed are let off: SPARE_LIST, or the
# list beside DEF_FILE where the product has spares.
set spares {}
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
if {$spare_list eq "" && [info exists ::env(SPARES)] && $::env(SPARES)} {
  set spare_list [file join [file dirname $::env(DEF_FILE)] spares.tsv]
}
if {$spare_list ne ""} {
  if {[catch {open $spare_list} channel]} {
    result scan 0 "spare list: $channel"
  } else {
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[llength [split $line \t]] != 5} {
        result scan 0 "unparsed line of $spare_list: $line"
      }
      dict set spares [lindex [split $line \t] 0] 1
    }
    close $channel
  }
}

set flops {}
set spare_flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master isBlock] || [string match *gcp_* [$master getName]]} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    incr plain
  } elseif {[dict exists $spares [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend flops $inst
  }
}
result scan [expr {$plain == 0}] "$plain flops without scan"

set on_enable {}
foreach load [loads [[$block findBTerm scan_en] getNet]] {
  lassign $load kind inst pin
  if {$kind eq "pin" && $pin eq "SCE"} {
    dict set on_enable [$inst getName] 1
  }
}
set off_enable 0
foreach inst $flops {
  if {![dict exists $on_enable [$inst getName]]} {
    incr off_enable
  }
}
result scan [expr {$off_enable == 0}] "$off_enable scan flops off scan_en"

set stitched {}
set chains 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  incr chains
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set complete 0
  while {$length <= [llength $flops]} {
    set next ""
    foreach load [loads $net] {
      lassign $load kind object pin
      if {$kind eq "port" && $object eq "scan_out\[$index\]"} {
        set complete 1
      } elseif {$kind eq "pin" && $pin eq "SCD"} {
        set next $object
      }
    }
    if {$complete || $next eq "" || [dict exists $stitched [$next getName]]} {
      break
    }
    dict set stitched [$next getName] $index
    dict set clocks [clock_root $next] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  result scan $complete "chain $index reaches scan_out\[$index\] after $length flops"
  result scan [expr {[dict size $clocks] == 1}] "chain $index on clocks [dict keys $clocks]"
  if {$last ne ""} {
    result scan [expr {![regexp {(^|[./])meta(\\?\[[0-9]+\\?\])?(\$|_reg|$)} [$last getName]]}] \
      "chain $index ends on [$last getName]"
  }
}
result scan [expr {$chains == $target_chains}] "$chains chains, target $target_chains"
result scan [expr {[dict size $stitched] == [llength $flops]}] \
  "[dict size $stitched] of [llength $flops] scan flops in a chain"
if {$spare_list ne ""} {
  set missing 0
  foreach name [dict keys $spares] {
    if {[$block findInst $name] eq "NULL"} {
      incr missing
    }
  }
  set chained 0
  foreach inst $spare_flops {
    if {[dict exists $stitched [$inst getName]]} {
      incr chained
    }
  }
  result scan [expr {$missing == 0 && $chained == 0}] \
    "[llength $spare_flops] listed spare flops, $chained of them in a chain, $missing listed spares missing"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
