Integration notes
=================

crinum-slc is delivered as one hard block, ``crinum_slc``, of 3,104.16 x 2,226.42 um (1.394:1,
long side west to east). The channelizer sits on its west edge and the beam packetizer beyond its
east edge, and the register port and the test pins are on its south edge. Inside it are four
placements of the hard partition ``slc_partition`` (2,743.20 x 527.10 um, all R0, at x 295.20 um
and y 15.12, 570.78, 1,126.44 and 1,682.10 um), which the chip never sees on its own. The
behaviour at the pins is given in :doc:`interface`.

These notes go out with release 2.0, which adds the full-rate product at four MAC columns
(section Full-rate product) and leaves 1.x's block as it is. Everything before that section
describes 1.x. Its last release is 1.1, whose sign-off run is run 012: ``make signoff`` with the
release bars in a fresh clone of commit 9a7ad2a (the run record *Release 1.1: hand-off SDC that
reads on its own*). Release 1.0's run was run 010, on commit 24ad459. The layout, netlists, LEF
and Liberty views of both releases are the same files as run 009's, so the figures below, which
name run 009, hold for 1.1 unchanged; 1.1 differs from 1.0 in its hand-off SDC files, which name
their reference pins outright. Run 009 is the build of
commit 6ddafec from an empty build folder (the run record *Top at 1.4:1 and a top tree balanced on
extracted wires*). A few figures are in no report of that run, and those are marked "measured for
these notes from run 009's views".

Pins
----

Signal pins lie at the die edge on Metal2 to Metal5, 0.72 x 0.2 um on the west and east edges and
0.2 x 0.72 um on the south edge. The table gives the centre of each pin along its edge, read from
run 009's LEF view of the block.

=====================  =========  ========================  ============================
Pins                   Edge       Layer (bits)              Centre along the edge (um)
=====================  =========  ========================  ============================
``clk``                west       Metal5                    y 1,087.38
``rst_n``              west       Metal3                    y 1,087.38
``in_valid``           west       Metal5                    y 1,086.54
``in_data[31:0]``      west       Metal3 (19), Metal5 (13)  y 1,084.02 to 1,142.82
``out_valid``          east       Metal3                    y 1,101.66
``out_data[15:0]``     east       Metal3 (8), Metal5 (8)    y 1,126.86 to 1,132.74
``reg_rst_n``          south      Metal2                    x 128.16
``reg_req``            south      Metal2                    x 131.04
``reg_ack``            south      Metal2                    x 143.52
``reg_clk``            south      Metal2                    x 162.72
``reg_we``             south      Metal4                    x 163.68
``reg_rdata[31:0]``    south      Metal2 (19), Metal4 (13)  x 133.92 to 166.56
``reg_wdata[31:0]``    south      Metal2 (18), Metal4 (14)  x 167.52 to 183.84
``reg_addr[15:0]``     south      Metal2 (6), Metal4 (10)   x 174.24 to 189.60
``scan_in[19:0]``      south      Metal2 (10), Metal4 (10)  x 195.36 to 279.84
``test_mode``          south      Metal2                    x 225.12
``scan_en``            south      Metal2                    x 232.80
``scan_out[19:0]``     south      Metal2 (10), Metal4 (10)  x 237.60 to 272.16
``VDD``, ``VSS``       whole die  TopMetal1                 full-height straps (Layers and power)
=====================  =========  ========================  ============================

Port budgets
------------

The block was timed in two modes, ``func`` and ``shift``, at the slow (1.08 V, 125 °C), typical
(1.20 V, 25 °C) and fast (1.32 V, -40 °C) corners, with a derate of 5% on cells and wires, early
and late. The table gives the maximum input and output delays of the constraints. Every minimum
delay is 0 ns, and the drivers and loads are the same in both modes.

===================================================================  ===========  ========  =========  ================
Pins                                                                 Clock        ``func``  ``shift``  Driver or load
===================================================================  ===========  ========  =========  ================
``in_valid``, ``in_data``                                            ``clk``      3.8 in    16.0 in    ``sg13g2_buf_4``
``out_valid``, ``out_data``                                          ``clk``      4.6 out   16.0 out   20 fF
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[18:0]``             ``clk``      3.4 in    16.0 in    ``sg13g2_buf_4``
``scan_out[18:0]``                                                   ``clk``      3.4 out   16.0 out   10 fF
``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  ``reg_clk``  16.0 in   16.0 in    ``sg13g2_buf_4``
``scan_in[19]``                                                      ``reg_clk``  16.0 in   16.0 in    ``sg13g2_buf_4``
``reg_ack``, ``reg_rdata``, ``scan_out[19]``                         ``reg_clk``  16.0 out  16.0 out   10 fF
``clk``, ``reg_clk``                                                                                   ``sg13g2_buf_8``
===================================================================  ===========  ========  =========  ================

The sample and beam budgets are the requirement's, because the channelizer is adjacent and the
packetizer is across the die. The register port gets 16 ns, and every other pin 40% of its
clock's period (3.4 ns in ``func``, 16 ns in ``shift``). ``scan_en`` and ``test_mode`` are held at
0 in ``func`` and at 1 in ``shift``. In ``shift`` the ``rst_n`` pin also reaches the control
domain through the reset bypass, and that path is bounded at 40 ns.

Each delay counts from the clock as it arrives at the block's registers. The project's SDC files
of both levels (``constraints/``) source the sign-off command's SDC procedures and take, through
``at_mean_arrival``, the register clock pin nearest the mean insertion as the reference pin. The
hand-off SDC files name that pin outright, as chosen on the routed layout at all three corners, and
read in any SDC reader: ``u_solver/u_engine/u_regfile/x_q[1][11]$_DFFE_PP_/CLK`` for ``clk`` and
``u_reg_bridge/held_wdata[25]$_DFFE_PP_/CLK`` for ``reg_clk`` at the top, and
``u_covariance/wdata[25]$_DFFE_PP_/CLK`` in the partition. The budgets therefore hold as written when the chip's registers at the other end of a path see the
clock together with the block's, which balancing by the insertion under Clocks gives. Sign-off met
every budget in both modes at all three corners in run 009, with a worst setup slack of +1.072 ns
(slow) and a worst hold slack of +0.140 ns (fast) at the top.

Inside the block each partition is timed on its own against a boundary budget that splits the core
period at half, 4.25 ns in ``func`` and 20 ns in ``shift`` on every pin, with ``sg13g2_buf_4``
drivers, 20 fF loads and ``sg13g2_buf_8`` on its ``clk`` pin (:doc:`budgets`, section Partition
ports). Its pins are on its west edge except ``beam_valid`` and ``beam_data``, which are on its
east edge, all on Metal3 and Metal5.

Clocks
------

``clk`` enters on the west edge and ``reg_clk`` on the south edge. They are asynchronous, and the
only crossing is the register port's, through two-flop synchronizers. The paths between the clocks
are bounded at 8.5 ns and hold between them is not checked, so the chip need not relate the two
clocks.

===========  ==================  ==================  ===========================  ================
Clock        ``func`` period     ``shift`` period    Uncertainty, setup and hold  Driver
===========  ==================  ==================  ===========================  ================
``clk``      8.5 ns (117.6 MHz)  40 ns (25 MHz)      0.25 ns and 0.05 ns          ``sg13g2_buf_8``
``reg_clk``  40 ns (25 MHz)      40 ns (25 MHz)      0.25 ns and 0.05 ns          ``sg13g2_buf_8``
===========  ==================  ==================  ===========================  ================

The uncertainty is the same in both modes, and it is all the block allows for the chip's jitter and
for the skew that balancing leaves.

The block builds its own trees, and the chip balances each clock pin by the insertion below. It is
counted in ns from the block's clock pin, as minimum to maximum with the mean in brackets
(run 009). The SRAM clock pins are driven about 0.4 ns early on purpose and are not balanced with
the registers.

===================================================  ======  ======================  ======================  ======================
Clock pins                                           Count   Slow                    Typical                 Fast
===================================================  ======  ======================  ======================  ======================
``clk``, the top's registers (a)                     2,585   2.155 to 2.404 (2.328)  1.356 to 1.539 (1.478)  0.909 to 1.051 (0.999)
``clk``, partition clock pins at the top (a)         4       0.726 to 0.813 (0.770)  0.449 to 0.516 (0.484)  0.293 to 0.350 (0.323)
``clk``, a partition's registers from its pin (b)    3,553   1.413 to 1.582 (1.517)  0.909 to 1.029 (0.979)  0.631 to 0.721 (0.681)
``clk``, the partitions' registers, sum (c)          14,212  2.139 to 2.395 (2.287)  1.358 to 1.545 (1.463)  0.924 to 1.071 (1.004)
``clk``, the partitions' registers, flat (d)         14,212  2.103 to 2.361 (2.252)  1.336 to 1.525 (1.442)  0.911 to 1.060 (0.991)
``clk``, SRAM clock pins, sum (c)                    20      1.809 to 1.944 (1.870)  1.141 to 1.234 (1.191)  0.771 to 0.848 (0.814)
``clk``, SRAM clock pins, flat (d)                   20      1.774 to 1.911 (1.836)  1.120 to 1.215 (1.171)  0.757 to 0.837 (0.802)
``reg_clk``, every register (a)                      93      0.421 to 0.433 (0.428)  0.268 to 0.275 (0.272)  0.184 to 0.189 (0.187)
===================================================  ======  ======================  ======================  ======================

Every figure is the arrival of the rising edge with nominal delays (no derate), the functional
constraints and run 009's extracted parasitics, which are the hand-off SPEF files. Each clock pin is
driven with the slew of the ``sg13g2_buf_8`` that the constraints name, 0.064, 0.039 and 0.025 ns
at the three corners (measured for these notes from run 009's views). The rows were obtained as
follows:

* (a) The project's clock check (``make checks``) on the routed top, with the partitions as their
  Liberty views.
* (b) The same check on the routed partition alone. The SRAM clock pins in the partition come at
  1.083 to 1.131 ns at slow, 0.692 to 0.718 ns at typical and 0.478 to 0.498 ns at fast.
* (c) The sum of the two checks' figures: earliest pin plus earliest register, latest plus latest
  and mean plus mean. This is not a flat measurement, and it comes out 0.011 to 0.036 ns later
  than one.
* (d) Measured for these notes from run 009's views: the hand-off netlists of both levels with
  their SPEF, all four partitions at once, timed as in the clock check.

The partition's timing views carry its routed mean insertion, measured with a 0.14 ns edge at its
pin: 1.5038 ns at slow, 0.9888 ns at typical and 0.6969 ns at fast. The top's ECO stage resizes
its tree buffers on extracted wires to bring its registers to the partition pins' mean plus that
figure. Sign-off's clock arrivals in run 009 are the same in ``shift`` as in ``func`` at every
corner. Its own timing put the mean ``clk`` arrival at 2.278, 1.448 and 0.982 ns at the three
corners, and its port-skew check found the 57 ``clk`` port registers within 0.125 ns of that mean
at slow and the 86 ``reg_clk`` port registers within 0.006 ns of 0.418 ns.

As an example, take a chip register by the west edge that launches ``in_data`` and gets the clock
3.0 ns after the chip's root at the slow corner. The chip should then deliver ``clk`` to the
block's pin at about 3.0 - 2.28 = 0.72 ns, so that the block's registers see the edge with it, and
the 3.8 ns input budget then holds as written.

Layers and power
----------------

Partition signals use Metal1 to Metal5, and the top routes up to TopMetal1 (sign-off found no net
above it at the top in run 009). TopMetal2 is left entirely to the chip. The top's LEF view
obstructs Metal1 to TopMetal1 over the whole die, so the chip reaches the supply pins from
TopMetal2.

The supply pins are TopMetal1 straps, VDD and VSS in turn, which run the whole height of the die.
In run 009's LEF view every strap is one pin shape of its net. Over each partition the straps lie
on the partition's own TopMetal1 straps (35 of VDD and 36 of VSS), and the top adds Metal5 straps
in its columns and in the channels between partitions.

=======  ======================  ============================  ==========  ==========
Net      Straps                  x of the first and last (um)  Pitch (um)  Width (um)
=======  ======================  ============================  ==========  ==========
VDD      40, y 0 to 2,226.42 um  46.56 to 3,041.76             76.8        2.2
VSS      40, y 0 to 2,226.42 um  84.96 to 3,080.16             76.8        2.2
=======  ======================  ============================  ==========  ==========

The chip feeds the straps from its TopMetal2 grid. The block's static drop was computed with the
least feed that such a grid can give: each strap fed only at its two ends, 5 um inside the die's
south and north edges (y 5.00 and 2,221.42 um), which makes 80 feed points for each net. The points
are listed under ``[power]`` in the top's sign-off configuration. ``scripts/feed_points.py`` writes
them from the routed top, and ``make check-feed-points`` checks that the configuration still
matches the straps (passed in run 009, 40 straps and 80 points for each net). A chip grid that
meets the straps there, or more often, gives less drop.

The drop limit of 3% per rail is split between the levels, because their drops add. Each level gets
1.5%, which is 18 mV at 1.2 V, and the locked limits of both levels hold that figure. The block's
limit counts from the straps, so the chip's own drop comes on top of it. The static drops of run
009 from sign-off are these:

===========  ======  =================  =================  ============================================
Level        Limit   VDD                VSS                Supplies in the analysis
===========  ======  =================  =================  ============================================
partition    1.5%    0.112% (1.35 mV)   0.100% (1.20 mV)   ideal on its 35 VDD and 36 VSS TopMetal1 pin shapes
top          1.5%    0.762% (9.15 mV)   0.746% (8.96 mV)   ideal at the 80 feed points of each net
both, added  3%      0.87%              0.85%
===========  ======  =================  =================  ============================================

The worst points lie near mid-height, as far as they can be from the strap ends: at the top, VDD
at (1,330.32, 1,122.15) um and VSS at (811.92, 1,119.27) um, both in the channel between the second
and third partitions. Only static drop was computed, and no dynamic drop or electromigration
analysis was run. Sign-off put the block's power on the testbench's sustained workload at
156.0 mW at the typical corner in run 009, of which each partition takes 36.4 mW.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``reg_rst_n`` the control domain (``reg_clk``).
Both may be asserted asynchronously, and the block synchronizes their release itself, on the second
edge of the domain's clock after the pin rises, or on the third if the first edge meets the rise.
Each pin must be held low for at least 160 ns (4 ``reg_clk`` cycles), alone or together with the
other. While the core is in reset the block ignores beats, and while either domain is in reset no
register request is acknowledged.

``rst_n`` must be the reset that the channelizer sees, because the block takes the first beat after
it as channel 0, beat 0 of a frame. Counting the first rising edge of ``clk`` after ``rst_n`` rises
as edge 1, the first beat must not be sampled before edge 8. The block's reset release takes up to
3 edges, and the channelizer's own synchronizer may release a cycle apart from the block's, so the
rule leaves a few cycles of margin. A beat sampled earlier may be lost.

A core reset alone clears ``CTRL.RUN``, ``CFG``, ``STATUS``, ``INTEGRATION``, every counter, the
coefficient bank flags, the solver and every valid flag, and leaves the block stopped.
Channel-samples in flight are lost. The contents of every SRAM (weights, covariance,
coefficients) are kept. The control side goes on working, and a register request in progress is
acknowledged once, after the reset ends.

A control reset alone resets only the control half of the register crossing. It drops ``reg_ack``
and leaves the registers, the streams and the SRAMs alone. A request pending at the reset may or
may not take effect and is never acknowledged, and a request raised in the first ``reg_clk`` cycle
after the reset ends is carried out normally. The full rules are in :doc:`interface`, section
Resets.

In run 009 the project's four-state reset check found all 14 control outputs known for 2,000 ns
after a 160 ns reset, on the RTL and on the routed netlists, and sign-off's testbench passed its
core reset, control reset and reset sweep runs.

Scan
----

The block has full scan in 20 chains, stitched after placement. ``scan_en`` high shifts the chains,
holds every SRAM enable low and enables every clock gate. ``test_mode`` high lets each reset pin
drive its flops directly. Both are 0 in functional operation, and the tester holds both at 1 while
it shifts at 25 MHz on both clocks. The project's scan shift check of run 009 counted the chains
below and shifted a pattern through every chain of the routed netlists intact. That check
simulates the cells without delays.

=======================================  ======================  ===========  ==========================
Chains (``scan_in``, ``scan_out`` bits)  Domain                  Clock        Flops in each chain
=======================================  ======================  ===========  ==========================
0 to 3                                   ``u_partition0``        ``clk``      888, 888, 888, 889
4 to 7                                   ``u_partition1``        ``clk``      888, 888, 888, 889
8 to 11                                  ``u_partition2``        ``clk``      888, 888, 888, 889
12 to 15                                 ``u_partition3``        ``clk``      888, 888, 888, 889
16 to 18                                 top, core domain        ``clk``      861, 862, 862
19                                       top, control domain     ``reg_clk``  93
=======================================  ======================  ===========  ==========================

That is 16,890 flops in all. Sign-off timed only ``func`` (both pins at 0) and ``shift`` (both at
1), and in ``shift`` its worst setup slack at the top was +7.349 ns at slow in run 009. Capture
with ``test_mode`` at 1 and ``scan_en`` at 0 was not timed as a mode of its own, and the project
made no test patterns and has no fault coverage figure.

Fill, density and antennas
--------------------------

The block is delivered without metal fill. Its rows are filled with the kit's plain fill cells
(``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``) and nothing else is added. It has no decap cells,
because the kit's decap cells break rule M1.b. Sign-off's DRC does not check density (it
reports "density was not checked"), so density and metal fill are the chip's to check and do. The
block's SPEF and timing views include no fill capacitance.

To size the chip's fill, ``make report-density`` runs the kit's density deck on the hand-off GDS
of the top, with the partitions and SRAMs in it. On run 010's GDS it gave these global densities,
and no layer is over its maximum:

==========  ==========  ==================
Layer       Density     Kit's minimum
==========  ==========  ==================
Activ       33.6%       35%
GatPoly     21.2%       15%
Metal1      29.2%       35%
Metal2      18.2%       35%
Metal3      22.0%       35%
Metal4      21.7%       35%
Metal5      19.1%       35%
TopMetal1   7.6%        25%
TopMetal2   0%          25%
==========  ==========  ==================

The deck also found 26 to 31 windows of 800 x 800 um on each of Metal2 to Metal5 under the 25%
local minimum (M2Fil.h to M5Fil.h). Every layer from Activ to TopMetal2 except GatPoly therefore
needs the chip's fill over the block.

The full-rate block, release 2.1 with its spare cells (run 017's hand-off GDS,
``make report-density PRODUCT=full_rate``, 32 minutes), reads much the same: Activ 33.8%,
GatPoly 21.1%, Metal1 29.4%, Metal2 18.1%, Metal3 21.7%, Metal4 21.6%, Metal5 19.1%, TopMetal1
11.8% (its straps are wider) and TopMetal2 0%, with 28 to 32 windows under the local minimum on
each of Metal2 to Metal5. It needs the chip's fill on the same layers.

Sign-off's antenna check found no net that breaks a rule at either level in run 009. The kit's
antenna deck counts a gate as protected when any diode joins its net through a higher metal. A
copy of the deck in which only a diode on the gate's own net counts was run by hand, outside the
flow, on run 010's top GDS with the partitions in it (30 minutes), and it reported no item.
``make report-antenna-strict`` now makes that copy at run time and runs it on the top's hand-off
GDS. Its bad input in ``make check-bad`` is a small layout whose gate carries a Metal2 plate with
its only diode joined on Metal3, which the copy reports and the kit's deck passes. On the
full-rate block's GDS of release 2.1 (run 017, with the partitions in it) the copy reported no
item in any of its 31 rules, in 27 minutes. The LEF view
gives antenna figures for every signal pin (measured for these notes from run 009's views). Each
output gives the diffusion area of its driver, at least 0.707 um². Of the 109 inputs only
``test_mode`` has a diode inside the block, and the other 108 give only their gate area, at most
2.054 um² (``scan_en``), so the chip's own antenna check covers its wires into them.

What sign-off did not cover
---------------------------

* metal density, as above, and antennas by the stricter copy of the kit's deck, which are not part
  of ``make signoff``
* the SRAMs' insides, which DRC and LVS treat as black boxes (the kit's macros), and the partition
  inside the top's DRC and LVS, where it is checked by its own run
* flat timing across both levels, since sign-off times the top with the partition's Liberty views
  (the project's flat check gave +0.627 ns setup at slow and +0.023 ns hold at fast in run 009)
* equivalence and the RTL comparison with ``scan_en`` or ``test_mode`` at 1, and the scan outputs
* a full proof in the RTL comparison, where 241 of 11,941 compare points of the partition and 61 of
  8,716 of the top rest on 20,000 random cycles (65 of the top's in run 011 and 61 again
  in run 012, on the same netlist)
* the clock crossing in ``shift``, which was not searched, and the crossing's pulse widths and data
  stability, which are left to the testbench
* glitch power, since the activity comes from a simulation without cell delays
* dynamic drop and electromigration
* extraction at the slow and fast corners other than by scaling the kit's nominal rules
  (capacitance times 1.12 and 0.88)
* some LEF58_ENCLOSURE rules, which the router's checker skips, and the spacing of nets with a
  non-default rule, which is held to the LEF's spacing
* the top's LEF and Liberty views, the netlists and the SPEF files of both levels, which sign-off
  does not read (the project's view checks are under Hand-off views)

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure (run 009 unless named)
   * - Input rate at two MAC columns
     - a channel-sample every 48 cycles (2.45 M/s), half the rate of four columns (testbench).
       A backend of 64 chips a polarization across 300 MHz gives each chip 4.69 MHz of band,
       4.69 M channel-samples a second, so a two-column chip carries about half (52%) of its
       share. Such a backend needs about 123 two-column chips a polarization, or the planned
       four-column product, which takes 4.90 M/s and reads ``ID`` 0x534C4303.
   * - Latency, fixed
     - 251 cycles against a limit of 272 at two columns (testbench)
   * - Spread of the top's registers
     - 0.249 ns at slow (2.155 to 2.404 ns). The ECO stage's balancing brings the registers'
       mean onto the partitions' and then stops at 60 buffer resizes. A trial with 240 resizes on
       run 009's routed top left the spread no narrower (0.215 ns by the stage's own figure,
       against 0.204 ns with 60), so the limit is the whole-buffer resizes, not their number.
   * - Hold from ``out_data`` to its port
     - +0.023 ns at fast in the flat check (``out_data[10]``), and +0.148 ns in sign-off, which
       times the partitions by their Liberty views. At fast the output registers get the clock
       0.14 ns before the flat check's reference register, so a chip register clocked later than the
       block's mean takes from this margin.
   * - Static drop with feed at the strap ends only
     - 0.76% of the top's 1.5%
   * - Global route at the top
     - 736 gcell edges over their adjusted capacity (by 935 tracks) before detailed routing, which
       ended with 0 violations
   * - Mutants of the top
     - 12 and 95 survive sign-off's mutant check in run 010 (29 of 30 caught, and 19 of 20 control
       mutants). No stimulus at the pins can show either (:doc:`design_review`, section Mutants
       that no port shows).
   * - Mutants of the partition
     - 11, 13 and 19 can be seen only inside the design, and the checks there catch each of them
       (``make bench-internal-bad``). Control mutant 97, an input flop without its reset, shows at
       no pin and survives within the bar (19 of 20 caught, run 010).

Hand-off views
--------------

``make partition-views`` and ``make top-views`` write the views of each level into
``build/pnr/<level>/views/``. ``make handoff`` copies them into ``build/handoff/slc_partition/``
and ``build/handoff/crinum_slc/``, writes the SDC files of both modes there with the reference pins
resolved on the routed layout, and writes ``SHA256SUMS`` beside them. The GDS files and the
partition's LEF and Liberty views of the set are the same files that sign-off read in run 009
(their SHA-256 sums match its reports); sign-off reads the SDC files in ``constraints/``, from
which the hand-off SDC files are resolved. The set can be checked after it is copied with::

    cd build/handoff && sha256sum -c SHA256SUMS

``make checks`` includes ``check-views``, which times each Liberty view against the routed
netlists with their SPEF at the same corner in ``func``, compares each LEF view with the
routed DEF of its level, and times each level with each hand-off SDC file against the same level
timed with its file in ``constraints/``. Every Liberty arc must be within 30 ps of the layout at the first point
of its tables and within 50 ps with the mode's drivers and loads.

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 36

   * - Files
     - Level, corner, mode
     - Made by
     - Checked in runs 009, 010 and 012 against
   * - ``slc_partition.gds``
     - partition, all, all
     - GDS merge of the routed DEF with the kit's cell and SRAM layouts
     - sign-off's DRC and LVS of the partition (0 markers, 0 faults), and the top's LVS (0 faults at
       the partition's edge)
   * - ``crinum_slc.gds``
     - top, all, all
     - GDS merge, with the partition's GDS as its cell
     - sign-off's DRC and LVS of the top (0 markers, 0 faults), partition as a black box
   * - ``slc_partition.lef``
     - partition, all, all
     - abstract stage on the routed partition
     - ``check-views`` against the routed DEF (size, 282 pins, layers, obstructions), and the top's
       sign-off, which found the Liberty views and the layout of the top agreeing with it
   * - ``crinum_slc.lef``
     - top, all, all
     - abstract stage on the routed top
     - ``check-views`` against the routed DEF (size, 181 pins, layers, obstructions)
   * - ``slc_partition_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - partition, one corner each, ``func``
     - timing view stage, a session for each corner, from the ``func`` constraints without driving
       cells
     - ``check-views``: 155 inputs and 122 outputs, worst arc 28 ps off (slow), and the top's
       sign-off, which times the partitions with them
   * - ``crinum_slc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - top, one corner each, ``func``
     - timing view stage, as for the partition
     - ``check-views`` against flat timing of both levels: 105 inputs (``scan_en`` and
       ``test_mode`` are held by the mode) and 70 outputs, worst arc 19 ps off (slow)
   * - ``slc_partition.v``, ``crinum_slc.v``
     - each level, all, all
     - the route's ECO stage
     - scan shift, four-state reset and flat timing checks on the same netlist written again from
       the final database, and ``check-views``
   * - ``*_slow.spef``, ``*_typ.spef``, ``*_fast.spef``
     - each level, one corner each, all
     - extraction in the timing view session with the kit's nominal rules, capacitance scaled to
       the corner (1.12 at slow, 0.88 at fast) and written in whole picofarads
     - unchecked (the clock, flat timing and view checks read them as the layout, and sign-off
       extracts its own)
   * - ``*_func.sdc``, ``*_shift.sdc``
     - each level, all, one mode each
     - written by hand in ``constraints/``; the hand-off copy is resolved by
       ``scripts/resolve_sdc.tcl`` on the level's routed netlist and hand-off SPEF at all three
       corners (the partitions by their Liberty views at the top): the line that sources the
       sign-off command's SDC procedures is left out, and each ``at_mean_arrival`` is replaced by
       the reference pin that it chose
     - sign-off's constraint checks (on the files in ``constraints/``), and from run 012
       ``check-views``: with the hand-off file, the worst setup and hold slack of every data port at each corner equals
       that with the file in ``constraints/`` within 0.5 ps (1,674 port slacks in the partition,
       1,062 at the top, in each mode)

No Liberty view was made for ``shift``. The top's Liberty views carry the insertion as clock-tree
path arcs of ``clk`` and ``reg_clk``, which were not compared with the insertion under Clocks. The
views folder of each level (``build/pnr/<level>/views/``) also holds the ``func`` SDC without
driving cells from which the Liberty views were made, and the partition's folder holds its
insertion files. Neither is part of the hand-off set.

The approved-cell audit reads the routed DEF from which each netlist is written, and the hold-buffer
check counts the cells that the flow inserted for hold. Both ran in ``make checks`` of run 009.

===========  ==========================================  ==============================================
Level        Approved-cell audit                          Hold buffers (limit 10% of cell area)
===========  ==========================================  ==============================================
partition    60,773 instances, all approved               1,672 cells, 15,664 of 441,959 um², 3.54%
top          60,900 instances, all approved               1,269 cells, 11,659 of 336,727 um², 3.46%
===========  ==========================================  ==============================================

Full-rate product
-----------------

Release 2.0 adds the full-rate product, the same block at four MAC columns, beside release 1.x.
It takes a channel-sample every 24 cycles (4.90 M/s at 117.6 MHz), enough for a backend of 64
chips a polarization, with a fixed latency of 155 cycles from a channel-sample's first input beat
to the last beat of its beams (section Pipeline and latency of :doc:`specification`). ``ID`` reads 0x534C4303 (1.x reads 0x534C4301). Its pins, clocks, modes,
port budgets, register map, resets and scan ports are 1.x's, so everything above holds for it
except the figures in this section. Release 2.1 keeps 2.0's outlines, pins, pin layers, pin order
and hand-off names, and adds spare cells at both levels (section Spare cells below). Its figures
come from run 017 (the run record *Release 2.1: spare cells*), and its sign-off run with the
release bars is run 018 (the run record *Release 2.1: both products from a fresh clone with the
release bars*).

Names
~~~~~

A chip library can hold both products, because the full-rate set carries names of its own. Inside
the build every level keeps 1.x's names, and ``make handoff PRODUCT=full_rate`` renames the views
as it copies them into ``build/full_rate/handoff/``. ``name_map.tsv`` in the set lists every name
that changed.

===============================  ==================================  ======================================
Build name                       Hand-off name                       Where
===============================  ==================================  ======================================
``crinum_slc``                   ``crinum_slc_full_rate``            GDS top structure and library, LEF
                                                                     macro, Liberty cell, netlist module,
                                                                     SPEF design, file names
``slc_partition``                ``slc_partition_full_rate``         the same, and the top's partition
                                                                     instances' master
``crinum_slc_slow`` (and typ,    ``crinum_slc_full_rate_slow``       Liberty library names, which are
fast), ``slc_partition_slow``    (and so on)                         the file names from 2.1 on
``VIA_Via1_XY`` and the other    the same with ``_full_rate``        GDS structures that the GDS merge
via structures of the routed                                         wrote for the router's vias (29)
layouts
===============================  ==================================  ======================================

Kit cells and SRAMs, and every structure below them, keep the kit's names. Instance, net and port
names are unchanged, so the SDC files, the SPEF files and the partitions' instance paths
(``u_partition0`` to ``u_partition3``) read as in 1.x.

The set holds the files of 1.x's set under these names, with ``SHA256SUMS``. ``make checks
PRODUCT=full_rate`` runs 1.x's view checks on the renamed files (Liberty arcs against the layout
at each corner, LEF against the routed DEF, SDC with resolved reference pins against the original)
and two checks of the names. ``check-name-map`` maps every name back and finds both GDS files
equal to the signed-off layouts by KLayout's LayoutDiff, both netlists equal to the routed ones in
ports, instances, masters and connections, and the LEF, Liberty and SPEF files equal as text.
``check-handoff-names`` finds each of the 70 names outside the kit in the set's 22 files ending in
``_full_rate``, or for a Liberty library equal to its file's name, none of them among the 39 names
of 1.x's set, and every kit structure in the GDS files equal to the kit's own. It makes 1.x's set
first, which on a clean build runs 1.x's flow as far as its hand-off. The text compare of LEF,
Liberty and SPEF undoes the rename with the same code that made it, so it cannot see a name that
the rename missed; the names check and the view checks cover those files.

Outline, pins and power
~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ==========================  ==========================
Item                                        Release 1.x (run 012)       Full-rate (run 017)
==========================================  ==========================  ==========================
Block outline                               3,104.16 x 2,226.42 um      3,186.72 x 2,271.78 um
Partitions, all R0, at x 295.20 um          2,743.20 x 527.10 um        2,825.76 x 538.44 um
Partitions' y (um)                          15.12, 570.78, 1,126.44,    15.12, 582.12, 1,149.12,
                                            1,682.10                    1,716.12
Channels between partitions                 28.56 um                    28.56 um
TopMetal1 straps, pitch 76.8 um             40 + 40, 2.2 um wide        41 VDD + 42 VSS, 4.0 um
                                                                        wide
First and last strap (x of its centre)      VDD 46.56 to 3,041.76,      VDD 56.16 to 3,128.16,
                                            VSS 84.96 to 3,080.16       VSS 17.76 to 3,166.56
Feed points at the strap ends               80 a net                    82 (VDD) and 84 (VSS)
Power on the workload, typical              156.0 mW in all             181.0 mW in all
Static drop in the block                    0.76%                       0.49%
==========================================  ==========================  ==========================

Every signal pin stands where it stands on 1.x: the same edge, layer and order, at the same
distance from the die's middle on the west and east edges (so 22.68 um further north, since the
die is 45.36 um taller) and at the same x on the south edge. The pin table under Pins holds for
the full-rate block with that shift. The straps lie at other x positions than 1.x's, because the
partition is wider and its strap pattern starts later, so the chip's TopMetal2 grid and feed
points must follow the full-rate block's own LEF. The drop was computed with the block fed only
at the north and south ends of its TopMetal1 straps, as for 1.x.

Timing and audit
~~~~~~~~~~~~~~~~

==========================================  ==========================  ==========================
Figure (slow corner unless named)           Partition                   Top
==========================================  ==========================  ==========================
Setup slack at 8.5 ns                       +1.041 ns                   +1.223 ns
Hold slack, fast                            +0.113 ns                   +0.136 ns
Flat timing, setup / hold                                               +0.728 / +0.128 ns
Top registers' clock arrival                                            2.668 to 2.799 ns
Approved-cell audit (hand-off netlists)     68,185 instances, all       62,194 instances, all
                                            approved                    approved
Hold buffers (hand-off netlists), share of  4.01%                       1.97%
the standard-cell area without spares
==========================================  ==========================  ==========================

The clock table under Clocks is 1.x's. The full-rate block's insertion is below, with its rows
obtained as listed there, on release 2.1's layout and its extracted parasitics (run 017). It was
measured for these notes with ``make report-clocks PRODUCT=full_rate``, which writes the table to
``build/full_rate/checks/clock_table.txt`` with the SHA-256 of the routed DEF files that it read.
On 1.x's layout the same command gives the table under Clocks figure for figure.

=====================================================  ======  ======================  ======================  ======================
Clock pins                                             Count   Slow                    Typical                 Fast
=====================================================  ======  ======================  ======================  ======================
``clk``, the top's registers (a)                       2,585   2.668 to 2.799 (2.720)  1.679 to 1.754 (1.713)  1.122 to 1.176 (1.150)
``clk``, partition clock pins at the top (a)           4       1.119 to 1.155 (1.138)  0.695 to 0.726 (0.711)  0.460 to 0.489 (0.475)
``clk``, a partition's registers from its pin (b)      3,618   1.441 to 1.632 (1.532)  0.937 to 1.036 (0.988)  0.654 to 0.723 (0.687)
``clk``, the partitions' registers, sum (c)            14,472  2.560 to 2.787 (2.670)  1.632 to 1.762 (1.699)  1.114 to 1.212 (1.162)
``clk``, the partitions' registers, flat (d)           14,472  2.536 to 2.764 (2.647)  1.617 to 1.748 (1.684)  1.104 to 1.202 (1.152)
``clk``, SRAM clock pins from the partition's pin (b)  5       1.087 to 1.160 (1.114)  0.707 to 0.731 (0.720)  0.497 to 0.513 (0.503)
``clk``, SRAM clock pins, sum (c)                      20      2.206 to 2.315 (2.252)  1.402 to 1.457 (1.431)  0.957 to 1.002 (0.978)
``clk``, SRAM clock pins, flat (d)                     20      2.182 to 2.292 (2.229)  1.387 to 1.443 (1.416)  0.948 to 0.993 (0.969)
``reg_clk``, every register (a)                        93      0.393 to 0.397 (0.395)  0.251 to 0.255 (0.253)  0.173 to 0.178 (0.176)
=====================================================  ======  ======================  ======================  ======================

The flat rows lie within 0.024 ns of the sums. The partition's views carry its insertion as
1.5385 ns at slow, 1.0082 ns at typical and 0.7075 ns at fast, measured with a 0.14 ns edge at its
pin.

Spare cells
~~~~~~~~~~~

From release 2.1 the full-rate block carries spare cells for metal-only changes, 46 groups in each
partition and 34 in the top. 1.x has none. A group is 18 cells in four rows about 19 um wide: two
``sg13g2_sdfrbpq_1`` scan flops, two each of ``nand2_1``, ``nor2_1`` and ``inv_2``, one each of
``mux2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``and2_1``, ``or2_1`` and ``buf_4``, an
``sg13g2_antennanp`` diode, and its own ``tiehi`` and ``tielo``. Every register of a level lies
within 150 um (Manhattan) of each cell of some group: 142.9 um at most in the partition and
142.6 um in the top (run 017). In the top, 30 groups stand in the west column and 4 in the east
column. The pictures of run record *Release 2.1: spare cells* frame every group.

Each level's hand-off folder holds its spare list, ``slc_partition_full_rate_spares.tsv`` and
``crinum_slc_full_rate_spares.tsv``: a line a spare with its instance, cell, the lower left
corner in um in the level's own coordinates, and its orientation. Instance names are
``spare_NN_SUFFIX`` (``spare_07_mux2``) and keep their names in the set, so a partition's spare
is ``u_partition2/spare_07_mux2`` in the top's netlist. The tie nets are ``spare_NN_high`` (the
flops' ``RESET_B``) and ``spare_NN_low`` (every other input). Outputs and the diode's pin are
open.

A metal-only change takes the nearest groups from the list. For each spare it uses, it takes the
inputs off the tie net and wires them and the output into the logic, and it leaves the tie cells
in place for the pins still tied. A new flop's ``RESET_B``, ``SCE`` and ``SCD`` are wired like its
neighbours', and it joins a ``clk`` chain next to a flop on the same clock branch. Antennas are
mended by layer changes or with the group's diode. The change must record which spares it used
and the RTL names they stand for, so that every check keeps excusing only the free ones. The base
layers and every other cell stay where they are, so the change must route inside the present
wiring, and a spare in a crowded place may cost a detour. The spares add their leakage to the
block's power, which the figures above include.

Revision 1 (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1 is a metal-only change of release 2.1's full-rate top, so a chip built with 2.1's base
masks takes it with new metal masks alone. The chip team receives the set of ``make handoff
PRODUCT=full_rate_eco1`` (``build/full_rate_eco1/handoff/``): the same names, outline, pins,
pin layers and pin order as 2.1, a new top GDS, netlist, timing views, SPEF and SDC, 2.1's
partition files unchanged, the list of the 585 free spares and the map of the 27 used ones
(``crinum_slc_full_rate_spares_used.tsv``, each line a spare, its cell and the RTL signal that it
stands for).

The masks that change are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1 and
TopMetal1. Metal1, the contacts and every base layer are 2.1's (``make check-masks``, run 019). The
chip's own metal fill must be drawn again on the changed layers.

Software reads the revision in ``ID`` bits 7:4: 0x534C4313 is revision 1, 0x534C4303 release 2.0
or 2.1 (section Registers of :doc:`interface`). The clip flags are in ``STATUS`` bits 15:12, one
for each partition, where partition p serves the channels c with c mod 4 = p. The top's timing
changed only on the read-data path of the register file (+0.935 ns of setup at slow, against
+1.223 ns in 2.1); port timing and clock arrivals are 2.1's.
