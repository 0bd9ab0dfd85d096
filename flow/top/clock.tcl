# Partition clock pins and insertion at the top, beside the partition's clock procedures

# Clock pins of the partitions, as odb pins, u_partition0 first
proc top_partition_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [list [$inst getName] [$inst findITerm clk]]
    }
  }
  return [lmap entry [lsort -index 0 -dictionary $pins] {lindex $entry 1}]
}

# Nets from the clock port down to the partition pins
proc top_partition_nets {} {
  set nets {}
  foreach iterm [top_partition_pins] {
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
      set driver [clock_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}

# Loads that branch off the partitions' nets towards the top's own registers
proc top_register_branches {} {
  set nets [top_partition_nets]
  set branches {}
  foreach net $nets {
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] ni $nets} {
        lappend branches $iterm
      }
    }
  }
  return $branches
}

proc top_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean insertion at the top's own registers and at the partition pins
proc top_clock_means {clock corner} {
  set registers [lmap pin [clock_register_pins $clock] {clock_arrival $pin $corner}]
  set pins [lmap iterm [top_partition_pins] {clock_arrival [sta::db_to_sta_pin $iterm] $corner}]
  return [list [top_mean $registers] [top_mean $pins]]
}

# Insertion at the registers and at each partition pin, at one corner, with the registers'
# lag behind the pins that the tree aims at where it is given
proc top_clock_report {clock corner {target ""}} {
  set arrivals [lmap pin [clock_register_pins $clock] {clock_arrival $pin $corner}]
  set mean [top_mean $arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock %s %s: insertion at %d registers %.3f ns mean, %.3f to %.3f ns, spread %.3f ns" \
    $clock $corner [llength $arrivals] $mean $low $high [expr {$high - $low}]]
  if {$clock ne "clk"} {
    return
  }
  set pins {}
  foreach iterm [top_partition_pins] {
    set at [clock_arrival [sta::db_to_sta_pin $iterm] $corner]
    lappend pins $at
    puts [format "clock %s %s: %s at %.3f ns, %.3f ns ahead of the registers" \
      $clock $corner [clock_pin_name $iterm] $at [expr {$mean - $at}]]
  }
  set pin_mean [top_mean $pins]
  set aim [expr {$target eq "" ? "" : [format " (%.3f ns aimed at)" $target]}]
  puts [format "clock %s %s: partition pins %.3f ns mean, spread %.3f ns, registers %.3f ns behind them%s" \
    $clock $corner $pin_mean [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] \
    [expr {$mean - $pin_mean}] $aim]
}

# A pad buffer before each of the loads, beside it; returns the pads
proc top_clock_pad {master name loads} {
  set pads {}
  set index 0
  foreach iterm $loads {
    lassign [clock_center $iterm] x y
    lappend pads [clock_buffer_add $master ${name}_$index [$iterm getNet] [list $iterm] $x $y]
    incr index
  }
  return $pads
}
