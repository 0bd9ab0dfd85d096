# slc_partition abstract for the top

set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

set abstract $::env(VIEW_DIR)/slc_partition.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Metal1 to Metal5 stay closed over the whole partition, which routes on them. TopMetal1
# holds only the supply straps, which are pins, so its blockage goes: the top lays its own
# straps on them and may route over the rest.
set file [open $abstract]
set text [read $file]
close $file
if {![regsub {\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} $text "\n" text]} {
  error "abstract: no TopMetal1 blockage found in $abstract"
}
set file [open $abstract w]
puts -nonewline $file $text
close $file
