# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl, settings from the environment (tools/tools.mk)

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

proc optional {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc listed {file} {
  set words {}
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend words $line
    }
  }
  close $channel
  return $words
}

set top [required SYNTH_TOP]
set_thread_count [optional SYNTH_THREADS 8]

# Approved library at the slow corner, then the macros
set approved [optional SYNTH_LIB_DIR build/lib]
read_liberty $approved/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library [optional SYNTH_MACRO_LIBS ""] {
  read_liberty $library
}

set removed {}
foreach line [listed $approved/removed_cells.txt] {
  lappend removed [lindex $line 0]
}
set_dont_use -quiet $removed

# Wires from the technology
set kit [required PDK_ROOT]/ihp-sg13g2/libs.ref
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $approved/sg13g2_stdcell.lef
foreach lef [optional SYNTH_MACRO_LEFS ""] {
  read_lef $lef
}

# Sources
set options [list -top $top]
foreach define [optional SYNTH_DEFINES ""] {
  lappend options -define $define
}
foreach box [optional SYNTH_BLACKBOXES ""] {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}[listed [required SYNTH_FILES]]

set_reset_inputs [required SYNTH_RESETS]

# Registers as written, for the sign-off checks that pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
set keep [optional SYNTH_KEEP ""]
if {$keep ne ""} {
  set_keep_hierarchy {*}$keep
}

# Constraints
read_sdc -read_dir /opt/signoff [required SYNTH_SDC]

# Clock gates stay even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

set reports [required SYNTH_REPORTS]
file mkdir $reports
set stages [optional SYNTH_STAGES ""]
set effort [optional SYNTH_EFFORT medium]
if {$stages ne ""} {
  file mkdir $stages
  synthesize -effort $effort -stages $stages
} else {
  synthesize -effort $effort
}

# Reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells_by_module.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 10 > $reports/paths.txt
report_checks -path_count 200 -format end > $reports/endpoints.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_check_types > $reports/electrical.txt
report_memories > $reports/memories.txt
report_self_check > $reports/self_check.txt

# Netlist
set netlist [required SYNTH_NETLIST]
file mkdir [file dirname $netlist]
write_netlist $netlist
write_register_record $reports/registers.tsv

set reference [optional SYNTH_REFERENCE ""]
if {$reference ne ""} {
  write_reference -findings $reference.findings $reference
}
