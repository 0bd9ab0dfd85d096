# Parasitics of a saved stage at one corner

# The placement stages' wire estimates (setRC.tcl) overwrite the layers' resistances in the
# database. Extraction takes the vias' from there, so the technology LEF's come back first,
# as sign-off has them.
proc restore_lef_resistances {lef} {
  set file [open $lef]
  set layer ""
  while {[gets $file line] >= 0} {
    set line [regsub {#.*} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && $layer ne "NULL"
              && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
    }
  }
  close $file
}

# A routed stage is extracted with the kit's nominal rules and its capacitance scaled to each
# corner, as sign-off does; the SPEFs are kept and read, each for its corner where the session
# has several. Earlier stages are estimated from placement.
proc load_parasitics {stage corners spef_prefix} {
  if {$stage in {place cts}} {
    estimate_parasitics -placement
    return
  }
  restore_lef_resistances $::env(TECH_LEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_prefix.nominal
  foreach corner $corners {
    set scale [dict get $::env(RC_SPREAD) $corner]
    set input [open $spef_prefix.nominal]
    set output [open ${spef_prefix}_$corner.spef w]
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $output $line
    }
    close $input
    close $output
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${spef_prefix}_$corner.spef
    } else {
      read_spef ${spef_prefix}_$corner.spef
    }
  }
  file delete $spef_prefix.nominal
}
