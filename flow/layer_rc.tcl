# Wire parasitics against the extracted routed partition, after the platform's. Its layer
# figures put Metal5 at half of what extraction gives, so long nets, which the router takes up
# to Metal5, were repaired against half their load; capacitance of Metal2 to Metal5 is fitted
# by scripts/rc_fit.py over the signal nets longer than 20 um. Clock nets came out at 3.34 ohm
# and 0.128 fF a micron against the platform's 2.49 and 0.145, and the tree is built at the
# slow corner, whose extraction has 1.12 times the capacitance. Run 006 has the figures.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.245E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.973E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.121E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.732E-04
set_wire_rc -clock -resistance 3.34E-03 -capacitance 1.44E-04
