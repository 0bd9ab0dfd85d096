# Deliberate bad input: the scan shift constraints with 39 ns of setup uncertainty on the 40 ns core clock, which no register path meets
source constraints/crinum_slc_shift.sdc
set_clock_uncertainty -setup 39.0 [get_clocks clk]
