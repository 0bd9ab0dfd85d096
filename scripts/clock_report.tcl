# Insertion delay and skew at the clock pins of registers and macros, and slew over the whole
# clock tree against a limit, at one corner

foreach lib $::env(CORNER_LIBS) {
  if {![file exists $lib]} {
    puts "FAIL clock_report: no timing view $lib at corner $::env(CORNER)"
    exit 1
  }
  read_liberty $lib
}
# With NETLISTS the top is linked with its partitions' netlists and timed flat, each partition
# instance with the partition's parasitics, and the partitions' pins are reported apart
set partitions {}
if {[info exists ::env(NETLISTS)]} {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(TOP)
  set partitions $::env(PARTITION_INSTANCES)
} else {
  read_db $::env(DB)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The constraints' on-chip variation derates come off, so that the figures are nominal arrivals
unset_timing_derate

if {[llength $partitions]} {
  foreach file [list $::env(SPEF) $::env(PARTITION_SPEF)] {
    if {![file exists $file]} {
      puts "FAIL clock_report: no parasitics $file at corner $::env(CORNER)"
      exit 1
    }
  }
  read_spef $::env(SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
  set parasitics "extracted ($::env(SPEF), $::env(PARTITION_SPEF) in [llength $partitions] partitions)"
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set limit $::env(SLEW_LIMIT_NS)
puts "clock_report: [expr {[llength $partitions] ? "$::env(TOP) flat" : $::env(DB)}], corner $::env(CORNER), parasitics $parasitics"

# Insertion delay at every register and macro clock pin, by clock
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_sequential] ? "register" : "macro"}]
  set group ""
  if {[lsearch -exact $partitions [lindex [split [get_full_name $pin] /] 0]] >= 0} {
    set group " in partitions"
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals "[get_name $clock]$group" [list $kind [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
if {[dict size $arrivals] == 0} {
  puts "FAIL clock_report: no clocked register or macro pin found"
  exit 1
}

dict for {clock pins} $arrivals {
  set registers [lsort -real -index 1 [lsearch -all -inline -index 0 $pins register]]
  set macros [lsearch -all -inline -index 0 $pins macro]
  if {[llength $registers] == 0} {
    puts "$clock: no registers"
    continue
  }
  set earliest [lindex $registers 0]
  set latest [lindex $registers end]
  set sum 0.0
  foreach entry $registers {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  puts [format "%s: %d register clock pins, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $clock [llength $registers] [lindex $earliest 1] [lindex $latest 1] $mean \
    [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
  puts "  earliest [lindex $earliest 2], latest [lindex $latest 2]"
  foreach entry [lsort -index 2 $macros] {
    lassign $entry kind arrival name
    puts [format "  macro %s: insertion %.3f ns, %.3f ns from the registers' mean" $name $arrival [expr {$arrival - $mean}]]
  }
}

# The walk below stops at hierarchical pins, so a flat run gives arrivals only and each level's
# own run judges the slew
if {[llength $partitions]} {
  puts "PASS clock_report: arrivals of $::env(TOP) flat; the tree's slew is judged on each level alone"
  exit 0
}

# Every pin of the tree, from each clock's source through buffers, inverters and clock gates
set tree {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [get_nets -of_objects $source]
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    if {[dict exists $tree $name]} {
      continue
    }
    dict set tree $name $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        dict set tree [get_full_name $output] $output
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set tree [get_full_name $source] $source
  }
}

# Slew at each of them, the worse of rise and fall
set over {}
set worst 0.0
set worst_pin ""
dict for {name pin} $tree {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $slew $name]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "  slew %.3f ns at %s" {*}$entry]
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%s clock_report: worst clock slew %.3f ns at %s, %d of %d tree pins over the limit of %.3f ns" \
  $verdict $worst $worst_pin [llength $over] [dict size $tree] $limit]
exit [expr {[llength $over] ? 1 : 0}]
