# slc_partition, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# Mode
# The tester holds scan shift and test mode on, so every flop loads its scan input and the SRAMs stay deselected.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set reset [get_ports rst_n]
set samples [get_ports {smp_valid smp_data[*] smp_start smp_channel[*] smp_first smp_bank smp_cancel}]
set beams [get_ports {beam_valid beam_data[*]}]
set memory_requests [get_ports {mem_req mem_we mem_sel[*] mem_addr[*] mem_wdata[*]}]
set memory_returns [get_ports {mem_ack mem_rdata[*]}]
set solver_requests [get_ports {slv_rd_req slv_rd_bank slv_rd_addr[*] slv_wr_en slv_wr_addr[*] slv_wr_data[*]}]
set solver_returns [get_ports {slv_rd_valid slv_rd_data[*]}]
set settings [get_ports {cfg_beam_shift[*] cfg_coef_shift[*] cfg_out_shift[*] cfg_stopped}]
set status [get_ports {sts_idle sts_refused sts_clipped}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

foreach inputs [list $reset $samples $memory_requests $solver_requests $settings $scan_inputs] {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
foreach outputs [list $beams $memory_returns $solver_returns $status $scan_outputs] {
  set_load 0.020 $outputs
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every port meets a flop of the top with no logic between, so the top takes the first half of the
# period and the partition keeps the second (Timing budgets, section Partition ports).
set core [at_mean_arrival clk]
set outside 20.0

set_input_delay {*}$core -max $outside $reset
set_input_delay {*}$core -min 0.0 $reset

set_input_delay {*}$core -max $outside $samples
set_input_delay {*}$core -min 0.0 $samples

set_output_delay {*}$core -max $outside $beams
set_output_delay {*}$core -min 0.0 $beams

set_input_delay {*}$core -max $outside $memory_requests
set_input_delay {*}$core -min 0.0 $memory_requests
set_output_delay {*}$core -max $outside $memory_returns
set_output_delay {*}$core -min 0.0 $memory_returns

set_input_delay {*}$core -max $outside $solver_requests
set_input_delay {*}$core -min 0.0 $solver_requests
set_output_delay {*}$core -max $outside $solver_returns
set_output_delay {*}$core -min 0.0 $solver_returns

set_input_delay {*}$core -max $outside $settings
set_input_delay {*}$core -min 0.0 $settings
set_output_delay {*}$core -max $outside $status
set_output_delay {*}$core -min 0.0 $status

set_input_delay {*}$core -max $outside $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $outside $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
