# Verilog netlist of a placed or routed database, for the scan shift, reset and equivalence checks

read_db $::env(DB)
write_verilog $::env(NETLIST)
