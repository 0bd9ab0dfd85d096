# Steps that both levels' stages share

# Every endpoint constrained, or the stage stops
proc stage_require_constrained {stage reports} {
  set file $reports/${stage}_unconstrained.rpt
  check_setup -unconstrained_endpoints -verbose > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    error "$stage: unconstrained endpoints, see $file"
  }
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
