Release 2.2: a metal-only change
================================

This run makes revision 1 of the full-rate top: per-partition clip flags in ``STATUS`` bits
15:12 and the revision 1 in ``ID`` bits 7:4, wired from 2.1's spares on 2.1's routed top by a
flow stage (``flow/top/eco_metal.tcl``, ``make PRODUCT=full_rate_eco1``). The RTL, model and
testbench changes are patches in ``eco/``, applied to a copy in ``build/full_rate_eco1/source``,
and the copy was synthesized at the full-rate top's settings. The stage ran on the database that
make builds from the committed scripts, whose DEF is run 017's. Sign-off then ran on the changed
top with ``--record``, which wrote the revision's rows of ``runs/signoff.csv``, and passed. The
figures below are this run's. The commits are 247aee4 to 0478df5.

The rewired part of the top, with the changed metal in red and the used spares in blue (the
window takes the three used groups and 60 um around them; the nets to the clip status registers
run on north out of it):

.. image:: 019-top-eco.png

Three first attempts that failed
--------------------------------

The first run stopped at the first spare pin::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_03_inv_1

The placement stage marks every spare and tie net dont_touch, so that no repair touches them.
The stage now lifts the mark for each edit and puts it back, so the used spares stay marked.

The second run wired everything, and sign-off's equivalence failed on five registers::

    fail registers: 5 of 2682 registers' next states differ from the synthesised netlist:
    u_reg_file.access_rdata[12], u_reg_file.access_rdata[13], u_reg_file.access_rdata[14],
    u_reg_file.access_rdata[15], u_reg_file.access_rdata[4]

The stage had taken ``u_reg_file/_0265_`` as the ``STATUS`` read decode and ``_0421_`` as the
``ID`` read decode. A first search for those nets had compared functions over too few samples:
``_0265_`` is the decode AND ``sticky[3]``, read bit 3's term. ``scripts/eco_signals.py`` now
proves every decode net that the stage reads over all 2^18 values of the access fields, under two
fills of every other register, and the stage runs it first. It fails on ``_0265_``
(``make check-bad-eco``). The ``STATUS`` read is now built from the read-page and index decodes
with a spare ``nand2`` and inverter, and the ``ID`` read with an ``a21oi``, so the change takes 27
spares where the specification's mapping foresaw 23. The clip flag registers matched at the first
attempt: sign-off's equivalence paired ``spare_03_flop_0`` and the others with
``u_reg_file.clip_flags[0]`` to ``[3]`` by itself, with no entry.

The router then moved three nets that the change did not rewire (``net5441``,
``u_reg_file/_0043_`` and ``u_reg_file/_0302_``), by a few microns on Metal2 and Metal3, to make
way. Holding every other net as fixed wire stopped the router instead::

    [ERROR DRT-0073] No access point for spare_03_and2/X (sg13g2_and2_1). 4 pins have none
    (sg13g2_and2_1/X FS: 1, sg13g2_inv_2/Y FS: 1, sg13g2_or2_1/X FS: 1, sg13g2_sdfrbpq_1/Q N: 1).

2.1's router laid those three nets' Metal2 over spare outputs, which were open then. The stage
now holds every net as fixed wire except the ones that it rewires and the 260 whose wires cross a
used group, and lists both in ``eco_nets.tsv``. The router moved the same three nets and no
other. ``scripts/compare_wires.py`` compares the two DEFs net by net and passes only if no net
outside that list has other wires; it fails on the list with one net left out.

The change
----------

The stage found its clock leaves, resets, scan enables and chain links by query::

    eco_metal: spare_03 on clknet_leaf_142_clk (6 sinks), reset net5152, scan enable net2161, chain u_solver/floor_q\[19\]$_DFFE_PP_ -> spare_03_flop_0 -> spare_03_flop_1 -> u_reg_file/sticky\[1\]$_DFF_PN0_
    eco_metal: spare_02 on clknet_leaf_128_clk (6 sinks), reset net5537, scan enable net2129, chain u_reg_bridge/held_rdata\[2\]$_DFFE_PP_ -> spare_02_flop_0 -> spare_02_flop_1 -> u_reg_file/cfg_out_shift\[0\]$_DFFE_PN0P_
    eco_metal: 27 spares wired, 58 nets with changed pins
    eco_metal: 18492 nets held as fixed wire, 260 crossing a used group left free

The groups are the ones that the specification maps: ``spare_03`` (flags 0 and 1, read bit 12),
``spare_02`` (flags 2 and 3, read bit 14) and ``spare_00`` (the ``STATUS`` read, read bits 13 and
15, ``ID`` bit 4). Routed timing did not call for nearer ones. The stage writes the map,
``spares_used.tsv``; its lines, with the RTL signal that each spare stands for, are in the
specification's section Revision 1. The free list, ``spares.tsv``, holds 585 spares. Detailed
routing of the changed nets took 0.8 s and ended with no violation and no antenna fault, so no
diode was used. The whole stage takes about 5 s.

Sign-off's frozen check, against 2.1's routed DEF::

    PASS  frozen       5 of 5 items passed, 193 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=61

and the verdict::

    SIGNOFF PASS crinum_slc_full_rate_eco1: 31 passed; not applicable: rebuilt, faults, record

Masks
-----

``make check-masks`` (``scripts/mask_diff.py``) compared 2.1's and 2.2's top GDS layer by layer,
in 27 s::

    PASS mask_diff: 10 layers differ, all metal or via: Via1.drawing 19/0, Metal2.drawing 10/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0, TopVia1.drawing 125/0, TopMetal1.drawing 126/0

==========  ========  ===============  ================
Layer       GDS       XOR area (um²)   Differing shapes
==========  ========  ===============  ================
Via1        19/0      2.0              66
Metal2      10/0      346.7            287
Via2        29/0      10.7             299
Metal3      30/0      410.8            185
Via3        49/0      3.7              102
Metal4      50/0      541.4            74
Via4        66/0      1.7              46
Metal5      67/0      97.0             24
TopVia1     125/0     0.4              2
TopMetal1   126/0     245.8            1
==========  ========  ===============  ================

Every other layer is equal: the base layers, the contacts and Metal1, whose only new shapes are
Via1 enclosures inside the cells' own pins. The check fails on a copy of 2.1's GDS with one
inverter moved 2.4 um (five base layers differ) and passes on one with a Metal2 wire taken away.
``scripts/compare_wires.py`` counts the same from the DEFs: 61 nets with other wires, 27 of them
new and 58 with changed pins, on Metal2 to TopMetal1 and Via1 to TopVia1, and the supply wiring
unchanged.

Before and after
----------------

Sign-off figures of the top, run 017 (2.1) against this run, as ``scripts/compare_reports.py``
writes them from the two reports:

=========================================  ============  ============  ======
Figure                                     2.1, run 017  2.2, run 019  Change
=========================================  ============  ============  ======
Setup slack, func, slow (ns)               1.223         0.935         -0.288
Setup slack, func, typ (ns)                2.712         2.712         0
Setup slack, func, fast (ns)               3.207         3.207         0
Setup slack, shift, slow (ns)              7.354         7.353         0
Setup slack, shift, typ (ns)               7.802         7.801         0
Setup slack, shift, fast (ns)              8.055         8.055         -0.001
Hold slack, func, slow (ns)                0.414         0.414         0
Hold slack, func, typ (ns)                 0.232         0.232         0
Hold slack, func, fast (ns)                0.136         0.136         0
Hold slack, shift, slow (ns)               0.414         0.414         0
Hold slack, shift, typ (ns)                0.232         0.232         0
Hold slack, shift, fast (ns)               0.136         0.136         0
Clock skew at the top's registers (ns)     0.118         0.118         0
Clock latency, slow (ns)                   2.633         2.633         0.001
Port skew (ns)                             0.064         0.064         -0.001
Clock slew at register pins, typical (ps)  72.468        72.468        0
Wire length (um)                           1,738,869     1,744,431     5,562
Vias                                       158,299       158,567       268
Cell area (um²)                            352,046       352,046       0
Placed cells                               19,851        19,851        0
Power on the workload (mW)                 181.038       181.057       0.02
Static drop, worst rail (%)                0.494         0.494         0
DRC violations                             0             0             0
=========================================  ============  ============  ======


Only one slack moved by more than a picosecond: setup at the slow corner in ``func`` mode, which
fell by 0.288 ns. Its worst path is now a changed one::

    Startpoint: u_reg_file/idle_captured[3]$_DFF_PN1_
    Endpoint: u_reg_file/access_rdata[13]$_DFFE_PN0P_
         1   36.9013    0.2461    0.4165    9.5603 ^ spare_00_mux2/X (sg13g2_mux2_1)
                                            0.9350   slack (MET)

The read mux of bit 13 sits in ``spare_00``, about 150 um south of the read-data registers, and
drives 37 fF of wire back to them. Bit 4's ``a21oi`` and inverter in the same group come next at
+0.948 ns. 2.1's worst path, the same read path to ``access_rdata[6]``, is unchanged. Clock skew,
latency and slew at the registers are 2.1's to the picosecond. The flow's own figures for the
changed paths, at the slow corner on global routes before detailed routing and extracted after:

=====================================  =========================  ====================
Endpoint                               Global routes, slow        Extracted, slow
=====================================  =========================  ====================
``access_rdata[4]`` (``ID`` bit 4)     +1.61 ns                   +0.82 ns
``access_rdata[12]``                   +2.11 ns                   +1.47 ns
``access_rdata[13]``                   +1.60 ns                   +0.81 ns
``access_rdata[14]``                   +1.98 ns                   +1.14 ns
``access_rdata[15]``                   +2.01 ns                   +1.02 ns
flag flops, ``D``                      +4.70 to +4.76 ns          +4.38 to +4.45 ns
=====================================  =========================  ====================

Global routes read these paths about 0.8 ns better than extraction did. The cause was not traced
further, since every changed path kept over 0.8 ns once extracted. At the fast corner the flops' shortest paths, the scan links included, hold by 0.19 ns
(``spare_03_flop_1/SCD``, ``spare_02_flop_1/SCD``) to 0.34 ns, so no spare was needed for hold.

Function of the patched copy
----------------------------

Sign-off's function checks on the patched copy: the bench's 12 runs pass (the new run
``clip_flags`` among them), coverage is 100% of lines and 99.5% of branches (the three branches
missed are 2.1's), and the mutants score 29 of 30 (control 19 of 20). The two survivors of the
draw are 2.1's (``slc_recip.sv`` line 93 and ``slc_solver_link.sv`` line 81); of its mutants, four
fell in the register file, all in 2.1's lines, and none in the new logic. Faults were therefore
put into the new logic by hand, one at a time, and the whole bench run on each in a scratch
folder: all 13 were caught. The five that only ``clip_flags`` catches are kept as bad RTL in
``tests/cases/mutants/eco1`` (a clear that wins over a set, a set lost in a write's cycle, flags
a cycle before ``CLIPPED``, writes to any register clearing them, two partitions swapped), and
``make bench-eco1-bad PRODUCT=full_rate_eco1`` builds the bench on each and requires the run to
fail; it did on all five (9 minutes with two builds side by side). The unit testbenches pass on
the patched copy at two and four columns.

Own checks
----------

All on the changed top, with ``make PRODUCT=full_rate_eco1 checks check-bad report-cells``:

* Scan: 20 of 20 chains shift intact (17,154 flops) and follow the chain file. Chain 18, a ``clk``
  chain, grows from 862 to 866 flops. The check fails on a chain file with the two ``spare_03``
  flops swapped.
* Four-state reset: 23 of 23 watched signals known after reset on the netlist, the four clip
  flags and the next values of the five changed read bits among them, and 16 of 16 on the RTL.
* Flat timing across the hierarchy: setup at slow +0.728 ns, hold at fast +0.128 ns, as in 2.1
  (the worst paths lie inside the partitions).
* Clock slew: worst tree pin 0.138 ns at slow, as in 2.1; the new flops' leaves drive 8 sinks.
  The top's registers, the new flops among them, take their clock 2.668 to 2.799 ns after the
  root at slow, against the partitions' 2.677 ns aim, as in 2.1.
* Hold buffers: 1.97% of 343,201 um² (the used spares now count as logic), approved-cell audit,
  channels (28.56 um), feed points, the hand-off view, name and map checks: pass.
* Spares: ``PASS check_spares: ... 34 groups, 585 free and 27 used spare cells, reach 226.5 um to
  a complete group with no used cell and 142.6 um to a group with free cells``. Every used spare
  is off its tie, driven and loaded, in 2.1's place and marked. The check fails on a copy with
  ``spare_03_or2/B`` put back on ``spare_03_low``.
* The decodes (``eco_signals.py``), the nets routed again (``compare_wires.py``), the abstract
  against 2.1's (``compare_footprints.py``: 181 pins and 262 shapes on the same layers and places)
  and the mask list (``make check-eco``) pass, and each fails on its bad input.

Not done: the reach to a complete free group is 226.5 um for 174 registers at the south end of
the west column, over the 150 um that 2.1's cover gave, since the three groups beside the register
file are now partly used. The spare check holds the limit on the reach to a group with free cells
there and reports the other figure. No density or strict antenna deck was run on 2.2's GDS.
