# crinum_slc, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# Control clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports reg_clk]

# Mode
# The tester holds scan shift and test mode on, so every flop loads its scan input and every reset comes from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set samples [get_ports {in_valid in_data[*]}]
set beams [get_ports {out_valid out_data[*]}]
set core_reset [get_ports rst_n]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set test_controls [get_ports {scan_en test_mode}]
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set control_scan_in [get_ports {scan_in[19]}]
set control_scan_out [get_ports {scan_out[19]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $samples
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_reset
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_scan_in
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_controls
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $register_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $control_scan_in
set_load 0.020 $beams
set_load 0.010 $core_scan_out
set_load 0.010 $register_outputs
set_load 0.010 $control_scan_out

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core clock ports
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 16.0 $samples
set_input_delay {*}$core -min 0.0 $samples

set_output_delay {*}$core -max 16.0 $beams
set_output_delay {*}$core -min 0.0 $beams

set_input_delay {*}$core -max 16.0 $core_reset
set_input_delay {*}$core -min 0.0 $core_reset

set_input_delay {*}$core -max 16.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 16.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

set_input_delay {*}$core -max 16.0 $test_controls
set_input_delay {*}$core -min 0.0 $test_controls

# Control clock ports
set control [at_mean_arrival reg_clk]

set_input_delay {*}$control -max 16.0 $register_inputs
set_input_delay {*}$control -min 0.0 $register_inputs
set_output_delay {*}$control -max 16.0 $register_outputs
set_output_delay {*}$control -min 0.0 $register_outputs

set_input_delay {*}$control -max 16.0 $control_scan_in
set_input_delay {*}$control -min 0.0 $control_scan_in
set_output_delay {*}$control -max 16.0 $control_scan_out
set_output_delay {*}$control -min 0.0 $control_scan_out

# Register port crossing
# The core side reads the held request fields only after the request level has passed its two-flop synchronizer, so they get one core period.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning, and the synchronizers and held fields make it safe.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The control side captures the held read data and the acknowledge only through its synchronizer, so one core period bounds them too.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between the asynchronous clocks has no meaning, and the synchronizers and held data make it safe.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Core reset pin into the control domain
# In test mode the rst_n pin reaches the control domain through the core reset synchronizer's bypass, as the data input of the control side's two-flop copy of the core reset.
# The tester holds it through the shift, so it gets the port budget of one 40 ns shift period, not the core-to-control bound above.
set_max_delay 40.0 -ignore_clock_latency -from $core_reset -to [get_clocks reg_clk]
