# Steps that both levels' stages share

# Instance names from a spare list
proc stage_spare_names {spare_list} {
  set names {}
  set channel [open $spare_list]
  foreach line [split [read $channel] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend names [lindex [split $line \t] 0]
    }
  }
  close $channel
  return $names
}

# Lines of a report that name a pin of a listed spare, which serves no function until an
# ECO connects it
proc stage_spare_pins {lines spare_list} {
  if {![file exists $spare_list]} {
    return {}
  }
  set spares {}
  foreach name [stage_spare_names $spare_list] {
    dict set spares $name 1
  }
  set listed {}
  foreach line $lines {
    set pin [string trim $line]
    if {[regexp {^([^/ ]+)/[^/ ]+$} $pin -> inst] && [dict exists $spares $inst]} {
      lappend listed $pin
    }
  }
  return $listed
}

# A check_setup report must hold nothing but its count line and the listed spares' pins, or
# the stage stops
proc stage_require_report {stage file spare_list what} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {$lines eq {}} {
    return
  }
  set spares [stage_spare_pins [lrange $lines 1 end] $spare_list]
  if {![regexp {^Warning: There (is|are) ([0-9]+) } [lindex $lines 0] -> verb count]
      || $count != [llength $spares] || [llength $lines] != $count + 1} {
    error "$stage: $what, see $file"
  }
  puts "$stage: $count $what, all of them listed spares"
}

# Every endpoint constrained, or the stage stops
proc stage_require_constrained {stage reports {spare_list ""}} {
  set file $reports/${stage}_unconstrained.rpt
  check_setup -unconstrained_endpoints -verbose > $file
  stage_require_report $stage $file $spare_list "unconstrained endpoints"
}

# Every register clock pin reached by a clock, or the stage stops
proc stage_require_clocked {stage reports {spare_list ""}} {
  set file $reports/${stage}_unclocked.rpt
  check_setup -no_clock -verbose > $file
  stage_require_report $stage $file $spare_list "unclocked register pins"
}

# Every cell's supply pins on a net, or the stage stops
proc stage_require_supplies {stage} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "$stage: [$inst getName] has [[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}

# The buffers on port nets stay as placed, whatever repair has named them: timing repair would
# otherwise remove some as it removes other buffers, and sign-off wants a buffer between every
# port and its logic
proc stage_keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
      }
    }
  }
  puts "place: $kept port buffers kept"
}

proc stage_slack {} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# Repair on global routes, the router then following the changed cells, and antennas by the
# router's guides
proc groute_repair {reports} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

  estimate_parasitics -global_routing
  puts "groute: timing on global routes, after repair"
  stage_slack

  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  check_antennas -report_file $reports/groute_antenna.rpt
}
