rtl/slc_pkg.sv
rtl/slc_clock_gate.sv
rtl/slc_solver_mult.sv
rtl/slc_recip.sv
rtl/slc_solver_normalise.sv
rtl/slc_solver_regfile.sv
rtl/slc_solver_sequencer.sv
rtl/slc_solver_engine.sv
rtl/slc_solver_link.sv
rtl/slc_solver.sv
tb/sg13g2_slgcp_1.sv
tb/unit/slc_solver_tb.sv
