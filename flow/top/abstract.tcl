# crinum_slc abstract for the chip

set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/final.odb

# Metal1 to TopMetal1 stay closed over the whole block; TopMetal2 is the chip's
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/crinum_slc.lef
