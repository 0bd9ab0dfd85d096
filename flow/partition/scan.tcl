# Scan by odb: flop swap before the grid, chains stitched by location after global placement

proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [[$inst getMaster] getName] -> bare drive]} {
      continue
    }
    # swapMaster refuses masters with more pins, so the twin is a new instance
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster "sg13g2_sdfrbp${bare}_$drive"] "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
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
    set master [[$driver getMaster] getName]
    if {[string match *gcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match *_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match *_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# The wrappers slc_sync and slc_reset_sync name their first stage meta
proc scan_is_first_sync_stage {inst} {
  regexp {(^|[./])meta(\\?\[[0-9]+\\?\])?(\$|_reg|$)} [$inst getName]
}

proc scan_center {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Free a net from its drivers, and drop the cells that then drive nothing
proc scan_free_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL"} {
        continue
      }
      if {[$pin isOutputSignal]} {
        set used 1
      } elseif {[$pin isInputSignal]} {
        lappend inputs [$pin getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        scan_drop_unloaded $input
      }
    }
  }
}

proc scan_drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  scan_free_net $net
  odb::dbNet_destroy $net
}

# Chains of one clock, by location. The flops are cut into two strips a chain by height,
# and each chain runs east along one strip and back west along the next, so that both of
# its ends lie at the west edge.
proc scan_stitch {clock indices} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set flops {}
  foreach inst [scan_flops] {
    if {[scan_clock_root $inst] eq [list $clock 0]} {
      lappend flops [list $inst [scan_center $inst x] [scan_center $inst y]]
    }
  }
  set count [llength $flops]
  set chains [llength $indices]
  if {$count < 2 * $chains} {
    error "scan: $count flops on $clock for $chains chains"
  }

  # Strips from north to south
  set flops [lsort -integer -decreasing -index 2 $flops]
  set strips [expr {2 * $chains}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [lrange $flops $first $last]]
  }

  # Chain ports from north to south, to meet the strips in the same order
  set ports {}
  foreach index $indices {
    set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
    lappend ports [list $index [[$pin getBBox] yMin]]
  }
  set ports [lsort -integer -decreasing -index 1 $ports]

  set buffer [$db findMaster sg13g2_buf_2]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $ports $chain 0]
    set members [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

    # No chain ends on a synchronizer's first stage
    for {set k [expr {[llength $members] - 1}]} {$k > 0} {incr k -1} {
      if {![scan_is_first_sync_stage [lindex $members $k 0]]} {
        break
      }
    }
    set tail [lindex $members $k]
    set members [lreplace $members $k $k]
    lappend members $tail

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
    }

    # The scan output is tied low in the netlist: free it and drive it from the last flop.
    # Where the tie net also feeds other pins, the port moves to a net of its own.
    set port [$block findBTerm "scan_out\[$index\]"]
    set output [$port getNet]
    set shared 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set shared 1
      }
    }
    if {$shared} {
      set output [odb::dbNet_create $block "scan_out_chain_$index"]
      $port connect $output
    } else {
      scan_free_net $output
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $output
    $driver setLocation [[[lindex $tail 0] getBBox] xMin] [[[lindex $tail 0] getBBox] yMin]
    $driver setPlacementStatus PLACED

    puts "scan: chain $index on $clock, [llength $members] flops, ends on [[lindex $tail 0] getName]"
  }
}

# Every scan flop sits in a chain
proc scan_check_stitched {} {
  set open 0
  foreach inst [scan_flops] {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open > 0} {
    error "scan: $open scan flops left out of every chain"
  }
}
