# Revision 1 of the full-rate top: release 2.1's routed top with spare cells wired in as the clip
# flags of STATUS bits 15:12 and the revision on ID bit 4, by metal alone
#
# No cell is added, removed, resized or moved. Only spare pins and the nets that reach them are
# rewired, and only those nets are routed again.

set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(PARTITION_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set dbu [$block getDefUnits]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set scripts [file dirname [file dirname [info script]]]
source [file join $scripts stage.tcl]
source [file join $scripts partition parasitics.tcl]

# Lookups that fail loudly
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_metal: no instance $name"
  }
  return $inst
}

proc pin {inst_name pin_name} {
  set iterm [[instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco_metal: no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc pin_net {inst_name pin_name} {
  set net [[pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco_metal: $inst_name/$pin_name is on no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Nets whose pins change are routed again, and spare pins may only leave their own group's ties
set ::touched {}
set ::used {}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# Spares and their tie nets are dont_touch from the placement stage: the mark is lifted for the
# edit and put back, so that no later step resizes or removes a used spare either
proc connect {inst_name pin_name net} {
  set iterm [pin $inst_name $pin_name]
  set inst [$iterm getInst]
  set inst_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set net_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_mark
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $inst_mark
}

proc wire_spare {inst_name signal connections} {
  if {![string match spare_* $inst_name] || ![dict exists $::spare_cells $inst_name]} {
    error "eco_metal: $inst_name is not a listed spare"
  }
  if {[dict exists $::used $inst_name]} {
    error "eco_metal: spare $inst_name is used twice"
  }
  regexp {^(spare_[0-9]+)_} $inst_name match group
  foreach {pin_name net} $connections {
    set old [[pin $inst_name $pin_name] getNet]
    if {$old ne "NULL" && [$old getName] ni [list ${group}_low ${group}_high]} {
      error "eco_metal: $inst_name/$pin_name is on [$old getName], not on its group's tie"
    }
    connect $inst_name $pin_name $net
  }
  dict set ::used $inst_name $signal
}

# New nets take the names of the RTL signals that they carry, with the brackets escaped as
# synthesis writes them
proc bit_name {base index} {
  return "$base\\\[$index\\\]"
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco_metal: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Release 2.1's spare list
set spare_cells {}
foreach name [stage_spare_names $::env(ECO_START_SPARES)] {
  dict set spare_cells $name 1
}

# Signals of the released netlist that the change reads. Synthesis gave the decodes no names of
# their own, so they are found by their drivers, and scripts/eco_signals.py proves each of them
# against its RTL expression on the released netlist before this stage runs.
set write_status_n [pin_net u_reg_file/_1068_ Y]
set read_page [pin_net u_reg_file/_0605_ X]
set status_index [pin_net u_reg_file/_0781_ X]
set id_page_low [pin_net u_reg_file/_0607_ X]
set address_2_n [pin_net u_reg_file/_0550_ Y]
for {set p 0} {$p < 4} {incr p} {
  set clipped($p) [pin_net "u_reg_file/clipped_captured\[$p\]\$_DFF_PN0_" Q]
  set wdata($p) [pin_net "u_reg_bridge/access_wdata\[[expr {12 + $p}]\]\$_DFFE_PN0P_" Q]
}
foreach bit {4 12 13 14 15} {
  set read_register($bit) "u_reg_file/access_rdata\[$bit\]\$_DFFE_PN0P_"
  set read_next($bit) [pin_net $read_register($bit) D]
}

# Groups as the specification maps them: flags 0 and 1 with read bit 12 in spare_03, flags 2
# and 3 with read bit 14 in spare_02, read bits 13 and 15 and the ID revision in spare_00
set flag_group {0 spare_03 1 spare_03 2 spare_02 3 spare_02}

# Each group's two flops take a clock leaf of the clk tree beside the group that drives register
# file flops and has room for two more sinks under the fanout limit, and join a clk scan chain
# between two flops of that leaf
set fanout_limit 8

proc leaf_for_group {group} {
  set middle [centre [instance ${group}_mux2]]
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![string match clknet_leaf_*_clk $name] || [load_count $net] > $::fanout_limit - 2} {
      continue
    }
    set register_file 0
    set nearest ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match u_reg_file/* [$inst getName]]} {
        set register_file 1
      }
      set d [distance $middle [centre $inst]]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$register_file && ($best eq "" || $nearest < $best_distance)} {
      set best $net
      set best_distance $nearest
    }
  }
  if {$best eq ""} {
    error "eco_metal: no clock leaf with room beside $group"
  }
  return $best
}

# A chain link on one leaf: a flop whose scan input is driven by another flop of the same leaf,
# directly or through buffers. Returns the later flop's name and the net on its scan input.
proc chain_link {leaf group} {
  set middle [centre [instance ${group}_mux2]]
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      dict set sinks [[$iterm getInst] getName] 1
    }
  }
  set best ""
  foreach name [dict keys $sinks] {
    set scan_net [[pin $name SCD] getNet]
    set driver $scan_net
    set source ""
    for {set depth 0} {$depth < 4 && $driver ne "NULL"} {incr depth} {
      set from [$driver getFirstOutput]
      if {$from eq "NULL"} {
        break
      }
      set inst [$from getInst]
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd3_1}} {
        set driver [[$inst findITerm A] getNet]
        continue
      }
      set source [$inst getName]
      break
    }
    if {$source eq "" || ![dict exists $sinks $source] || $source eq $name} {
      continue
    }
    set d [distance $middle [centre [instance $name]]]
    if {$best eq "" || $d < [lindex $best 2]} {
      set best [list $name $scan_net $d $source]
    }
  }
  if {$best eq ""} {
    error "eco_metal: no scan link between two flops of [$leaf getName]"
  }
  return $best
}

# A net of the given register pin among the registers of the given instances nearest the group,
# with room for two more loads
proc shared_net {group pin_name pattern} {
  set middle [centre [instance ${group}_mux2]]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![string match $pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [load_count $net] > $::fanout_limit - 2} {
      continue
    }
    set d [distance $middle [centre $inst]]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $net $d]
    }
  }
  if {$best eq ""} {
    error "eco_metal: no $pin_name net with room beside $group"
  }
  return [lindex $best 0]
}

# The core's synchronized reset and the scan enable, as the register file's own flops beside the
# group get them
set chain_order {}
foreach group {spare_03 spare_02} {
  set leaf($group) [leaf_for_group $group]
  set link($group) [chain_link $leaf($group) $group]
  set reset($group) [shared_net $group RESET_B u_reg_file/*]
  set scan_enable($group) [shared_net $group SCE u_reg_file/*]
  lassign $link($group) after scan_net link_distance before
  puts "eco_metal: $group on [$leaf($group) getName] ([load_count $leaf($group)] sinks), reset [$reset($group) getName], scan enable [$scan_enable($group) getName], chain $before -> ${group}_flop_0 -> ${group}_flop_1 -> $after"
  lappend chain_order [list $before ${group}_flop_0 ${group}_flop_1 $after]
}

# The edits go into the global routes as they are made
global_route -start_incremental

# Clip flags
for {set p 0} {$p < 4} {incr p} {
  set group [dict get $flag_group $p]
  set half [expr {$p % 2}]
  set flag($p) [new_net [bit_name u_reg_file/clip_flags $p]]
  set next($p) [new_net [bit_name u_reg_file/clip_flags_next $p]]
  set keep_n($p) [new_net [bit_name u_reg_file/clip_keep $p]]
  if {$half == 0} {
    set write_status($group) [new_net "u_reg_file/write_status_$group"]
    wire_spare ${group}_inv_1 "write_status" [list A $write_status_n Y $write_status($group)]
  }
  wire_spare ${group}_nand2_$half "clip_flags\[$p\] clear, NOT (write_status AND access_wdata\[[expr {12 + $p}]\])" \
    [list A $write_status($group) B $wdata($p) Y $keep_n($p)]
  if {$half == 0} {
    set next_n [new_net [bit_name u_reg_file/clip_flags_next_n $p]]
    wire_spare ${group}_a21oi "clip_flags\[$p\] next, inverted" \
      [list A1 $flag($p) A2 $keep_n($p) B1 $clipped($p) Y $next_n]
    wire_spare ${group}_inv_0 "clip_flags\[$p\] next" [list A $next_n Y $next($p)]
  } else {
    set kept [new_net [bit_name u_reg_file/clip_kept $p]]
    wire_spare ${group}_and2 "clip_flags\[$p\] kept" [list A $flag($p) B $keep_n($p) X $kept]
    wire_spare ${group}_or2 "clip_flags\[$p\] next" [list A $kept B $clipped($p) X $next($p)]
  }
}

# The flag registers, in their group's chain link
foreach group {spare_03 spare_02} {
  lassign $link($group) after scan_net link_distance before
  set first [expr {$group eq "spare_03" ? 0 : 2}]
  wire_spare ${group}_flop_0 "clip_flags\[$first\]" [list D $next($first) CLK $leaf($group) \
    RESET_B $reset($group) SCE $scan_enable($group) SCD $scan_net Q $flag($first)]
  wire_spare ${group}_flop_1 "clip_flags\[[expr {$first + 1}]\]" [list D $next([expr {$first + 1}]) CLK $leaf($group) \
    RESET_B $reset($group) SCE $scan_enable($group) SCD $flag($first) Q $flag([expr {$first + 1}])]
  connect $after SCD $flag([expr {$first + 1}])
}

# Read data: the STATUS read takes each flag where the old read value is 0
set status_read_n [new_net u_reg_file/status_read_n]
set status_read [new_net u_reg_file/status_read]
wire_spare spare_00_nand2_0 "STATUS read, inverted" [list A $read_page B $status_index Y $status_read_n]
wire_spare spare_00_inv_1 "STATUS read" [list A $status_read_n Y $status_read]

proc read_mux {spare bit flag_net} {
  set net [new_net [bit_name u_reg_file/access_rdata_next $bit]]
  wire_spare $spare "access_rdata\[$bit\] next" [list A0 $::read_next($bit) A1 $flag_net S $::status_read X $net]
  connect $::read_register($bit) D $net
}
read_mux spare_03_mux2 12 $flag(0)
read_mux spare_00_mux2 13 $flag(1)
read_mux spare_02_mux2 14 $flag(2)

set status_flag3 [new_net [bit_name u_reg_file/status_clip_flag 3]]
set next15 [new_net [bit_name u_reg_file/access_rdata_next 15]]
wire_spare spare_00_and2 "STATUS read AND clip_flags\[3\]" [list A $status_read B $flag(3) X $status_flag3]
wire_spare spare_00_or2 "access_rdata\[15\] next" [list A $read_next(15) B $status_flag3 X $next15]
connect $read_register(15) D $next15

# The revision on ID bit 4: the ID read is the read page at index 0
set revision_n [new_net [bit_name u_reg_file/access_rdata_next_n 4]]
set next4 [new_net [bit_name u_reg_file/access_rdata_next 4]]
wire_spare spare_00_a21oi "access_rdata\[4\] next, inverted" \
  [list A1 $id_page_low A2 $address_2_n B1 $read_next(4) Y $revision_n]
wire_spare spare_00_inv_0 "access_rdata\[4\] next" [list A $revision_n Y $next4]
connect $read_register(4) D $next4

# Every net that reaches a changed pin must stay within the fanout limit, the ties aside, which
# only lose pins
dict for {name flag_value} $::touched {
  set net [$block findNet $name]
  if {![regexp {^spare_[0-9]+_(low|high)$} $name] && [load_count $net] > $fanout_limit} {
    error "eco_metal: $name drives [load_count $net] loads, over $fanout_limit"
  }
}
puts "eco_metal: [dict size $::used] spares wired, [dict size $::touched] nets with changed pins"

# The released wires of every changed net go, and the router draws those nets again
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt

# Timing of the change at the slow corner on global routes, before detailed routing
proc changed_paths {corner} {
  foreach bit {4 12 13 14 15} {
    report_checks -corner $corner -path_delay max -format end -to [get_pins "$::read_register($bit)/D"]
  }
  foreach group {spare_03 spare_02} {
    foreach flop {flop_0 flop_1} {
      report_checks -corner $corner -path_delay max -format end -to [get_pins ${group}_$flop/D]
      report_checks -corner $corner -path_delay min -format end -to [get_pins ${group}_$flop/D]
      report_checks -corner $corner -path_delay min -format end -to [get_pins ${group}_$flop/SCD]
    }
    report_checks -corner $corner -path_delay min -format end -to [get_pins "[lindex $::link($group) 0]/SCD"]
  }
}
estimate_parasitics -global_routing
puts "eco_metal: the changed paths at the slow corner on global routes"
changed_paths slow
report_checks -corner slow -path_delay max -through [get_pins spare_03_mux2/X] -format full_clock_expanded
stage_slack

# The router moves a neighbour's wires to make way where it must, so every net that the change
# does not rewire is held as fixed wire while the changed ones are routed, and let go after. The
# exception is a net whose wire crosses a used group: the released layout ran such wires over
# spare outputs, which were open then, and held in place they leave some output pins with no way
# in (DRT-0073 on four pins). The router keeps their wires where it can.
set group_boxes {}
foreach group [lsort -unique [lmap name [dict keys $::used] {regsub {^(spare_[0-9]+)_.*} $name {\1}}]] {
  set box {}
  foreach name [dict keys $::spare_cells] {
    if {![string match ${group}_* $name]} {
      continue
    }
    set cell [[instance $name] getBBox]
    if {$box eq ""} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
        [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
    }
  }
  lappend group_boxes $box
}
set held {}
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $::touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire_box [[$net getWire] getBBox]
  set over 0
  foreach box $group_boxes {
    if {[$wire_box xMin] <= [lindex $box 2] && [$wire_box xMax] >= [lindex $box 0] &&
        [$wire_box yMin] <= [lindex $box 3] && [$wire_box yMax] >= [lindex $box 1]} {
      set over 1
    }
  }
  if {$over} {
    lappend crossing [$net getName]
    continue
  }
  $net setWireType FIXED
  lappend held $net
}
puts "eco_metal: [llength $held] nets held as fixed wire, [llength $crossing] crossing a used group left free"
set free_nets [open $::env(RESULTS_DIR)/eco_nets.tsv w]
puts $free_nets "# Nets that the metal-only change of revision 1 let the router draw again, written by its stage: net, reason"
foreach name [lsort [dict keys $::touched]] {
  puts $free_nets "$name\trewired"
}
foreach name [lsort $crossing] {
  puts $free_nets "$name\tcrosses a used group"
}
close $free_nets
detailed_route -output_drc $reports/eco_metal_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -bridge_antennas -verbose 1
foreach net $held {
  $net setWireType ROUTED
}
check_antennas -report_file $reports/eco_metal_antenna.rpt


# Extracted timing of both corners
load_parasitics route {slow fast} $::env(RESULTS_DIR)/eco
puts "eco_metal: the changed paths, extracted"
changed_paths slow
changed_paths fast
stage_slack

# The spares used, with the RTL signals that they stand for, and the list of the free ones, which
# every check that sees spares reads
set map [open $::env(RESULTS_DIR)/spares_used.tsv w]
puts $map "# Spare cells wired in by the metal-only change of revision 1, written by its stage: instance, cell, the RTL signal that it stands for"
foreach name [lsort [dict keys $::used]] {
  puts $map "$name\t[[[instance $name] getMaster] getName]\t[dict get $::used $name]"
}
close $map
set released [open $::env(ECO_START_SPARES)]
set free [open $::env(RESULTS_DIR)/spares.tsv w]
while {[gets $released line] >= 0} {
  if {[string match "#*" $line]} {
    puts $free "# Free spare cells after the metal-only change of revision 1, written by its stage: instance, cell, x and y of the lower left corner in um, orientation"
  } elseif {![dict exists $::used [lindex [split $line \t] 0]]} {
    puts $free $line
  }
}
close $released
close $free

# Where the new flops joined their chains, for the chain file of the scan checks
set splices [open $::env(RESULTS_DIR)/scan_splices.tsv w]
puts $splices "# Scan chain links split by the metal-only change of revision 1, written by its stage: flop before, flops put in, flop after"
foreach splice $chain_order {
  puts $splices [join [lmap name $splice {string map {\\ {}} $name}] \t]
}
close $splices

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
