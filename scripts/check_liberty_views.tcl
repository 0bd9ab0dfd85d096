# A level's Liberty view against its routed netlists and parasitics at the ports, at one corner.
# SIDE=layout times the layout and writes a table; SIDE=view times the view in a wrapper the
# same way and compares the two.

set side $::env(SIDE)
set corner $::env(CORNER)
set top $::env(TOP)
set work $::env(WORK)
file mkdir $work

# Constraints as the view was written from them: the mode's SDC without port delays and
# uncertainty, which no arc of the view holds. At the breakpoints the ports have no driving cell
# and no load, so the view is read at the first point of every table. Constrained, the mode's
# driving cells and loads make it interpolate.
proc constraints {source condition target} {
  set file [open $source]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set dropped {set_input_delay set_output_delay set_clock_uncertainty}
  if {$condition eq "breakpoints"} {
    lappend dropped set_driving_cell set_load
  }
  set output [open $target w]
  foreach line [split $text \n] {
    if {[lindex [regexp -inline {^\s*(\S+)} $line] 1] ni $dropped} {
      puts $output $line
    }
  }
  close $output
  return $target
}
set conditions {}
foreach condition {breakpoints constrained} {
  dict set conditions $condition [constraints $::env(MODE_SDC) $condition $work/${corner}_$condition.sdc]
}

# The port delays of the mode, without driving cells, tell which clock each port is timed against
set file [open $::env(MODE_SDC)]
set text [read $file]
close $file
set port_sdc [file join $work ${corner}_ports.sdc]
set file [open $port_sdc w]
puts -nonewline $file [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
close $file

# Cell libraries, which also give the driving cells on the view's side
foreach lib $::env(CORNER_LIBS) {
  if {![file exists $lib]} {
    puts "FAIL check_liberty_views: no library $lib at corner $corner"
    exit 1
  }
  read_liberty $lib
}

# Layout or view
if {$side eq "layout"} {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  proc load {} {
    link_design $::env(TOP)
    read_spef $::env(TOP_SPEF)
    foreach instance $::env(PARTITION_INSTANCES) {
      read_spef -path $instance $::env(PARTITION_SPEF)
    }
  }
} else {
  if {![file exists $::env(VIEW_LIB)]} {
    puts "FAIL check_liberty_views: no view $::env(VIEW_LIB)"
    exit 1
  }
  read_liberty $::env(VIEW_LIB)

  # The wrapper has the ports of the level's netlist, so a port that the view lacks stops the link
  set file [open [lindex $::env(NETLISTS) 0]]
  set netlist [read $file]
  close $file
  set start [string first "module $top (" $netlist]
  if {$start < 0} {
    puts "FAIL check_liberty_views: no module $top in [lindex $::env(NETLISTS) 0]"
    exit 1
  }
  set body [string range $netlist $start [string first endmodule $netlist $start]]
  set ports {}
  set connections {}
  foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $body] {
    lappend ports [list $direction $range $name]
    lappend connections ".$name\($name\)"
  }
  set wrapper [file join $work ${top}_view.v]
  set file [open $wrapper w]
  puts $file "module ${top}_view ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    puts $file "  [join $port] ;"
  }
  puts $file "  $top view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  proc load {} {
    link_design $::env(TOP)_view
  }
}

# An SDC runs at global level and sets variables of its own (inputs, outputs, core), so the
# timing runs inside procs, and the settings are read again from the environment after it

# Ports and their clocks
proc port_clocks {sdc} {
  load
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set ends [find_timing_paths -from $port -path_delay min_max]
    if {[llength $ends]} {
      dict set inputs [get_full_name $port] [get_name [[lindex $ends 0] startpoint_clock]]
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay min_max]
    if {[llength $ends]} {
      dict set outputs [get_full_name $port] [get_name [[lindex $ends 0] target_clk]]
    }
  }
  return [list $inputs $outputs]
}

proc worst_slack {arguments} {
  set slack ""
  foreach end [find_timing_paths {*}$arguments] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# With port delays of zero and no uncertainty, an input's setup is the period less the slack and
# its hold the negated slack; an output's late delay is the period less the slack, its early
# delay the slack
proc measure {condition sdc inputs outputs} {
  load
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  dict for {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  dict for {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  set rows {}
  dict for {port clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set setup [worst_slack [list -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]]
      set hold [worst_slack [list -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]]
      if {$setup ne ""} {
        lappend rows [list $condition $port $clock setup $edge [expr {$period - $setup}]]
      }
      if {$hold ne ""} {
        lappend rows [list $condition $port $clock hold $edge [expr {-$hold}]]
      }
    }
  }
  dict for {port clock} $outputs {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set late [worst_slack [list -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]]
      set early [worst_slack [list -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay min]]
      if {$late ne ""} {
        lappend rows [list $condition $port $clock late $edge [expr {$period - $late}]]
      }
      if {$early ne ""} {
        lappend rows [list $condition $port $clock early $edge $early]
      }
    }
  }
  return $rows
}

proc time_ports {conditions port_sdc table} {
  lassign [port_clocks $port_sdc] inputs outputs
  set rows {}
  dict for {condition sdc} $conditions {
    lappend rows {*}[measure $condition $sdc $inputs $outputs]
  }
  set file [open $table w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  return [list [dict size $inputs] [dict size $outputs] $rows]
}

set table [file join $work ${corner}_$side.tsv]
lassign [time_ports $conditions $port_sdc $table] input_count output_count rows

set side $::env(SIDE)
set corner $::env(CORNER)
set work $::env(WORK)
set table [file join $work ${corner}_$side.tsv]
if {$side eq "layout"} {
  puts "check_liberty_views: layout of $::env(TOP) ($::env(NETLISTS); $::env(TOP_SPEF)) at $corner,\
    $input_count inputs and $output_count outputs timed, [llength $rows] values in $table"
  exit 0
}
puts "check_liberty_views: [file tail $::env(VIEW_LIB)] at $corner, $input_count inputs and $output_count\
  outputs timed, [llength $rows] values in $table"

# Comparison with the layout's table
set layout_table $::env(LAYOUT_TABLE)
if {![file exists $layout_table]} {
  puts "FAIL check_liberty_views: no layout table $layout_table"
  exit 1
}
set layout {}
set file [open $layout_table]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set layout [lrange $fields 0 4] [lindex $fields 5]
}
close $file
set view {}
foreach row $rows {
  dict set view [lrange $row 0 4] [lindex $row 5]
}

set tolerances $::env(TOLERANCE_NS)
set failures 0
set differences {}
set report [file join $work ${corner}_compare.rpt]
set file [open $report w]
puts $file [format "%-12s %-18s %-8s %-6s %-5s %10s %10s %10s" condition port clock arc edge layout view difference]
foreach key [lsort -unique [concat [dict keys $layout] [dict keys $view]]] {
  lassign $key condition port clock arc edge
  if {![dict exists $view $key]} {
    puts "FAIL check_liberty_views: $condition $port $arc $edge to $clock is timed in the layout, but the view has no arc for it"
    incr failures
    continue
  }
  if {![dict exists $layout $key]} {
    puts "FAIL check_liberty_views: $condition $port $arc $edge to $clock is an arc of the view, but no path of the layout"
    incr failures
    continue
  }
  set difference [expr {[dict get $view $key] - [dict get $layout $key]}]
  dict lappend differences "$condition $arc" [list $difference $port $edge]
  puts $file [format "%-12s %-18s %-8s %-6s %-5s %10.5f %10.5f %+10.5f" $condition $port $clock $arc $edge \
    [dict get $layout $key] [dict get $view $key] $difference]
  if {abs($difference) > [dict get $tolerances $condition]} {
    puts [format "FAIL check_liberty_views: %s %s %s %s to %s, view %.4f ns, layout %.4f ns, %+.4f ns off" \
      $condition $port $arc $edge $clock [dict get $view $key] [dict get $layout $key] $difference]
    incr failures
  }
}
close $file

# Spread of the differences, view less layout
foreach group [lsort [dict keys $differences]] {
  set entries [dict get $differences $group]
  set count [llength $entries]
  set signed [lsort -real -index 0 $entries]
  set sizes [lsort -real [lmap entry $entries {expr {abs([lindex $entry 0])}}]]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 0])}] {*}[lrange $entry 1 2]}]] 0]
  puts [format "check_liberty_views: %s %-18s %3d arcs, view less layout %+.4f to %+.4f ns, median |%.4f|, 95%% within |%.4f|, worst %s %s" \
    $corner $group $count [lindex $signed 0 0] [lindex $signed end 0] [lindex $sizes [expr {$count / 2}]] \
    [lindex $sizes [expr {int(ceil(0.95 * $count)) - 1}]] [lindex $worst 1] [lindex $worst 2]]
}

set limits [join [lmap {condition limit} $tolerances {format "%.3f ns %s" $limit $condition}] ", "]
if {$failures || [dict size $differences] == 0} {
  puts "FAIL check_liberty_views: [file tail $::env(VIEW_LIB)] at $corner, $failures arcs unmatched or off by more\
    than $limits ($report)"
  exit 1
}
puts "PASS check_liberty_views: [file tail $::env(VIEW_LIB)] at $corner, every arc within $limits of the layout ($report)"
