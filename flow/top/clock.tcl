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

# Buffers behind a load of the tree, each with the register clock pins behind it, and those
# registers; clock gates are passed through
proc top_branch {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$iterm isClocked] && ![string match *gcp_* [$master getName]]} {
    return [list {} [list [sta::db_to_sta_pin $iterm]]]
  }
  set output [$inst findITerm [expr {[string match *gcp_* [$master getName]] ? "GCLK" : "X"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return [list {} {}]
  }
  set buffers {}
  set registers {}
  foreach load [clock_loads [$output getNet]] {
    if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    lassign [top_branch $load] more_buffers more_registers
    lappend buffers {*}$more_buffers
    lappend registers {*}$more_registers
  }
  if {[string match sg13g2_buf_* [$master getName]]} {
    set buffers [linsert $buffers 0 [list $inst $registers]]
  }
  return [list $buffers $registers]
}

# A cell's master swapped, its do-not-touch flag kept
proc top_swap {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

# Each register clock pin's arrival at the slow corner
proc top_register_arrivals {registers} {
  set arrival {}
  foreach pin $registers {
    dict set arrival $pin [clock_arrival $pin slow]
  }
  return $arrival
}

# Latest less earliest arrival
proc top_spread {arrival} {
  set values [dict values $arrival]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The top's registers are sized onto the partitions' own on extracted wires: the partition
# pins' mean plus the partitions' insertion. The tree builder balanced them on the placement
# estimate, and routing moved its branches by up to 0.2 ns either way (the long wire to the
# east column early, the west column's long buffer chains late). Each step takes the buffer
# resize that most lowers the registers' squared distance from that aim, among the sixteen
# buffers whose registers stray furthest (or further down the list until one helps), and only
# sizes that keep the slew at the buffer's input and loads within the aim. A resize moves every
# register behind the buffer alike, so one of them stands for the rest, and all are timed again
# every few steps.
proc top_clock_balance {clock insertion sizes aim {steps 60}} {
  set pins [lmap iterm [top_partition_pins] {clock_arrival [sta::db_to_sta_pin $iterm] slow}]
  set target [expr {[top_mean $pins] + $insertion}]
  set buffers {}
  set registers {}
  foreach branch [top_register_branches] {
    lassign [top_branch $branch] more_buffers more_registers
    lappend buffers {*}$more_buffers
    lappend registers {*}$more_registers
  }
  set arrival [top_register_arrivals $registers]
  set before [top_mean [dict values $arrival]]
  set spread_before [top_spread $arrival]
  set resized 0
  for {set step 0} {$step < $steps} {incr step} {
    set ranked {}
    foreach entry $buffers {
      lassign $entry inst below
      set sum 0.0
      foreach pin $below {
        set sum [expr {$sum + [dict get $arrival $pin] - $target}]
      }
      lappend ranked [list [expr {$sum * $sum / max(1, [llength $below])}] $inst $below $sum]
    }
    set best {}
    set tried 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      if {$tried >= 16 && $best ne ""} {
        break
      }
      incr tried
      lassign $entry bound inst below sum
      set probe [lindex $below 0]
      set start [dict get $arrival $probe]
      set original [$inst getMaster]
      set nets [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]]
      foreach name $sizes {
        set master [[ord::get_db] findMaster $name]
        if {$master eq $original} {
          continue
        }
        top_swap $inst $master
        set shift [expr {[clock_arrival $probe slow] - $start}]
        set slew [tcl::mathfunc::max {*}[lmap net $nets {clock_worst_load_slew $net}]]
        set gain [expr {-$shift * (2 * $sum + [llength $below] * $shift)}]
        if {$slew <= $aim && $gain > 0 && ($best eq "" || $gain > [lindex $best 0])} {
          set best [list $gain $inst $master $below $shift]
        }
      }
      top_swap $inst $original
    }
    if {$best eq ""} {
      break
    }
    lassign $best gain inst master below shift
    puts [format "clock: %s %s to %s, %d registers %+.3f ns" [$inst getName] [[$inst getMaster] getName] \
      [$master getName] [llength $below] $shift]
    top_swap $inst $master
    incr resized
    if {$resized % 8 == 0} {
      set arrival [top_register_arrivals $registers]
    } else {
      foreach pin $below {
        dict set arrival $pin [expr {[dict get $arrival $pin] + $shift}]
      }
    }
  }
  set arrival [top_register_arrivals $registers]
  set after [top_mean [dict values $arrival]]
  set spread [top_spread $arrival]
  puts [format "clock: %d registers from %.3f ns (spread %.3f) to %.3f ns (spread %.3f) for %.3f wanted, %d buffers resized" \
    [llength $registers] $before $spread_before $after $spread $target $resized]
}
