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

# Nets that carry the free-running clock: the port's net and every net behind plain buffers
# from it, never one behind a clock gate
proc clock_free_nets {port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && $out ni $nets} {
        lappend nets $out
        lappend queue $out
      }
    }
  }
  return $nets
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
