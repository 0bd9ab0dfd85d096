# A level's SDC of one mode for the hand-off, with the sign-off command's SDC procedures resolved
# against the routed layout, so that the file reads in any SDC reader, and the check that the
# resolved file times every port as the original does.
#
# ACTION=resolve reads MODE_SDC, which sources the sign-off command's procedures and takes its
# reference pins from at_mean_arrival, writes OUT_SDC with each at_mean_arrival replaced by the
# words it gave on this layout and the source line left out, and writes TABLE with the worst
# setup and hold slack of every port at each corner.
# ACTION=compare reads OUT_SDC in a session without those procedures and compares every port's
# slack with TABLE.
#
# The layout is the level's routed netlist with its SPEF at each corner, the partitions by their
# Liberty views at the top, all corners in one session as at_mean_arrival picks the register
# nearest the mean at every corner.

namespace eval resolve {
  variable action $::env(ACTION)
  variable level $::env(LEVEL)
  variable corners $::env(CORNERS)
  variable table $::env(TABLE)
  variable tolerance 0.0005
}

proc resolve::fail {message} {
  puts "FAIL resolve_sdc: $message"
  exit 1
}

proc resolve::read_text {file} {
  if {![file exists $file]} {
    fail "no file $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc resolve::load {} {
  variable corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      if {![file exists $lib]} {
        fail "no library $lib at corner $corner"
      }
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  foreach corner $corners {
    if {![file exists $::env(SPEF_$corner)]} {
      fail "no parasitics $::env(SPEF_$corner) at corner $corner"
    }
    read_spef -corner $corner $::env(SPEF_$corner)
  }
  set ::clock_tree_built 1
}

proc resolve::worst {arguments} {
  set slack ""
  foreach end [find_timing_paths {*}$arguments] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.4f $slack]}]
}

# {port corner side} -> slack, for every data port, at every corner, late and early
proc resolve::port_slacks {} {
  variable corners
  set slacks {}
  set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
  set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
  foreach corner $corners {
    foreach side {max min} {
      foreach port $inputs {
        dict set slacks [list $port $corner $side] \
          [worst [list -from [get_ports $port] -path_delay $side -corner $corner]]
      }
      foreach port $outputs {
        dict set slacks [list $port $corner $side] \
          [worst [list -to [get_ports $port] -path_delay $side -corner $corner]]
      }
    }
  }
  return $slacks
}

# The original's lines with the source line left out and each at_mean_arrival written out
proc resolve::resolved_text {text} {
  set lines {}
  set sourced 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
      if {[file tail $file] ne "sdc.tcl"} {
        fail "$::env(MODE_SDC) sources $file, which this script does not resolve"
      }
      incr sourced
      continue
    }
    while {[regexp -indices {\[at_mean_arrival\s+(\w+)\]} $line whole clock]} {
      set name [string range $line {*}$clock]
      set words [at_mean_arrival $name]
      if {[llength $words] == 4 && [lindex $words 2] eq "-reference_pin"} {
        set pin [get_full_name [lindex $words 3]]
        set replacement "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"
        puts "resolve_sdc: at_mean_arrival $name is $pin"
      } elseif {[llength $words] == 2} {
        fail "at_mean_arrival $name found no propagated tree"
      } else {
        fail "at_mean_arrival $name gave '$words'"
      }
      set line [string replace $line {*}$whole $replacement]
    }
    lappend lines $line
  }
  if {$sourced != 1} {
    fail "$::env(MODE_SDC) sources the SDC procedures $sourced times, not once"
  }
  return $lines
}

if {$resolve::action eq "resolve"} {
  set resolve::original [resolve::read_text $::env(MODE_SDC)]
  resolve::load
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  set resolve::lines [resolve::resolved_text $resolve::original]
  set resolve::channel [open $::env(OUT_SDC) w]
  puts $resolve::channel "# Written by scripts/resolve_sdc.tcl from $::env(MODE_SDC) and the routed $resolve::level:"
  puts $resolve::channel "# the sign-off command's SDC procedures are not sourced, and each reference pin is the one"
  puts $resolve::channel "# that at_mean_arrival chose on this layout at the corners $resolve::corners."
  puts $resolve::channel [join $resolve::lines \n]
  close $resolve::channel
  set resolve::slacks [resolve::port_slacks]
  set resolve::channel [open $resolve::table w]
  dict for {key slack} $resolve::slacks {
    puts $resolve::channel [join [concat $key $slack] \t]
  }
  close $resolve::channel
  puts "resolve_sdc: wrote $::env(OUT_SDC) and [dict size $resolve::slacks] port slacks to $resolve::table"
} elseif {$resolve::action eq "compare"} {
  set resolve::text [resolve::read_text $::env(OUT_SDC)]
  # A source command, or a sign-off procedure called on a line that is not a comment
  foreach {resolve::word resolve::pattern} {
    source {^\s*source\s}
    at_mean_arrival {^[^#]*\mat_mean_arrival\M}
    mean_clock_arrival {^[^#]*\mmean_clock_arrival\M}
  } {
    if {[regexp -line $resolve::pattern $resolve::text]} {
      resolve::fail "$::env(OUT_SDC) still uses $resolve::word"
    }
  }
  set resolve::expected {}
  foreach resolve::row [split [string trimright [resolve::read_text $resolve::table] \n] \n] {
    if {[llength $resolve::row] != 4} {
      resolve::fail "unparsed line in $resolve::table: $resolve::row"
    }
    dict set resolve::expected [lrange $resolve::row 0 2] [lindex $resolve::row 3]
  }
  resolve::load
  read_sdc $::env(OUT_SDC)
  set_propagated_clock [all_clocks]
  set resolve::slacks [resolve::port_slacks]
  set resolve::off 0
  dict for {key slack} $resolve::expected {
    set resolve::found [expr {[dict exists $resolve::slacks $key] ? [dict get $resolve::slacks $key] : "absent"}]
    if {$resolve::found eq $slack} {
      continue
    }
    if {[string is double -strict $resolve::found] && [string is double -strict $slack]
        && abs($resolve::found - $slack) <= $resolve::tolerance} {
      continue
    }
    incr resolve::off
    if {$resolve::off <= 10} {
      puts "resolve_sdc: [join $key { }] slack $resolve::found against $slack with the original"
    }
  }
  foreach resolve::key [dict keys $resolve::slacks] {
    if {![dict exists $resolve::expected $resolve::key]} {
      incr resolve::off
      puts "resolve_sdc: [join $resolve::key { }] timed with the resolved file only"
    }
  }
  set resolve::count [dict size $resolve::expected]
  if {$resolve::off} {
    resolve::fail "[file tail $::env(OUT_SDC)]: $resolve::off of $resolve::count port slacks differ from the original's"
  }
  puts "PASS resolve_sdc: [file tail $::env(OUT_SDC)] times all $resolve::count port slacks of $resolve::level\
    ([llength $resolve::corners] corners, late and early) as the original, within $resolve::tolerance ns"
} else {
  resolve::fail "ACTION is '$resolve::action', not resolve or compare"
}
