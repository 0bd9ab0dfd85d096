Whole sign-off from a clean checkout
====================================

``make signoff`` in a fresh clone of commit 302685b with ``build/`` empty: synthesis, both
levels through floorplan, grid, placement, scan, clock trees, routing, the repair on extracted
wires, GDS and hand-off views, then sign-off of the partition and of the top, then
``make checks check-bad``. It ended with exit 0 after 50 minutes 48 seconds on this machine.

.. image:: 008-clean-signoff-pass.png

.. image:: 008-partition-routed.png

The routed top, and the routed partition (2,845 x 508 um) with its weight SRAM at the west end,
the two covariance SRAMs facing each other across the middle band and the coefficient SRAM at
the east end.

Lines of the run::

    SIGNOFF PASS slc_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS crinum_slc: 31 passed; not applicable: frozen, rebuilt, faults
    levels | slc_partition | build/signoff/slc_partition/report.json says PASS
    port_skew/func/slow_1p08V_125C/clk | 0.24737 ns (at most 0.5), u_output_merge/out_data[7]$_DFF_PN0_/CLK at 2.449, mean 2.696; 0 of 58 port registers over
    drop/VDD | 0.73575 % (at most 1.5), 8.83 mV at clkbuf_leaf_5_clk (3170.38, 1092.91)
    check-bad: every check failed on its bad input

Both ``record`` checks compared the run with ``runs/signoff.csv`` and passed, so the run
repeats the figures recorded by run 007 and its top rebuild.

===================================  =====================  ======================
Item                                 Partition              Top
===================================  =====================  ======================
Setup WNS, slow, 5% OCV              +1.147 ns              +0.844 ns
Hold WNS, fast                       +0.135 ns              +0.123 ns
Clock insertion / skew, slow         1.811 / 0.152 ns       2.696 / 0.350 ns
Port skew, slow                      0.072 ns               0.247 ns
Static drop                          0.08% (block pins)     0.74% (strap ends)
Power on the workload                36.2 mW                155.0 mW in all
Standard-cell area, routed           443,385 um2            340,320 um2
DRC markers, router violations       0, 0                   0, 0
===================================  =====================  ======================

Own checks on the same layouts: flat timing across the hierarchy +0.827 ns setup (slow) and
+0.100 ns hold (fast) in both modes; scan shift intact through 4 and 20 chains; 14 of 14
control outputs known after reset, RTL and netlist; hold buffers 3.86% and 5.04%; worst clock
slew 0.131 ns and 0.136 ns at the slow corner, under 0.150 ns at every corner; channels
28.56 um; feed points as the configuration lists them; every cell approved.

Left as they are
----------------

The partition's registers sit at 1.818 ns at the slow corner by the ECO stage's measure,
against the 1.90 ns target: its root pad is already the smallest buffer. The top sizes its
partition pin drivers to the registers that it sees, and the flat timing above includes the
difference. The top's registers spread over 0.41 ns at the slow corner, the east column's
earliest, against 0.15 ns in run 005; sign-off's port skew passes with it. The hold repair on
extracted wires raised the hold buffers from 3.2% and 1.6% to 3.86% and 5.04%. Metal density
was not checked.

The strict antenna deck of run 006 ran on this top GDS, partitions included, in 20 minutes and
reported no item. As there, it was not tried on a layout with a known antenna fault.
