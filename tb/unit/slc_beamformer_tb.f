rtl/slc_pkg.sv
rtl/slc_clock_gate.sv
rtl/slc_sram_sp_512x64.sv
rtl/slc_weight_seq.sv
rtl/slc_sample_buffer.sv
rtl/slc_mac_column.sv
rtl/slc_beamformer.sv
tb/sg13g2_slgcp_1.sv
tb/unit/slc_buffer_checker.sv
tb/unit/slc_beamformer_tb.sv
