Integration notes
=================

crinum-slc is delivered as one hard block, ``crinum_slc``, of 3,206.4 x 2,150.82 um. It sits
between the channelizer on its west edge and the beam packetizer beyond its east edge, and the
register port and the test pins are on its south edge. Inside it are four placements of the hard
partition ``slc_partition``, which the chip never sees on its own. The behaviour at the pins is
given in :doc:`interface`.

Unless a figure is marked otherwise, it comes from run 008, the whole ``make signoff`` of commit
302685b that passed sign-off at both levels, and from the views that run built. Figures marked
"measured for these notes" were taken from that run's views and are not in its record. The tables
are laid out to be refreshed after each sign-off run.

Pins
----

Signal pins lie on Metal2 to Metal5 at the die edge, 0.72 x 0.2 um on the west and east edges and
0.2 x 0.72 um on the south edge. The positions below are read from the block's LEF view of run
008 and give the centre of each pin along its edge.

.. list-table::
   :header-rows: 1
   :widths: 26 10 26 38

   * - Pins
     - Edge
     - Layers (bits)
     - Position along the edge (um)
   * - ``clk``
     - west
     - Metal3
     - y 1,048.74
   * - ``rst_n``
     - west
     - Metal3
     - y 1,046.22
   * - ``in_valid``
     - west
     - Metal5
     - y 1,046.22
   * - ``in_data[31:0]``
     - west
     - Metal3 (24), Metal5 (8)
     - y 1,047.06 to 1,105.02
   * - ``out_valid``
     - east
     - Metal5
     - y 1,056.30
   * - ``out_data[15:0]``
     - east
     - Metal3 (8), Metal5 (8)
     - y 1,089.06 to 1,094.94
   * - ``reg_clk``
     - south
     - Metal2
     - x 162.72
   * - ``reg_rst_n``
     - south
     - Metal2
     - x 127.20
   * - ``reg_req``, ``reg_ack``
     - south
     - Metal2
     - x 131.04 and 143.52
   * - ``reg_we``
     - south
     - Metal4
     - x 163.68
   * - ``reg_addr[15:0]``
     - south
     - Metal2 (6), Metal4 (10)
     - x 173.28 to 189.60
   * - ``reg_wdata[31:0]``
     - south
     - Metal2 (19), Metal4 (13)
     - x 162.72 to 183.84
   * - ``reg_rdata[31:0]``
     - south
     - Metal2 (19), Metal4 (13)
     - x 133.92 to 168.48
   * - ``test_mode``, ``scan_en``
     - south
     - Metal2
     - x 225.12 and 232.80
   * - ``scan_in[19:0]``
     - south
     - Metal2 (10), Metal4 (10)
     - x 195.36 to 279.84
   * - ``scan_out[19:0]``
     - south
     - Metal2 (10), Metal4 (10)
     - x 242.40 to 272.16
   * - ``VDD``, ``VSS``
     - whole die
     - TopMetal1
     - straps, see Layers and power

Port budgets
------------

The block was timed in two modes, ``func`` and ``shift``, at the slow (1.08 V, 125 °C), typical
(1.20 V, 25 °C) and fast (1.32 V, -40 °C) corners, with a derate of 5% on cells and wires, early
and late. The table gives the maximum input and output delays of the constraints. Every minimum
delay is 0 ns. The drivers and loads are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - Pins
     - Clock
     - ``func`` (ns)
     - ``shift`` (ns)
     - Driver or load
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 3.8 in
     - 16.0 in
     - ``sg13g2_buf_4``
   * - ``out_valid``, ``out_data``
     - ``clk``
     - 4.6 out
     - 16.0 out
     - 20 fF
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[18:0]``
     - ``clk``
     - 3.4 in
     - 16.0 in
     - ``sg13g2_buf_4``
   * - ``scan_out[18:0]``
     - ``clk``
     - 3.4 out
     - 16.0 out
     - 10 fF
   * - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``scan_in[19]``
     - ``reg_clk``
     - 16.0 in
     - 16.0 in
     - ``sg13g2_buf_4``
   * - ``reg_ack``, ``reg_rdata``, ``scan_out[19]``
     - ``reg_clk``
     - 16.0 out
     - 16.0 out
     - 10 fF
   * - ``clk``, ``reg_clk``
     -
     -
     -
     - ``sg13g2_buf_8``

The sample and beam budgets are the requirement's (the channelizer is adjacent, the packetizer
across the die), and the register port's is 16 ns. Every other pin gets 40% of its clock's
period, 3.4 ns in ``func`` and 16 ns in ``shift``. ``scan_en`` and ``test_mode`` are held at 0 in
``func`` and at 1 in ``shift``. In ``shift`` the ``rst_n`` pin also reaches the control domain
through the reset bypass, and that path is bounded at 40 ns.

Each delay counts from the clock as it arrives at the block's own registers. The constraints
take a register clock pin near the mean insertion as the reference pin, through
``at_mean_arrival`` from the sign-off command's SDC procedures (``sdc.tcl``), which both SDC files
source. The
budgets therefore hold as written when the chip's registers at the other end of a path see the
clock at the same time as the block's, which is what balancing by the insertion below gives.
Outside this project the SDC files read only where those procedures are installed.

Inside the block each partition is timed on its own against a boundary budget that splits the
core period at half (:doc:`budgets`, section Partition ports). Its pins are all on its west edge
except ``beam_valid`` and ``beam_data``, which are on its east edge, on Metal3 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 18 20

   * - Mode
     - Period (ns)
     - Input and output delay (ns)
     - Driver
     - Load
   * - ``func``
     - 8.5
     - 4.25 maximum, 0 minimum
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``shift``
     - 40.0
     - 20.0 maximum, 0 minimum
     - ``sg13g2_buf_4``
     - 20 fF

The partition's ``clk`` pin is driven by ``sg13g2_buf_8`` in both modes, as at the top.

Clocks
------

``clk`` enters on the west edge and ``reg_clk`` on the south edge. They are asynchronous, and
the only crossing is the register port's, through two-flop synchronizers. The paths between the
clocks are bounded at 8.5 ns and hold between them is not checked, so the chip need not relate
the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 26 16

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Uncertainty, setup and hold
     - Driver
   * - ``clk``
     - 8.5 ns (117.6 MHz)
     - 40 ns (25 MHz)
     - 0.25 ns and 0.05 ns
     - ``sg13g2_buf_8``
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - 0.25 ns and 0.05 ns
     - ``sg13g2_buf_8``

The uncertainty, in both modes, is all the block allows for the chip's jitter and for skew that
balancing leaves.

The block builds its own trees, and the chip balances each clock pin by the insertion in the
next table. It was measured for these notes with OpenSTA on the whole hierarchy at once, from run
008's routed netlists and extracted parasitics of both levels (the hand-off netlists and SPEF),
with nominal delays and no derate. Each pin is driven by ``sg13g2_buf_8`` as in the constraints,
which gives ``clk`` a slew of 0.087, 0.052 and 0.030 ns at the slow, typical and fast corners.
The figures for the top's own registers repeat those of the project's clock check in run 008.
The SRAM clock pins are driven about 0.4 ns early on purpose and are not balanced with the
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Clock pins
     - Count
     - Slow, min to max (mean), ns
     - Typical, ns
     - Fast, ns
   * - ``clk``, every register
     - 16,797
     - 2.477 to 2.892 (2.651)
     - 1.554 to 1.810 (1.686)
     - 1.046 to 1.200 (1.144)
   * - ``clk``, the top's registers
     - 2,585
     - 2.477 to 2.892 (2.779)
     - 1.554 to 1.810 (1.738)
     - 1.046 to 1.200 (1.157)
   * - ``clk``, the partitions' registers
     - 14,212
     - 2.535 to 2.723 (2.628)
     - 1.617 to 1.738 (1.677)
     - 1.100 to 1.185 (1.141)
   * - ``clk``, SRAM clock pins
     - 20
     - 2.171 to 2.265 (2.216)
     - 1.384 to 1.440 (1.411)
     - 0.942 to 0.979 (0.960)
   * - ``reg_clk``, every register
     - 93
     - 0.395 to 0.399 (0.397)
     - 0.251 to 0.255 (0.253)
     - 0.172 to 0.176 (0.174)

The same measure in ``shift`` gave the same figures at the slow corner. Sign-off's port-skew
check in run 008 found the 58 ``clk`` port registers at a mean of 2.696 ns at the slow corner,
0.247 ns apart at most, and the 85 ``reg_clk`` port registers at 0.385 ns.

Layers and power
----------------

Partition signals use Metal1 to Metal5, and the top routes up to TopMetal1 (sign-off found no net
above it at the top in run 008). TopMetal2 is left entirely to the chip. The supply pins are
TopMetal1 straps, VDD and VSS in turn, that run the whole height of the die. Over each partition
they lie on the partition's own TopMetal1 straps, 37 of each net.

.. list-table::
   :header-rows: 1
   :widths: 10 34 26 15 15

   * - Net
     - Straps
     - x of the first and last (um)
     - Pitch (um)
     - Width (um)
   * - VDD
     - 41 of full height, and one at x 3,165.60 from y 14.90 to 2,135.92 um
     - 46.56 to 3,118.56
     - 76.8
     - 2.2
   * - VSS
     - 41 of full height
     - 84.96 to 3,156.96
     - 76.8
     - 2.2

The chip feeds the straps from its TopMetal2 grid. The block's static drop was computed with the
least feed that such a grid can give: each full-height strap fed only at its two ends, 5 um
inside the die's north and south edges (y 5.00 and 2,145.82 um), 82 points for each net. The
points are listed under ``[power]`` in the top's sign-off configuration. ``scripts/feed_points.py``
writes them from the routed top, and ``make check-feed-points`` checks that the configuration
still matches the straps (passed in run 008). A chip grid that meets the straps there, or more
often, gives less drop.

The drop limit of 3% per rail is split between the levels, because their drops add. Each level
gets 1.5%, which is 18 mV at 1.2 V, and the locked limits of both levels hold that figure. The
block's limit counts from the straps, so the chip's own drop comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 20 32

   * - Level
     - Limit
     - VDD
     - VSS
     - Supplies in the analysis
   * - partition
     - 1.5%
     - 0.079% (0.95 mV)
     - 0.079% (0.95 mV)
     - ideal on its 37 TopMetal1 pin shapes of each net
   * - top
     - 1.5%
     - 0.736% (8.83 mV)
     - 0.706% (8.47 mV)
     - ideal at the 82 feed points of each net
   * - both, added
     - 3%
     - 0.82%
     - 0.79%
     -

These are static drops from run 008. Only static drop was computed, and no dynamic drop or
electromigration analysis was run.

Note that the block's LEF view does not show every strap as a pin. Its supply pin shapes, read
for these notes from run 008's view, cover the whole height only for the straps in the west
column (four of VDD, three of VSS) and one strap of each net near the east edge. Of every other
strap the LEF holds only the 22 to 23 um pieces in the channels between the partitions, and
TopMetal1 is an obstruction everywhere else. Only 8 of the 82 feed points of each net lie on a
pin shape of the LEF. The straps are whole in the GDS, so the chip's grid should be drawn to the
strap positions above, not to the LEF's pin shapes.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``reg_rst_n`` the control domain (``reg_clk``).
Both may be asserted asynchronously, and the block synchronizes their release itself, on the
second edge of the domain's clock after the pin rises, or on the third if the first edge meets the
rise. Each pin must be held low for at least 160 ns (4 ``reg_clk`` cycles), alone or together
with the other. While the core is in reset the block ignores beats, and while either domain is in
reset no register request is acknowledged.

``rst_n`` must be the reset that the channelizer sees, because the block takes the first beat
after it as channel 0, beat 0 of a frame. Counting the first rising edge of ``clk`` after
``rst_n`` rises as edge 1, the first beat must not be sampled before edge 8.

A core reset alone clears ``CTRL.RUN``, ``CFG``, ``STATUS``, ``INTEGRATION``, every counter, the
coefficient bank flags, the solver and every valid flag, and leaves the block stopped.
Channel-samples in flight are lost. The contents of every SRAM (weights, covariance,
coefficients) are kept. The control side goes on working, and a register request in progress is
acknowledged once, after the reset ends.

A control reset alone resets only the control half of the register crossing. It drops
``reg_ack`` and leaves the registers, the streams and the SRAMs alone. A request pending at the
reset may or may not take effect and is never acknowledged, and a request raised in the first
``reg_clk`` cycle after the reset ends is carried out normally. The full rules are in
:doc:`interface`, section Resets.

Scan
----

The block has full scan in 20 chains, stitched after placement. ``scan_en`` high shifts the
chains, holds every SRAM enable low and enables every clock gate. ``test_mode`` high lets each
reset pin drive its flops directly. Both are 0 in functional operation, and the tester holds both
at 1 while it shifts at 25 MHz on both clocks. The chain lengths below were counted by the
project's scan shift check in run 008, which shifted a pattern through every chain of the routed
netlists intact. That check simulates the cells without delays.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Chains (``scan_in``, ``scan_out`` bits)
     - Domain
     - Clock
     - Flops in each chain
   * - 0 to 3
     - ``u_partition0``
     - ``clk``
     - 888, 888, 888, 889
   * - 4 to 7
     - ``u_partition1``
     - ``clk``
     - 888, 888, 888, 889
   * - 8 to 11
     - ``u_partition2``
     - ``clk``
     - 888, 888, 888, 889
   * - 12 to 15
     - ``u_partition3``
     - ``clk``
     - 888, 888, 888, 889
   * - 16 to 18
     - top, core domain
     - ``clk``
     - 861, 862, 862
   * - 19
     - top, control domain
     - ``reg_clk``
     - 93

That is 16,890 flops in all. Sign-off timed only ``func`` (both pins at 0) and ``shift`` (both at
1). Capture with ``test_mode`` at 1 and ``scan_en`` at 0 was not timed as a mode of its own, and
the project made no test patterns and has no fault coverage figure.

Fill, density and antennas
--------------------------

The block is delivered without metal fill. Its rows are filled with the kit's plain fill cells,
and nothing else is added. Metal density was not checked at either level (sign-off's DRC reports
"density was not checked" in run 008), so density and metal fill are the chip's to do. The
block's SPEF and timing views include no fill capacitance.

Sign-off's antenna check found no net that breaks a rule at either level in run 008. The kit's
stricter antenna deck, which counts each gate without a diode unless its own net has one, ran on
run 008's top GDS with the partitions in it and reported no item. It has not been tried on a
layout with a known antenna fault. The LEF view gives antenna figures for every signal pin, read
for these notes from run 008's view. Each output gives the diffusion area of its driver (at least
0.707 um²). Of the 109 inputs only ``test_mode`` has a diode inside the block, and the other 108
give only their gate area (at most 1.451 um²), so the chip's own antenna check covers its wires
into them.

What sign-off did not cover
---------------------------

* metal density, as above
* the SRAMs' insides, which DRC and LVS treat as black boxes (the kit's macros), and the
  partition inside the top's DRC and LVS, where it is checked by its own run
* flat timing across both levels, which sign-off does with the partition's Liberty views and the
  project's own check does flat (+0.827 ns setup at slow, +0.100 ns hold at fast, both modes, run
  008)
* equivalence and the RTL comparison with ``scan_en`` or ``test_mode`` at 1, and the scan outputs
* a full proof in the RTL comparison, where 241 of 11,941 compare points of the partition and 61 of
  8,716 of the top rest on 20,000 random cycles
* the clock crossing in ``shift``, which was not searched, and the crossing's pulse widths and data
  stability, which are left to the testbench
* glitch power, since the activity comes from a simulation without cell delays
* dynamic drop and electromigration
* extraction at the slow and fast corners other than by scaling the kit's nominal rules
  (capacitance times 1.12 and 0.88)
* some LEF58_ENCLOSURE rules, which the router's checker skips, and the spacing of nets with a
  non-default rule, which is held to the LEF's spacing
* the top's LEF, Liberty and SPEF views (see Hand-off views)

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Figure
     - Source
   * - Input rate at two MAC columns
     - a channel-sample every 48 cycles (2.45 M/s), half the rate of four columns
     - run 008 (testbench)
   * - Latency, fixed
     - 251 cycles, against a limit of 272 at two columns
     - run 008 (testbench)
   * - Partition cells against the specification's 18,000
     - 19,004 (+5.6%), of which 786 are buffers that synthesis adds for fanout
     - run 008, pending list
   * - Aspect ratio against near 1.4:1
     - 3,206.4 x 2,150.8 um, 1.49:1, because the partition is 2,845 um long
     - run 008, pending list
   * - Locked cell limits
     - 36,000 and 28,000, twice the specification's 18,000 and 14,000
     - pending list
   * - Partition registers against the 1.90 ns insertion target
     - 1.818 ns at the slow corner (the route's ECO stage), the root pad already the smallest buffer
     - run 008
   * - Spread of the top's registers at the slow corner
     - 0.41 ns, the east column earliest (0.15 ns in run 005)
     - run 008
   * - Static drop with feed at the strap ends only
     - 0.74% of 1.5% at the top
     - run 008
   * - Supply pins in the block's LEF view
     - 8 of 82 feed points of each net on a pin shape (section Layers and power)
     - measured for these notes
   * - SDC files
     - source the sign-off command's SDC procedures
     - constraints

Hand-off views
--------------

``make partition-views`` and ``make top-views`` write the views into
``build/pnr/slc_partition/views/`` and ``build/pnr/crinum_slc/views/``. The GDS merge streams the
routed DEF with the kit's cell and SRAM layouts, and for the top with the partition's GDS. The
abstract stage writes the LEF. The timing view stage extracts the routed database with the kit's
nominal rules, scales the capacitance to each corner and writes the SPEF and the Liberty model.
The last column names what run 008 checked each view against, or "unchecked" where there is no
such evidence.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 8 14 30

   * - File
     - Level
     - Corner
     - Mode
     - Made by
     - Checked against
   * - ``slc_partition.gds``
     - partition
     - all
     - all
     - GDS merge
     - sign-off's DRC and LVS of the partition (0 markers, 0 faults)
   * - ``slc_partition.lef``
     - partition
     - all
     - all
     - abstract
     - the top's sign-off, which found it agreeing with the partition's Liberty and model and no fault at the partition's edge in LVS
   * - ``slc_partition_slow.lib``
     - partition
     - slow
     - ``func``
     - timing view
     - pins against the LEF in the top's sign-off, timing arcs unchecked
   * - ``slc_partition_typ.lib``
     - partition
     - typ
     - ``func``
     - timing view
     - pins against the LEF in the top's sign-off, timing arcs unchecked
   * - ``slc_partition_fast.lib``
     - partition
     - fast
     - ``func``
     - timing view
     - pins against the LEF in the top's sign-off, timing arcs unchecked
   * - ``slc_partition.v``
     - partition
     - all
     - all
     - route's ECO stage
     - scan shift, four-state reset and flat timing checks, on the same netlist written again from the final database
   * - ``slc_partition_slow.spef``
     - partition
     - slow
     - all
     - timing view
     - unchecked (read by the project's clock and flat timing checks)
   * - ``slc_partition_typ.spef``
     - partition
     - typ
     - all
     - timing view
     - unchecked (read by the project's clock and flat timing checks)
   * - ``slc_partition_fast.spef``
     - partition
     - fast
     - all
     - timing view
     - unchecked (read by the project's clock and flat timing checks)
   * - ``constraints/slc_partition_func.sdc``
     - partition
     - all
     - ``func``
     - written by hand
     - sign-off's constraint checks
   * - ``constraints/slc_partition_shift.sdc``
     - partition
     - all
     - ``shift``
     - written by hand
     - sign-off's constraint checks
   * - ``crinum_slc.gds``
     - top
     - all
     - all
     - GDS merge
     - sign-off's DRC and LVS of the top (0 markers, 0 faults), partition as a black box
   * - ``crinum_slc.lef``
     - top
     - all
     - all
     - abstract
     - unchecked
   * - ``crinum_slc_slow.lib``
     - top
     - slow
     - ``func``
     - timing view
     - unchecked
   * - ``crinum_slc_typ.lib``
     - top
     - typ
     - ``func``
     - timing view
     - unchecked
   * - ``crinum_slc_fast.lib``
     - top
     - fast
     - ``func``
     - timing view
     - unchecked
   * - ``crinum_slc.v``
     - top
     - all
     - all
     - route's ECO stage
     - scan shift, four-state reset and flat timing checks, on the same netlist written again from the final database
   * - ``crinum_slc_slow.spef``
     - top
     - slow
     - all
     - timing view
     - unchecked (read by the project's clock and flat timing checks)
   * - ``crinum_slc_typ.spef``
     - top
     - typ
     - all
     - timing view
     - unchecked (read by the project's clock and flat timing checks)
   * - ``crinum_slc_fast.spef``
     - top
     - fast
     - all
     - timing view
     - unchecked (read by the project's clock and flat timing checks)
   * - ``constraints/crinum_slc_func.sdc``
     - top
     - all
     - ``func``
     - written by hand
     - sign-off's constraint checks
   * - ``constraints/crinum_slc_shift.sdc``
     - top
     - all
     - ``shift``
     - written by hand
     - sign-off's constraint checks

The SDC views are the constraint files themselves. The views folder of each level also holds a
copy of the ``func`` SDC without its driving cells, from which the Liberty models were made. The
Liberty models of the top carry the clock insertion as clock-tree path arcs of ``clk`` and
``reg_clk``, which were not compared with the measured insertion above. The approved-cell audit
and the hold-buffer share come with the views (every cell approved at both levels, hold buffers
3.86% of the partition's cell area and 5.04% of the top's, run 008).
