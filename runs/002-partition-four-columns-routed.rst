Partition at four columns, floorplan to sign-off timing
=======================================================

This run took the first full-size partition netlist (four MAC columns, 24,147 cells after
synthesis, 4,108 flops) from the floorplan through clock tree, routing, GDS and the timing views,
and ran sign-off's ``slack``, ``electrical`` and ``clocks`` groups on it. It decided the clock
insertion target and showed that the stages close timing with margin. It did not decide the
outline, because the cell count was 34% over the plan's 18,000 and the core came out 3,190 um
long against the plan's 2,655.

Cause and fix
-------------

Three faults stopped the first attempts. Sign-off could not read the DEF ("cannot find VIA
GENERATE rule viaTop1Array"), because the flow used the kit's technology LEF while sign-off
reads the flow platform's, so the flow now uses the platform's. Sixteen ports were wired
straight to logic, which failed the port-buffer rule, so placement now buffers every port.
Nets named like an instance and diodes with bare brackets lost their parasitics in sign-off's
SPEF reader, which made the clock look 0.27 ns early; the route stage now renames them and
stops if either pattern is left.

The bare tree needed about 1.47 ns over a 3.2 mm partition, so the fixed insertion target was
set at 1.70 ns and the tree is padded at its root. The SRAM clock pins are taken off the tree
and driven from an earlier tap.

Figures
-------

================================  ==============  ==============
Item                              Placement       Sign-off
================================  ==============  ==============
Setup WNS, slow (ns)              +0.116          +0.974
Hold WNS, slow (ns)               -0.680 (ideal)  +0.363
Hold WNS, fast (ns)                               +0.116
Clock insertion, slow (ns)                        1.647
Clock skew / port skew (ns)                       0.140 / 0.090
Clock slew (ps)                                   53
Router violations                                 0
Hold buffers, share of cell area                  4.3%
================================  ==============  ==============

From ``build/signoff/partition_timing/report.json``::

    setup_slack_func_slow_1p08V_125C_ns 0.973579
    hold_slack_func_fast_1p32V_m40C_ns  0.115977
    clock_arrival_clk_func_slow_1p08V_125C_ns 1.647
    verdict PARTIAL (slack, electrical, clocks only)

Not checked
-----------

DRC and LVS of the GDS, flat timing with the top, and the rest of sign-off were not run. The
global router reported 40 gcell edges over the reduced capacity, each with free tracks left.
