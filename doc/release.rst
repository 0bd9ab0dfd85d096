Releases
========

Releases 1.2 and 2.3
--------------------

Release 1.2 is 1.x, and release 2.3 the full-rate product at revision 1, both laid out again from
the RTL of commit b52666a, which mends three defects that every earlier release has:

* A core reset (``rst_n``) that met an acknowledged request could give a second acknowledge after
  it, one cycle long and with ``reg_req`` already low, when the host held ``reg_req`` into the
  reset and dropped it in the last ``reg_clk`` cycle before the control side saw the reset end.
  The host's next request took it as its own answer, and every later request was answered one
  acknowledge early.
* ``reg_ack`` fell at the moment ``rst_n`` fell, between ``reg_clk`` edges, through a chain of
  asynchronous clears that no constraint bounded.
* A ``CFG`` write while running could switch ``COEF_SHIFT`` and ``OUT_SHIFT`` in the middle of a
  channel-sample, so that some beams of it had the old setting, some the new and one neither.

Now ``reg_ack`` changes only at ``reg_clk`` edges (apart from the clear by ``reg_rst_n``) and is
never raised twice for one request, and each channel-sample takes the whole ``CFG`` at its first
beat. :doc:`interface` gives the rules in its sections Resets and Processing. The only other change
at the ports is that an acknowledge already raised stays high through a core reset until the host
drops ``reg_req``. ``ID`` reads as before: 0x534C4301 for 1.2 and 0x534C4313 for 2.3.

Release 2.3 has revision 1, the clip flags of release 2.2, in its RTL (``SLC_REVISION`` 1), so its
partitions and top are new layouts and all its spares are free again. Each level of both products
keeps the outline, pin shapes, pin layers, pin order and hand-off names of release 1.1 (1.x) and
release 2.1 (full-rate), against a build of tag ``2.2`` (``scripts/compare_footprints.py``), so a
chip floorplanned with the earlier abstracts takes the new ones as they are. Every mask changes.

Releases 1.2 and 2.3 are tagged ``1.2`` and ``2.3`` at one commit, named in the README. Their
figures come from run 021 (the run record *Releases 1.2 and 2.3*), which laid out all four levels,
ran the project's own checks and recorded sign-off's figures, and run 022 (the run record
*Releases 1.2 and 2.3: the release bars*), which signed off every level of that build with the
release bars.

What changed besides the RTL:

* Every level keeps its released outline and pins whatever its cell area: the partition's core is
  a product setting, and 1.x's partition pins keep their places from release 1.0 (they were the
  pin placer's before). Before that, the new logic widened 1.x's partition by 13.9 um and gave the
  full-rate partition another row.
* The buffers on port nets are kept from placement on, and the ECO stage of every level repairs
  the Liberty limits on extracted wires with 5% of each capacitance limit in hand.
* The ECO stage gives a long clock net that the largest buffer already drives a repeater half way
  to each load (two in 1.x's top, three in the full-rate top), and both tops balance their branches
  to the top's own slew aim of 0.12 ns.
* The full-rate product's scenes are those of revision 1 (``tests/cases/crinum_slc_full_rate_rev1``).
  The testbench has three new tests (``ack_hold``, ``ack_phase``, ``cfg_change``), and a run may
  hold several tests.

==============================================  ==================  ==================  ==================  ==================
Figure (slow corner unless named)               1.1                 1.2                 2.2                 2.3
==============================================  ==================  ==================  ==================  ==================
Partition setup / hold slack                    +0.987 / +0.117 ns  +1.204 / +0.127 ns  +1.041 / +0.113 ns  +1.025 / +0.147 ns
Top setup / hold slack                          +1.072 / +0.140 ns  +0.723 / +0.138 ns  +0.935 / +0.136 ns  +0.964 / +0.130 ns
Flat timing, setup slow / hold fast             +0.627 / +0.023 ns  +0.616 / +0.129 ns  +0.728 / +0.128 ns  +0.654 / +0.123 ns
Partition cells synthesized / placed            19,004 / 24,377     19,101 / 24,424     22,365 / 29,056     22,558 / 28,859
Clock-tree slew, worst, top                     0.135 ns            0.144 ns            0.138 ns            0.135 ns
Static drop, worst rail, top                    0.76%               0.77%               0.49%               0.50%
Power on the sustained workload                 156.0 mW            157.8 mW            181.1 mW            182.3 mW
==============================================  ==================  ==================  ==================  ==================

Known limitations
~~~~~~~~~~~~~~~~~

* ``ID`` reads as in 1.1 and 2.2, so software cannot tell a mended part from an earlier one by
  ``ID`` alone.
* A ``CFG`` write while running takes effect for the canceller from one channel-sample on, and
  for the solver from the next solve. Coefficients solved under one ``COEF_SHIFT`` are read with
  the other until then.
* As before: no metal fill, only static drop, no scan patterns. The density and stricter antenna
  decks were not run on the new GDS files, and the tops have not passed the kit's extra DRC rules,
  which sign-off leaves out of a release over 10,000 cells (the partitions passed them).

Release 2.2
-----------

Release 2.2 is revision 1 of the full-rate top, a metal-only change of release 2.1. ``STATUS``
bits 15:12 hold a sticky clip flag for each partition, and ``ID`` bits 7:4 read 1 (0x534C4313),
as :doc:`interface` gives in its section Revision 1. The change is wired from 2.1's spares on
2.1's routed top (the specification's section Revision 1): no cell is added, removed, resized or
moved, the partitions are 2.1's, and the outline, pins, pin layers, pin order and hand-off names
are 2.1's, so the chip instantiates the same block. 1.x and 2.1 are unchanged and rebuild from the
same files. Release 2.2 is tagged ``2.2`` at commit ba52494. Its figures come from run 019 (the
run record *Release 2.2: a metal-only change*), which made the change and signed it off with
``--record``, and run 020 (the run record *Release 2.2: all five configurations from a fresh clone
with the release bars*) built and signed off all three products with the release bars from a
fresh clone of that commit.

What changed since 2.1:

* The register file's read path and four new flag registers, built of 27 spares of the groups
  ``spare_03``, ``spare_02`` and ``spare_00`` (4 flops and 23 gates). The map of used spares, with
  the RTL signal that each stands for, is ``crinum_slc_full_rate_spares_used.tsv`` in the hand-off
  set, and ``crinum_slc_full_rate_spares.tsv`` lists the 585 spares left.
* Ten masks: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1.
  Metal1 and every layer below it are 2.1's. 61 nets have other wires: the 58 that the change
  rewired and three neighbours that the router moved by a few microns on Metal2 and Metal3 to
  reach spare outputs under their wires.
* The scan chain 18, a ``clk`` chain, takes the four flag flops and grows from 862 to 866 flops.
  The partitions' chains and the other 19 of the top are 2.1's.
* The top's timing views, SPEF, netlist and GDS are new. The partition's files are 2.1's byte for
  byte.

==============================================  ==================  ==================
Revision 1 figure (slow corner unless named)    Release 2.1         Release 2.2
==============================================  ==================  ==================
Setup slack at 8.5 ns                           +1.223 ns           +0.935 ns
Hold slack, fast                                +0.136 ns           +0.136 ns
Flat timing across both levels, setup / hold    +0.728 / +0.128 ns  +0.728 / +0.128 ns
Cells added, removed, resized, moved                                0, 0, 0, 0
Spares free / used in the top                   612 / 0             585 / 27
Largest distance, register to complete group    142.6 um            226.5 um
Largest distance, register to group with free   142.6 um            142.6 um
Wire length                                     1,738,869 um        1,744,431 um
Static drop, worst rail                         0.49%               0.49%
Power on the sustained workload                 181.04 mW in all    181.06 mW in all
==============================================  ==================  ==================

Known limitations
~~~~~~~~~~~~~~~~~

* Three groups beside the register file are partly used, and 174 registers at the south end of
  the west column are more than 150 um from a complete group (226.5 um at most). A later change
  there finds fewer spares within reach, and some cells (``or2``, ``and2``, ``a21oi``) only
  about 200 to 226 um away.
* The worst setup path is now the read mux of ``STATUS`` bit 13 in ``spare_00``, about 150 um
  from the read-data registers, at +0.935 ns.
* As in 2.1: no metal fill, only static drop, no scan patterns. The density and strict antenna
  decks were not run on 2.2's GDS; 2.2 changes only routing, which the router and sign-off's
  antenna check found clean.

Release 2.1
-----------

Release 2.1 is the full-rate product with spare cells at both levels, for metal-only changes
after the base masks are made. Each level keeps release 2.0's outline, pin shapes, pin layers,
pin order and hand-off names, so a chip floorplanned with 2.0's abstracts takes 2.1 as it is.
1.x is unchanged and stays at release 1.1. Release 2.1 is tagged ``2.1`` at commit debe026, and
its figures come from run 017 (the run record *Release 2.1: spare cells*), which closed both
levels, and run 018, ``make signoff SIGNOFF_FLAGS=--release`` of both products in a fresh clone
of that commit with ``build/`` empty (the run record *Release 2.1: both products from a fresh
clone with the release bars*).

What changed since 2.0:

* Spare groups of 18 cells (two scan flops, twelve gates, a buffer, an antenna diode and their
  own ties), 46 in each partition and 34 in the top, placed by the placement stage on a cover
  that puts every register within 150 um (Manhattan) of each cell of a group. The specification's
  section Spare cells derives the count and maps the first planned change onto them.
* The spare list of each level, ``*_spares.tsv``, in the hand-off set, covered by the name and
  map checks.
* The spare check (``make check-spares``), and the spare list read by the placement stage's
  guards, the scan, hold-buffer and cell checks and the partition's equivalence proof in CI,
  which now proves the placed netlist.
* The full-rate top's ECO stage keeps 5% of each capacitance limit in hand.
* Liberty library names follow the file names: ``crinum_slc_full_rate_slow`` and so on, where
  2.0 had ``crinum_slc_slow_full_rate``. A chip library that names 2.0's libraries must take the
  new names.
* ``ID`` bits 7:4 are defined as a revision field, 0 in 2.1. The RTL and the values are 2.0's.
* ``make signoff`` runs the floorplan and pin-order checks, and the names check builds 1.x's set
  by itself.

==============================================  ==================  ==================
Full-rate figure (slow corner unless named)     Partition           Top
==============================================  ==================  ==================
Setup slack at 8.5 ns                           +1.041 ns           +1.223 ns
Hold slack, fast                                +0.113 ns           +0.136 ns
Flat timing across both levels, setup / hold                        +0.728 / +0.128 ns
Outline (unchanged)                             2,825.76 x 538.44   3,186.72 x 2,271.78 um
Cells, synthesized / placed                     22,365 / 29,056     13,214 / 19,851
Spare groups, cells and area                    46, 828, 12,603 um² 34, 612, 9,315 um²
Largest distance, register to complete group    142.9 um            142.6 um
Cell area with / without spares                 497,048 / 484,445   352,046 / 342,731 um²
Hold buffers, share of the area without spares  4.01%               1.97%
Static drop, worst rail                         0.06%               0.49%
Power on the sustained workload                 42.1 mW             181.0 mW in all
==============================================  ==================  ==================

Known limitations
~~~~~~~~~~~~~~~~~

* No metal fill. The kit's density deck on the top's GDS puts most layers under their minimum,
  for the chip's fill (integration notes, section Fill, density and antennas).
* Only static drop was computed. No scan patterns were made.
* The spares' placement was not tried with a metal-only change, which is release 2.2's. The
  review rows E2, E3 and E5 stay open until then.
* The partition's hold buffers rose from 1,782 to 2,037, in front of the covariance SRAMs, whose
  clock taps came out less early at the fast corner.
* The top's worst path at the typical corner, a scan input to partition 3 in ``func`` mode, lost
  0.208 ns to +2.712 ns; at the slow corner it has +1.223 ns.
* Sign-off's mutant survivors and the RTL comparison's random points are 2.0's.

Release 2.0
-----------

Release 2.0 adds the full-rate product: the same block at four MAC columns, which takes a
channel-sample every 24 cycles where 1.x takes one every 48. It is delivered as the hard block
``crinum_slc_full_rate`` at 3,186.72 x 2,271.78 um with four placements of the hard partition
``slc_partition_full_rate`` (2,825.76 x 538.44 um), on IHP SG13G2 with the yield-approved cell
list at 117.6 MHz. 1.x is unchanged and stays at release 1.1. Release 2.0 is tagged ``2.0`` at
commit dfb2092, and its figures come from run 016, ``make signoff SIGNOFF_FLAGS=--release``
of both products in a fresh clone of that commit with ``build/`` empty (the run record *Release
2.0: both products from a fresh clone with the release bars*).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - What 2.0 adds to 1.1
   * - Design
     - the full-rate product's design files, which build 1.x's RTL with ``SLC_MAC_COLUMNS`` = 4
       (``ID`` reads 0x534C4303), and its four-column scenes
   * - Flow
     - the product's settings: its outline, wider TopMetal1 straps (4.0 um), Metal3 reserve in
       the partition, 1.x's pin order at both levels, synthesis of the top at high effort and the
       top's ECO balance at the top's clock slew aim
   * - Hand-off set
     - ``make handoff PRODUCT=full_rate``: GDS, LEF, Liberty and SPEF at the slow, typical and
       fast corners, the routed netlist and the SDC of both modes for each level, under the names
       ``crinum_slc_full_rate`` and ``slc_partition_full_rate`` with ``_full_rate`` on every other
       name that is not the kit's, with ``name_map.tsv`` and checksums
   * - Checks
     - the view checks on the renamed set, a check that the renamed GDS and netlists equal the
       signed-off layout after the name map, a check of the suffix and of clashes with 1.x's
       names, the audit and hold-buffer figure on the hand-off netlists of both products, and
       the top's pin order against 1.x's
   * - Sign-off
     - the configurations of both full-rate levels with the derivative's locked limits and goals,
       and their rows in ``runs/signoff.csv``

Sign-off
~~~~~~~~

Run 016 ran ``make signoff SIGNOFF_FLAGS=--release`` for both products in 90 minutes. Sign-off
gave SIGNOFF PASS at all four levels with the release bars, nothing open and ``signoff/pending``
empty, the die-area goals met (1,521,500 um² of at most 1,550,000 for the partition and
7,239,500 of at most 7,350,000 for the top), and its record check found every main figure within
2% of ``runs/signoff.csv``. Every own check passed and each failed on its bad input. 1.x's
netlists, routed DEFs, views and hand-off files are run 012's byte for byte, with its GDS files
equal by KLayout's LayoutDiff.

==============================================  ==================  ==================
Full-rate figure (slow corner unless named)     Partition           Top
==============================================  ==================  ==================
Setup slack at 8.5 ns                           +0.856 ns           +0.487 ns
Hold slack, fast                                +0.123 ns           +0.138 ns
Flat timing across both levels, setup / hold                        +0.483 / +0.108 ns
Outline                                         2,825.76 x 538.44   3,186.72 x 2,271.78 um
Cells, synthesized / placed                     22,365 / 27,844     13,214 / 17,819
Hold buffers, share of cell area                3.40%               2.29%
Static drop, worst rail                         0.05%               0.49%
Power on the sustained workload                 41.9 mW             180.1 mW in all
Latency / input interval                                            155 / 24 cycles
==============================================  ==================  ==================

Every cell at both levels is on the approved list (the project's audit of the routed layouts and
of the hand-off netlists).

Known limitations
~~~~~~~~~~~~~~~~~

The integration notes (:doc:`integration`, sections Known limitations and Full-rate product)
give the figures. For the full-rate product:

* The block has no metal fill, and density is left to the chip as for 1.x. The density deck was
  not run on the full-rate GDS.
* Only static drop was computed (0.05% in the partition, 0.49% at the top, fed only at the ends
  of the TopMetal1 straps). Dynamic drop and electromigration were not analysed.
* Scan shifts through all 20 chains. No test patterns were made.
* The top's worst setup path, a register-file read path, has +0.487 ns against 1.x's worst of
  +1.072 ns; every other path of the top has +1.15 ns or more.
* Sign-off's mutant check leaves top mutants 11 and 95 and partition mutants 11, 13, 16 and 97,
  which are 1.x's survivors under other draw numbers (:doc:`design_review`).
* The RTL comparison of sign-off leaves compare points to random simulation, as in 1.x
  (338 of 12,136 compare points of the partition and 61 of 8,716 of the top on random cycles).
* The clock table of the integration notes is 1.x's. For the full-rate block they give the
  register arrivals and the partition's insertion at three corners, not the full table.
* The check that the renamed LEF, Liberty and SPEF equal the build's undoes the rename with the
  code that made it; the names check and the view checks cover what it cannot see.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with hand-off SDC files that read without the sign-off
command. It is tagged ``1.1`` at commit b146c95, and its figures come from run 012, a whole ``make signoff`` with
the release bars from a fresh clone of commit 9a7ad2a with ``build/`` empty (the run record
*Release 1.1: hand-off SDC that reads on its own*). The routed DEFs, the netlists, the LEF and
Liberty views and the flow's SPEF files of both levels are byte for byte those of 1.0, so every
figure of 1.0 below holds for 1.1.

What changed since 1.0:

* The hand-off SDC files of both modes and levels name their reference pins outright. The files
  in ``constraints/``, which sign-off reads, source the sign-off command's SDC procedures and take
  the register clock pin nearest the mean insertion from ``at_mean_arrival``; ``make handoff`` now
  resolves that choice on the routed netlist and hand-off SPEF at the three corners and leaves the
  source line out. ``check-views`` times each level with both files and finds every data port's
  worst setup and hold slack at every corner the same within 0.5 ps, and fails on a resolved file
  whose reference pins were dropped.
* The steps that both levels' stage scripts, and the ECO stage, wrote out twice are common
  procedures (``flow/stage.tcl``); make stops at once when the kit's or the flow platform's folder
  is unset; CI shows the placement's endpoint and supply guards stopping spoiled designs.
* ``make report-density`` reports the top's metal and Activ density with the kit's deck, for the
  chip's fill, and the integration notes give its result.

Known limitations of 1.1 are those of 1.0 listed below, except the SDC item, which 1.1 removes.
The RTL comparison's reach at the top was 61 of 8,716 compare points on random cycles in run 012.

Release 1.0
-----------

Release 1.0 is the block as handed to chip integration: the hard block ``crinum_slc`` at
3,104.16 x 2,226.42 um, with four placements of the hard partition ``slc_partition``, built on
IHP SG13G2 with the yield-approved cell list and timed for 117.6 MHz. It is tagged ``1.0`` at commit 24ad459, and
its layout and views are those of run 010, a whole ``make signoff`` with the release bars from a
fresh clone of commit 24ad459 with ``build/`` empty.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - What 1.0 holds
   * - Design
     - RTL of both levels with two MAC columns (``MAC_COLUMNS`` = 2), frozen since commit c202c67
   * - Reference
     - the bit-exact model with the solver model and its precision check (47.3 dB of
       cancellation in fixed point against 47.4 dB in double precision)
   * - Verification
     - the top-level testbench and its runs, the unit benches, the checks inside the design
       (``make bench-internal``) and the bad RTL copies they must catch
   * - Constraints
     - SDC of both levels in the ``func`` and ``shift`` modes
   * - Flow
     - synthesis, floorplan, grid, placement, scan, clock trees, routing, the ECO stage on
       extracted wires, GDS and views, all rebuilt by ``make signoff``
   * - Hand-off set
     - ``make handoff``: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, the
       routed netlist and the SDC of both modes, for each level, with their checksums
   * - Sign-off
     - the configurations of both levels with the specification's locked limits, and
       ``runs/signoff.csv``
   * - Documents
     - :doc:`specification`, :doc:`interface`, :doc:`solver`, :doc:`budgets`,
       :doc:`design_review` and :doc:`integration`

Sign-off
~~~~~~~~

Run 010 ran ``make signoff SIGNOFF_FLAGS=--release`` in 42 minutes. Sign-off gave SIGNOFF PASS
at both levels with the release bars, nothing open and ``signoff/pending`` empty (30 checks passed
for ``slc_partition`` and 31 for ``crinum_slc``), and its record check found every main figure
within 2% of ``runs/signoff.csv``. Every own check passed and each failed on its bad input.
The run record is *Release 1.0: whole make signoff with the release bars*.

==============================================  ==================  ==================
Figure (slow corner unless named)               Partition           Top
==============================================  ==================  ==================
Setup slack at 8.5 ns                           +0.987 ns           +1.072 ns
Hold slack, fast                                +0.117 ns           +0.140 ns
Flat timing across both levels, setup / hold                        +0.627 / +0.023 ns
Outline                                         2,743.20 x 527.10   3,104.16 x 2,226.42 um
Cells, synthesized / placed                     19,004 / 24,377     13,707 / 18,926
Hold buffers, share of cell area                3.54%               3.46%
Static drop, worst rail                         0.11%               0.76%
Power on the sustained workload                 36.4 mW             156.0 mW in all
Latency / input interval                                            251 / 48 cycles
==============================================  ==================  ==================

Every cell at both levels is on the approved list (the project's audit of both routed
layouts).

Known limitations
~~~~~~~~~~~~~~~~~

The integration notes (:doc:`integration`, section Known limitations) give each item with its
figure. In short:

* The top's registers spread over 0.25 ns at the slow corner. The ECO stage's buffer resizes
  bring their mean onto the partitions', and a trial with four times as many resizes left the
  spread no narrower. Port skew is 0.159 ns and hold is met, with 3.46% of the top's cell area
  in hold buffers.
* The block has no metal fill. Sign-off does not check density, and the kit's density deck,
  run on 1.0's GDS after the release (``make report-density``), finds every layer from Activ to
  TopMetal2, GatPoly aside, under its minimum, so the chip must fill over the block.
* Only static drop was computed (0.11% in the partition, 0.76% at the top with feed at the ends
  of the TopMetal1 straps). Dynamic drop and electromigration were not analysed.
* Scan shifts through all 20 chains. No test patterns were made, and capture with
  ``test_mode`` high was not timed as a mode of its own.
* The RTL comparison of sign-off is not a full proof everywhere: 241 of 11,941 compare points
  of the partition and 61 of 8,716 of the top rest on random simulation (65 of the top's in
  run 011, on the same netlist).
* Sign-off's mutant check leaves top mutants 12 and 95 and partition mutant 97, which no
  stimulus at the pins can show (:doc:`design_review`, section Mutants that no port shows), and
  partition mutants 11, 13 and 19, which only the checks inside the design catch.
* The SDC files source the sign-off command's SDC procedures, so they read only where those
  are installed.
* Extraction at the slow and fast corners scales the kit's nominal rules (capacitance times
  1.12 and 0.88).
