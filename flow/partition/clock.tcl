# Clock arrivals, SRAM clock pins and tree buffers of slc_partition

# Rise arrival at a pin, midway between early and late, in ns; the corner is named only in a
# session with several
proc clock_arrival {pin corner} {
  set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 5 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the SRAMs, as odb pins
proc clock_sram_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets of a clock's tree: the port's net and every net behind the cells that match, by
# default buffers and clock gates
proc clock_tree_nets {port {cells {^sg13g2_(buf_|s?lgcp_)}}} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [clock_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp $cells [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Nets that carry the free-running clock, behind plain buffers only, never behind a clock gate
proc clock_free_nets {port} {
  return [clock_tree_nets $port {^sg13g2_buf_}]
}

# A buffer between a net and some of its loads, placed at x y (um). Its output net must not
# share the instance's name: OpenSTA then reads the net's SPEF nodes as pins of the instance.
proc clock_buffer_add {master name net loads x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_output]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  global_connect
  return $inst
}

# Undo clock_buffer_add
proc clock_buffer_drop {inst} {
  set net [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [clock_loads $out] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# An SRAM tap: a buffer at x y on the tapped net, and where asked a second one at the pins
# (px py) behind it; returns the buffers, the pins' own driver last
proc sram_tap_add {master name net pins x y repeat px py} {
  if {!$repeat} {
    return [list [clock_buffer_add $master $name $net $pins $x $y]]
  }
  set near [clock_buffer_add $::env(SRAM_TAP_REPEAT_BUF) ${name}_pins $net $pins $px $py]
  set far [clock_buffer_add $master $name $net [list [$near findITerm A]] $x $y]
  return [list $far $near]
}

proc sram_tap_drop {tap} {
  foreach inst [lreverse $tap] {
    clock_buffer_drop $inst
  }
}

# Worst slew, the worse of rise and fall, at some odb pins
proc clock_worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# Worst slew at the tap's buffer inputs and at the SRAM pins
proc sram_tap_slew {tap pins} {
  return [clock_worst_slew [concat [lmap inst $tap {$inst findITerm A}] $pins]]
}

proc clock_worst_load_slew {net} {
  return [clock_worst_slew [clock_loads $net]]
}

# A buffer beside a clock gate, to drive the gate's long wire. Of the sizes that meet the slew
# aim, the one that keeps the branch's registers nearest their arrival is taken, since a
# strong buffer brought a gated branch 0.12 ns ahead of the rest of the tree.
proc clock_gate_buffer {gate net loads name aim} {
  set dbu [[ord::get_db_block] getDefUnits]
  set probe [clock_first_register $net]
  set before [clock_arrival $probe slow]
  lassign [$gate getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best {}
  foreach master $::env(CTS_PAD_BUFS) {
    set inst [clock_buffer_add $master $name $net $loads $x $y]
    detailed_placement
    estimate_parasitics -placement
    set out [[$inst findITerm X] getNet]
    set slew [expr {max([clock_worst_load_slew $net], [clock_worst_load_slew $out])}]
    set shift [expr {[clock_arrival $probe slow] - $before}]
    clock_buffer_drop $inst
    set score [expr {abs($shift) + ($slew > $aim ? 10.0 + $slew : 0.0)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $master $shift $slew]
    }
  }
  lassign $best score master shift slew
  clock_buffer_add $master $name $net $loads $x $y
  puts [format "clock: %s %s after %s, registers %+.3f ns, slew %.3f ns" $name $master [$gate getName] $shift $slew]
}

# A register clock pin behind a net of the tree
proc clock_first_register {net} {
  while 1 {
    set next ""
    foreach iterm [clock_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$iterm isClocked] && ![string match *gcp_* [$master getName]]} {
        return [sta::db_to_sta_pin $iterm]
      }
      set output [[$iterm getInst] findITerm X]
      if {$next eq "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set next [$output getNet]
      }
    }
    if {$next eq ""} {
      error "clock: no register behind [$net getName]"
    }
    set net $next
  }
}

# A gated clock of a few registers can be left without a buffer, which sign-off counts as no
# tree: give each such net one. Returns how many. Registers that no clock reaches, the spares
# with their clock tied low, are left out.
proc clock_buffer_gated_nets {buffer} {
  set mended 0
  set seen {}
  foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $seen || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend seen $net
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      insert_buffer -net [$net getName] -buffer_cell $buffer \
        -buffer_name clock_leaf_$mended -net_name clock_leaf_output_$mended
      incr mended
    }
  }
  return $mended
}

# Sharper edges where a tree net's loads see more than the aim at the slow corner. A buffer
# that drives such a net takes the next size of the list, and the largest gets a repeater
# halfway to each of its loads, which keeps the branches alike. A clock gate, which comes in
# one size, gets a buffer beside it. A single round, on extracted wires, only resizes.
proc clock_slew_repair {port aim sizes {rounds 4}} {
  set dbu [[ord::get_db_block] getDefUnits]
  set changes 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach net [clock_tree_nets $port] {
      set driver [clock_driver $net]
      if {$driver eq "NULL" || [clock_worst_load_slew $net] <= $aim} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set size [lsearch -exact $sizes $master]
      set loads [clock_loads $net]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        puts [format "clock: %s %s to %s" [$inst getName] $master [lindex $sizes [expr {$size + 1}]]]
        incr changed
      } elseif {$size < 0 && $rounds == 1} {
        puts [format "clock: %s over %.3f ns, left as it is" [$net getName] $aim]
      } elseif {$size < 0} {
        clock_gate_buffer $inst $net $loads clock_gate_buffer_${round}_$changed $aim
        incr changed
      } else {
        lassign [$inst getLocation] x y
        foreach iterm $loads {
          lassign [[$iterm getInst] getLocation] load_x load_y
          set name [expr {$rounds == 1 ? "clock_eco_repeater_$changed" : "clock_repeater_${round}_$changed"}]
          clock_buffer_add [lindex $sizes end] $name $net [list $iterm] \
            [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]
          puts "clock: $name between [$inst getName] and [[$iterm getInst] getName]"
          incr changed
        }
      }
    }
    incr changes $changed
    if {!$changed || $rounds == 1} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock: $changes changes for a slew of at most [format %.3f $aim] ns on the tree of $port"
}

# Register clock pins of a clock, leaving out SRAMs and clock gates
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match *gcp_* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean insertion at a clock's registers, at one corner
proc clock_mean_arrival {clock corner} {
  set arrivals [lmap pin [clock_register_pins $clock] {clock_arrival $pin $corner}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Insertion at the registers and at the SRAM clock pins, at one corner
proc clock_report {clock corner} {
  set arrivals [lmap pin [clock_register_pins $clock] {clock_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock %s %s: insertion at %d registers %.3f ns mean, %.3f to %.3f ns, spread %.3f ns" \
    $clock $corner [llength $arrivals] $mean $low $high [expr {$high - $low}]]
  foreach iterm [clock_sram_pins] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set at [clock_arrival [sta::db_to_sta_pin $iterm] $corner]
    puts [format "clock %s %s: %s at %.3f ns, %.3f ns ahead of the registers" \
      $clock $corner [clock_pin_name $iterm] $at [expr {$mean - $at}]]
  }
}
