Integration notes
=================

crinum-slc is delivered as one hard block, ``crinum_slc``, of 3,104.16 x 2,226.42 um (1.394:1,
long side west to east). The channelizer sits on its west edge and the beam packetizer beyond its
east edge, and the register port and the test pins are on its south edge. Inside it are four
placements of the hard partition ``slc_partition`` (2,743.20 x 527.10 um, all R0, at x 295.20 um
and y 15.12, 570.78, 1,126.44 and 1,682.10 um), which the chip never sees on its own. The
behaviour at the pins is given in :doc:`interface`.

These notes go out with releases 1.2 and 2.3. Release 1.2 is 1.x's block at two MAC columns, and
release 2.3 is the full-rate product at four MAC columns (section Full-rate product). Everything
before that section describes 1.x. Each release is a new layout of both levels of its product
from the RTL of commit b52666a, and every level keeps the outline, pins, pin layers, pin order and
hand-off names of its product's previous layout (release 1.1 for 1.x, 2.1 for the full-rate
product).

The figures come from run 021, the build of both products from that RTL, with sign-off, the
project's own checks and ``make report-clocks`` on its routed layouts. A few figures are in no
report of that run, and those are marked "measured for these notes from run 021's views". Some
figures were not measured again on the new layouts, and the text names the release and run that
they describe: sign-off's clock arrivals and port skew, the slew
at the clock pins, metal density, the stricter antenna deck, the view comparisons under Hand-off
views and the mutant checks.

Pins
----

Signal pins lie at the die edge on Metal2 to Metal5, 0.72 x 0.2 um on the west and east edges and
0.2 x 0.72 um on the south edge. The table gives the centre of each pin along its edge, read from
release 1.2's LEF view of the block. Every pin stands where it stood in 1.1.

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
read in any SDC reader. In release 1.2 they are
``u_solver/u_engine/u_regfile/x_q[5][6]$_DFFE_PP_/CLK`` for ``clk`` and ``u_reg_bridge/held_wdata[15]$_DFFE_PP_/CLK`` for ``reg_clk`` at the top, and
``u_canceller/forward_data_1[1]$_DFF_P_/CLK`` in the partition. A new layout can choose other
pins, so the chip should take them from the hand-off files. The budgets hold as written when the
chip's registers at the other end of a path see the clock together with the block's, which
balancing by the insertion under Clocks gives. Sign-off met every budget in both modes at all three
corners in run 021, with a worst setup slack of +0.723 ns (slow) and a worst hold slack of
+0.138 ns (fast) at the top.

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
counted in ns from the block's clock pin, as minimum to maximum with the mean in brackets. The SRAM
clock pins are driven early on purpose (about 0.45 ns before the partition's registers at slow) and
are not balanced with the registers. ``make report-clocks`` writes this table to
``build/checks/clock_table.txt`` with the SHA-256 of the routed DEF files that it read, and the
table below is its output on run 021's layout.

=====================================================  ======  ======================  ======================  ======================
Clock pins                                             Count   Slow                    Typical                 Fast
=====================================================  ======  ======================  ======================  ======================
``clk``, the top's registers (a)                       2,585   2.458 to 2.620 (2.517)  1.530 to 1.659 (1.591)  1.008 to 1.127 (1.081)
``clk``, partition clock pins at the top (a)           4       0.778 to 0.803 (0.793)  0.486 to 0.509 (0.500)  0.327 to 0.347 (0.339)
``clk``, a partition's registers from its pin (b)      3,595   1.648 to 1.791 (1.713)  1.051 to 1.147 (1.095)  0.713 to 0.789 (0.752)
``clk``, the partitions' registers, sum (c)            14,380  2.426 to 2.594 (2.506)  1.537 to 1.656 (1.595)  1.040 to 1.136 (1.091)
``clk``, the partitions' registers, flat (d)           14,380  2.357 to 2.527 (2.439)  1.500 to 1.621 (1.560)  1.020 to 1.118 (1.073)
``clk``, SRAM clock pins from the partition's pin (b)  5       1.255 to 1.311 (1.268)  0.803 to 0.831 (0.810)  0.553 to 0.567 (0.557)
``clk``, SRAM clock pins, sum (c)                      20      2.033 to 2.114 (2.061)  1.289 to 1.340 (1.310)  0.880 to 0.914 (0.896)
``clk``, SRAM clock pins, flat (d)                     20      1.964 to 2.048 (1.995)  1.251 to 1.305 (1.275)  0.860 to 0.896 (0.879)
``reg_clk``, every register (a)                        93      0.404 to 0.413 (0.408)  0.257 to 0.265 (0.260)  0.176 to 0.184 (0.179)
=====================================================  ======  ======================  ======================  ======================

Every figure is the arrival of the rising edge with nominal delays (no derate), the functional
constraints and the extracted parasitics of the hand-off SPEF files. Each clock pin is driven with
the slew of the ``sg13g2_buf_8`` that the constraints name, 0.064, 0.039 and 0.025 ns at the three
corners (measured on release 1.1's views and not again). The rows were obtained as follows:

* (a) The project's clock check (``make checks``) on the routed top, with the partitions as their
  Liberty views.
* (b) The same check on the routed partition alone.
* (c) The sum of the two checks' figures: earliest pin plus earliest register, latest plus latest
  and mean plus mean. This is not a flat measurement. On this layout it comes out 0.017 to
  0.069 ns later than one.
* (d) The routed netlists of both levels with their SPEF, all four partitions at once, timed as
  in the clock check.

The partition's timing views carry its routed mean insertion, measured with a 0.14 ns edge at its
pin: 1.6745 ns at slow, 1.0915 ns at typical and 0.7610 ns at fast. The top's ECO stage resizes
its tree buffers on extracted wires to bring its registers to the partition pins' mean plus that
figure. On release 1.1's layout (run 009) sign-off's clock arrivals were the same in ``shift`` as in
``func`` at every corner, and its port-skew check found the 57 ``clk`` port registers within
0.125 ns of its mean arrival at slow and the 86 ``reg_clk`` port registers within 0.006 ns of
0.418 ns. These were not read again for release 1.2.

As an example, take a chip register by the west edge that launches ``in_data`` and gets the clock
3.0 ns after the chip's root at the slow corner. The chip should then deliver ``clk`` to the
block's pin at about 3.0 - 2.52 = 0.48 ns, so that the block's registers see the edge with it, and
the 3.8 ns input budget then holds as written.

Layers and power
----------------

Partition signals use Metal1 to Metal5, and the top routes up to TopMetal1 (sign-off found no net
above it at the top in run 021). TopMetal2 is left entirely to the chip. The top's LEF view
obstructs Metal1 to TopMetal1 over the whole die, so the chip reaches the supply pins from
TopMetal2.

The supply pins are TopMetal1 straps, VDD and VSS in turn, which run the whole height of the die.
In release 1.2's LEF view every strap is one pin shape of its net. Over each partition the straps lie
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
matches the straps (passed in run 021, 40 straps and 80 points for each net). A chip grid that
meets the straps there, or more often, gives less drop.

The drop limit of 3% per rail is split between the levels, because their drops add. Each level gets
1.5%, which is 18 mV at 1.2 V, and the locked limits of both levels hold that figure. The block's
limit counts from the straps, so the chip's own drop comes on top of it. The static drops of run
021 from sign-off are these:

===========  ======  =================  =================  ============================================
Level        Limit   VDD                VSS                Supplies in the analysis
===========  ======  =================  =================  ============================================
partition    1.5%    0.118% (1.41 mV)   0.082% (0.98 mV)   ideal on its 35 VDD and 36 VSS TopMetal1 pin shapes
top          1.5%    0.769% (9.23 mV)   0.752% (9.03 mV)   ideal at the 80 feed points of each net
both, added  3%      0.89%              0.83%
===========  ======  =================  =================  ============================================

At the top the worst points lie at a clock buffer in the middle of the die, VDD at
(1,031.00, 1,107.09) um and VSS at (1,031.00, 1,104.06) um. Only static drop was computed, and no dynamic
drop or electromigration analysis was run. Sign-off put each partition's power on the
testbench's sustained workload at 36.8 mW at the typical corner in run 021, and the block's total
at 157.8 mW.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``reg_rst_n`` the control domain (``reg_clk``).
Both may be asserted asynchronously, and the block synchronizes their release itself, on the second
edge of the domain's clock after the pin rises, or on the third if the first edge meets the rise.
Each pin must be held low for at least 160 ns (4 ``reg_clk`` cycles), alone or together with the
other. While the core is in reset the block ignores beats. ``reg_ack`` changes only at ``reg_clk``
edges, apart from its clear when ``reg_rst_n`` falls, so the host can sample it in ``reg_clk`` flops
without a synchronizer. The control side sees a core reset only through a synchronizer on
``reg_clk``.

``rst_n`` must be the reset that the channelizer sees, because the block takes the first beat after
it as channel 0, beat 0 of a frame. Counting the first rising edge of ``clk`` after ``rst_n`` rises
as edge 1, the first beat must not be sampled before edge 8. The block's reset release takes up to
3 edges, and the channelizer's own synchronizer may release a cycle apart from the block's, so the
rule leaves a few cycles of margin. A beat sampled earlier may be lost.

A core reset alone clears ``CTRL.RUN``, ``CFG``, ``STATUS``, ``INTEGRATION`` and ``SOLVE_CYCLES``,
sets ``SOLVE.FLOOR`` to 1, clears every counter, the coefficient bank flags, the solver and every
valid flag, and leaves the block stopped.
Channel-samples in flight are lost. The contents of every SRAM (weights, covariance,
coefficients) are kept. The control side goes on working, and a register request in progress is
acknowledged exactly once. An acknowledge that is already high stays high until the host drops
``reg_req``. One that is not yet high rises at the first or second ``reg_clk`` edge after ``rst_n``
falls if the access was done before the reset, and otherwise only after ``rst_n`` rises.

A control reset alone resets only the control half of the register crossing. It drops ``reg_ack``
and leaves the registers, the streams and the SRAMs alone. A request pending at the reset may or
may not take effect and is never acknowledged. The host holds ``reg_req`` low while ``reg_rst_n`` is
low, and a request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is carried out
normally. The full rules are in :doc:`interface`, section Resets.

In run 021 the project's four-state reset check found all 14 control outputs known for 2,000 ns
after a 160 ns reset, on the RTL and on the routed netlists, and sign-off's testbench passed its
core reset, control reset and reset sweep runs.

Scan
----

The block has full scan in 20 chains, stitched after placement. ``scan_en`` high shifts the chains,
holds every SRAM enable low and enables every clock gate. ``test_mode`` high lets each reset pin
drive its flops directly. Both are 0 in functional operation, and the tester holds both at 1 while
it shifts at 25 MHz on both clocks. The project's scan shift check of run 021 counted the chains
below and shifted a pattern through every chain of the routed netlists intact. That check
simulates the cells without delays.

=======================================  ======================  ===========  ==========================
Chains (``scan_in``, ``scan_out`` bits)  Domain                  Clock        Flops in each chain
=======================================  ======================  ===========  ==========================
0 to 3                                   ``u_partition0``        ``clk``      898, 899, 899, 899
4 to 7                                   ``u_partition1``        ``clk``      898, 899, 899, 899
8 to 11                                  ``u_partition2``        ``clk``      898, 899, 899, 899
12 to 15                                 ``u_partition3``        ``clk``      898, 899, 899, 899
16 to 18                                 top, core domain        ``clk``      861, 862, 862
19                                       top, control domain     ``reg_clk``  93
=======================================  ======================  ===========  ==========================

That is 17,058 flops in all. Sign-off timed only ``func`` (both pins at 0) and ``shift`` (both at
1), and in ``shift`` its worst setup slack at the top was +7.326 ns at slow in run 021. Capture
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
of the top, with the partitions and SRAMs in it. It was not run on release 1.2's GDS. On release
1.1's GDS (run 010) it gave these global densities, and no layer is over its maximum:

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

The full-rate block, also not measured on release 2.3's GDS, read much the same in release 2.1
with its spare cells (run 017's hand-off GDS, ``make report-density PRODUCT=full_rate``,
32 minutes): Activ 33.8%,
GatPoly 21.1%, Metal1 29.4%, Metal2 18.1%, Metal3 21.7%, Metal4 21.6%, Metal5 19.1%, TopMetal1
11.8% (its straps are wider) and TopMetal2 0%, with 28 to 32 windows under the local minimum on
each of Metal2 to Metal5. It needs the chip's fill on the same layers.

Sign-off's antenna check found no net that breaks a rule at either level of either product in
run 021. The kit's antenna deck counts a gate as protected when any diode joins its net through a
higher metal. ``make report-antenna-strict`` makes a copy of the deck in which only a diode on the
gate's own net counts and runs it on the top's hand-off GDS with the partitions in it. Its bad
input in ``make check-bad`` is a small layout whose gate carries a Metal2 plate with its only diode
joined on Metal3, which the copy reports and the kit's deck passes. The copy was not run on the
GDS of releases 1.2 and 2.3. It reported no item on release 1.1's top (run 010, 30 minutes) and none
in any of its 31 rules on release 2.1's full-rate top (run 017, 27 minutes).

The LEF view gives antenna figures for every signal pin (measured for these notes from run 021's
views). Each output gives the diffusion area of its driver, at least 0.707 um². Of the 109 inputs
only ``test_mode`` has a diode inside the block, and the other 108 give only their gate area, at
most 1.451 um² (``clk``), so the chip's own antenna check covers its wires into them. In the
full-rate block ``scan_en`` has a diode as well.

What sign-off did not cover
---------------------------

* metal density, as above, and antennas by the stricter copy of the kit's deck, which are not part
  of ``make signoff``
* the SRAMs' insides, which DRC and LVS treat as black boxes (the kit's macros), and the partition
  inside the top's DRC and LVS, where it is checked by its own run
* flat timing across both levels, since sign-off times the top with the partition's Liberty views
  (the project's flat check gave +0.616 ns setup at slow and +0.129 ns hold at fast in run 021)
* equivalence and the RTL comparison with ``scan_en`` or ``test_mode`` at 1, and the scan outputs
* a full proof in the RTL comparison, where 185 of 12,067 compare points of the partition and 61 of
  the top's rest on 20,000 random cycles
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
     - Figure (run 021 unless named)
   * - Input rate at two MAC columns
     - a channel-sample every 48 cycles (2.45 M/s), half the rate of four columns (testbench).
       A backend of 64 chips a polarization across 300 MHz gives each chip 4.69 MHz of band,
       4.69 M channel-samples a second, so a two-column chip carries about half (52%) of its
       share. Such a backend needs about 123 two-column chips a polarization, or the planned
       four-column product, which takes 4.90 M/s and reads ``ID`` 0x534C4303.
   * - Latency, fixed
     - 251 cycles against a limit of 272 at two columns (testbench)
   * - Spread of the top's registers
     - 0.162 ns at slow (2.458 to 2.620 ns). The ECO stage's balancing brings the registers'
       mean onto the partitions' and then stops at 60 buffer resizes. On release 1.1's layout a
       trial with 240 resizes left the spread no narrower, so the limit is the whole-buffer
       resizes, not their number.
   * - Hold in the flat check
     - +0.129 ns at fast, on a partition register. Every ``out_data`` port has at least
       +0.138 ns there. A chip register clocked later than the block's mean takes from the
       output ports' margin.
   * - Static drop with feed at the strap ends only
     - 0.40% of the top's 1.5%
   * - Global route at the top
     - 269 gcell edges over their adjusted capacity (by 337 tracks) before detailed routing, which
       ended with 0 violations
   * - Mutants of the top
     - 12 and 95 survive sign-off's mutant check on release 1.0's RTL (run 010, 29 of 30
       caught, and 19 of 20 control mutants). No stimulus at the pins can show either (:doc:`design_review`, section Mutants
       that no port shows).
   * - Mutants of the partition
     - 11, 13 and 19 can be seen only inside the design, and the checks there catch each of them
       (``make bench-internal-bad``). Control mutant 97, an input flop without its reset, shows at
       no pin and survives within the bar (19 of 20 caught on release 1.0's RTL, run 010).

Hand-off views
--------------

``make partition-views`` and ``make top-views`` write the views of each level into
``build/pnr/<level>/views/``. ``make handoff`` copies them into ``build/handoff/slc_partition/``
and ``build/handoff/crinum_slc/``, writes the SDC files of both modes there with the reference pins
resolved on the routed layout, and writes ``SHA256SUMS`` beside them. The GDS files and the
partition's LEF and Liberty views of the set are byte for byte the files that sign-off read in
run 021. Sign-off reads the SDC files in ``constraints/``, from which the hand-off SDC files are
resolved. The set can be checked after it is copied with::

    cd build/handoff && sha256sum -c SHA256SUMS

``make checks`` includes ``check-views``, which times each Liberty view against the routed
netlists with their SPEF at the same corner in ``func``, compares each LEF view with the
routed DEF of its level, and times each level with each hand-off SDC file against the same level
timed with its file in ``constraints/``. Every Liberty arc must be within 30 ps of the layout at
the first point of its tables and within 50 ps with the mode's drivers and loads. The figures in
the table below are release 1.1's, and they were not measured again on the layouts of releases 1.2
and 2.3.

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
check counts the cells that the flow inserted for hold. Both ran on run 021's layouts.

===========  ==========================================  ==============================================
Level        Approved-cell audit                          Hold buffers (limit 10% of cell area)
===========  ==========================================  ==============================================
partition    60,344 instances, all approved               1,759 cells, 16,350 of 445,272 um², 3.67%
top          60,590 instances, all approved               1,452 cells, 13,336 of 336,549 um², 3.96%
===========  ==========================================  ==============================================

Full-rate product
-----------------

The full-rate product is the same block at four MAC columns. It takes a channel-sample every 24
cycles (4.90 M/s at 117.6 MHz), enough for a backend of 64 chips a polarization, with a fixed
latency of 155 cycles from a channel-sample's first input beat to the last beat of its beams
(section Pipeline and latency of :doc:`specification`). Release 2.3 is built with revision 1 in its
RTL, which adds a clip flag for each partition (section Revision 1 below), and its ``ID`` reads
0x534C4313 (1.x reads 0x534C4301). Its pins, clocks, modes, port budgets, register map, resets and
scan ports are 1.x's, so everything above holds for it except the figures in this section and the
clip flags. Release 2.3 keeps 2.1's outlines, pins, pin layers, pin order and hand-off names, and
carries spare cells at both levels (section Spare cells below). Its figures come from run 021, as
1.x's do.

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
via structures of the routed                                         wrote for the router's vias (31)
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
``check-handoff-names`` finds each of the 73 names outside the kit in the set's 24 files ending in
``_full_rate``, or for a Liberty library equal to its file's name, none of them among the 38 names
of 1.x's set, and every kit structure in the GDS files equal to the kit's own. It makes 1.x's set
first, which on a clean build runs 1.x's flow as far as its hand-off. The text compare of LEF,
Liberty and SPEF undoes the rename with the same code that made it, so it cannot see a name that
the rename missed; the names check and the view checks cover those files.

Outline, pins and power
~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ==========================  ==========================
Item                                        Release 1.2                 Release 2.3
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
Power on the workload, typical              157.8 mW in all             182.3 mW in all
Static drop in the block                    0.77%                       0.50%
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
Setup slack at 8.5 ns                       +1.025 ns                   +0.964 ns
Hold slack, fast                            +0.147 ns                   +0.130 ns
Flat timing, setup / hold                                               +0.654 / +0.123 ns
Top registers' clock arrival                                            2.349 to 2.479 ns
Approved-cell audit (hand-off netlists)     67,958 instances, all       61,621 instances, all
                                            approved                    approved
Hold buffers (hand-off netlists), share of  3.34%                       2.71%
the standard-cell area without spares
==========================================  ==========================  ==========================

The four-state reset check of the full-rate block also watches the clip flags. It found all 16
watched signals known on the RTL, where the flags and the register read value are one signal each,
and all 18 on the routed netlists, where each flag is a signal of its own.

The scan chains of the full-rate block hold 915 flops each in the partitions (chains 0 to 15), 863
each in the top's core chains (16 to 18) and 93 in chain 19, 17,322 flops in all. The 442 spare
flops (94 in each partition and 66 in the top) are scan flops in no chain. The scan shift check of
run 021 shifted a pattern through every chain intact and let off exactly the listed spares.

The clock table under Clocks is 1.x's. The full-rate block's insertion is below, with its rows
obtained as listed there, from ``make report-clocks PRODUCT=full_rate`` on run 021's layout
(written to ``build/full_rate/checks/clock_table.txt``). The top's register count includes the four
clip flags of revision 1. The spare flops of both levels have their clock pins tied low and are not
counted.

=====================================================  ======  ======================  ======================  ======================
Clock pins                                             Count   Slow                    Typical                 Fast
=====================================================  ======  ======================  ======================  ======================
``clk``, the top's registers (a)                       2,589   2.349 to 2.479 (2.395)  1.478 to 1.539 (1.505)  0.992 to 1.046 (1.009)
``clk``, partition clock pins at the top (a)           4       0.818 to 0.858 (0.837)  0.511 to 0.534 (0.522)  0.341 to 0.354 (0.347)
``clk``, a partition's registers from its pin (b)      3,660   1.461 to 1.636 (1.534)  0.934 to 1.060 (0.991)  0.645 to 0.740 (0.692)
``clk``, the partitions' registers, sum (c)            14,640  2.279 to 2.494 (2.371)  1.445 to 1.594 (1.513)  0.986 to 1.094 (1.039)
``clk``, the partitions' registers, flat (d)           14,640  2.303 to 2.524 (2.397)  1.458 to 1.611 (1.527)  0.991 to 1.100 (1.044)
``clk``, SRAM clock pins from the partition's pin (b)  5       1.070 to 1.146 (1.101)  0.702 to 0.734 (0.713)  0.493 to 0.513 (0.501)
``clk``, SRAM clock pins, sum (c)                      20      1.888 to 2.004 (1.938)  1.213 to 1.268 (1.235)  0.834 to 0.867 (0.848)
``clk``, SRAM clock pins, flat (d)                     20      1.913 to 2.034 (1.964)  1.226 to 1.285 (1.249)  0.838 to 0.872 (0.852)
``reg_clk``, every register (a)                        93      0.390 to 0.395 (0.393)  0.249 to 0.252 (0.250)  0.172 to 0.175 (0.173)
=====================================================  ======  ======================  ======================  ======================

Here the flat rows come out 0.004 to 0.030 ns later than the sums. The partition's views carry its
insertion as 1.5582 ns at slow, 1.0206 ns at typical and 0.7173 ns at fast, measured with a 0.14 ns
edge at its pin.

Spare cells
~~~~~~~~~~~

The full-rate block carries spare cells for metal-only changes, 47 groups in each partition and
33 in the top. 1.x has none. A group is 18 cells in four rows about 19 um wide: two
``sg13g2_sdfrbpq_1`` scan flops, two each of ``nand2_1``, ``nor2_1`` and ``inv_2``, one each of
``mux2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``and2_1``, ``or2_1`` and ``buf_4``, an
``sg13g2_antennanp`` diode, and its own ``tiehi`` and ``tielo``. Every register of a level lies
within 150 um (Manhattan) of each cell of some group: 140.1 um at most in the partition and
142.3 um in the top. In the top, 30 groups stand in the west column and 3 in the east column.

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

Revision 1
~~~~~~~~~~

Revision 1 adds a clip flag for each partition. Software reads the revision in ``ID`` bits 7:4:
0x534C4313 is revision 1 (releases 2.2 and 2.3), and 0x534C4303 is release 2.0 or 2.1 (section
Registers of :doc:`interface`). The clip flags are in ``STATUS`` bits 15:12, one for each
partition, where partition p serves the channels c with c mod 4 = p. Everything else at the pins
reads and acts as in 2.1.

Release 2.2 made revision 1 as a metal-only change of 2.1's top, on 27 of its spares. Release
2.3 builds it from the RTL (the full-rate design files set ``SLC_REVISION`` to 1) as a new layout
of both levels, in which every spare is free again. Every mask changes against 2.2, base layers
included, while the outline, pins, pin layers, pin order and hand-off names are still 2.1's. The
chip's floorplan and pin connections therefore carry over from 2.1 and 2.2, and its own fill over
the block must be drawn again on every layer. The metal-only change of 2.2 is recorded in its run
records and builds at tag 2.2.
