Runs
====

One row a run that decided something. Slack is sign-off's where the run reached sign-off, and the
flow's own figure otherwise; hold is the worst over the slow and fast corners. Area is placed
standard-cell area without fill. Overflow counts the global router's edges over their real track
capacity. Edges over the capacity that the layer adjustments leave, but with free tracks, are not
counted (736 at the top in runs 010 to 012, after the repair on global routes).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`001-first-synthesis-columns`
     - both
     - synthesis, 4, 3 and 2 columns
     - -0.97 (partition, before repair)
     - -18.3
     - n/a
     - n/a
     - n/a
     - 369,071 (2 columns, before scan)
   * - :doc:`002-partition-four-columns-routed`
     - partition
     - routed, sign-off timing
     - +0.974
     - 0
     - +0.116
     - 0
     - 0 (router)
     - 488,085 (at placement)
   * - :doc:`003-partition-two-columns-signoff`
     - partition
     - whole sign-off
     - +0.372
     - 0
     - +0.070
     - 0
     - 0
     - 439,029
   * - :doc:`004-partition-signoff-pass`
     - partition
     - SIGNOFF PASS
     - +0.372
     - 0
     - +0.070
     - 0
     - 0
     - 439,029
   * - :doc:`005-top-signoff`
     - top
     - SIGNOFF PASS
     - +0.990
     - 0
     - +0.094
     - 0
     - 0
     - 327,427
   * - :doc:`006-clock-slew-and-extraction`
     - both
     - routed trials; top ``clocks`` and ``slack`` checks
     - +0.958 (partition, own); +0.641 (top)
     - 0
     - +0.105 (partition, own); +0.135 (top)
     - 0
     - 0 (router)
     - 443,385 (partition, routed)
   * - :doc:`007-first-clean-signoff`
     - both
     - clean ``make signoff``; partition SIGNOFF PASS with ``--record``, top own checks
     - +1.147 (partition)
     - 0
     - +0.135 (partition)
     - 0
     - 0
     - 443,385 (partition); 340,097 (top, 700 um tree)
   * - :doc:`008-clean-signoff-pass`
     - both
     - clean ``make signoff``, SIGNOFF PASS at both levels and own checks
     - +1.147 (partition); +0.844 (top)
     - 0
     - +0.135 (partition); +0.123 (top)
     - 0
     - 0
     - 443,385 (partition); 340,320 (top)
   * - :doc:`009-top-at-1.4`
     - both
     - clean build, SIGNOFF PASS with ``--record`` and ``--release``, own checks
     - +0.987 (partition); +1.072 (top)
     - 0
     - +0.117 (partition); +0.140 (top)
     - 0
     - 0
     - 441,959 (partition); 336,727 (top)
   * - :doc:`010-release-1.0`
     - both
     - clean ``make signoff`` with ``--release``, SIGNOFF PASS at both levels, own checks; release 1.0
     - +0.987 (partition); +1.072 (top)
     - 0
     - +0.117 (partition); +0.140 (top)
     - 0
     - 0
     - 441,959 (partition); 336,727 (top)
   * - :doc:`011-rebuild-after-release`
     - both
     - clean ``make signoff`` with ``--release`` after the stage scripts' shared steps became procedures; same layout as run 010, SIGNOFF PASS at both levels, own checks
     - +0.987 (partition); +1.072 (top)
     - 0
     - +0.117 (partition); +0.140 (top)
     - 0
     - 0
     - 441,959 (partition); 336,727 (top)
   * - :doc:`012-release-1.1`
     - both
     - clean ``make signoff`` with ``--release``; hand-off SDC with resolved reference pins; same layout as run 010, SIGNOFF PASS at both levels, own checks; release 1.1
     - +0.987 (partition); +1.072 (top)
     - 0
     - +0.117 (partition); +0.140 (top)
     - 0
     - 0
     - 441,959 (partition); 336,727 (top)
   * - :doc:`013-bench-either-column-count`
     - both
     - testbench for either column count, ``ID`` with the column count; sign-off's function checks on run 012's layout give its figures; the top-level testbench and unit testbenches at four columns; clean ``make signoff`` with ``--release`` on the new ``ID``: same layout as run 012, SIGNOFF PASS at both levels, own checks
     - +0.987 (partition); +1.072 (top)
     - 0
     - +0.117 (partition); +0.140 (top)
     - 0
     - 0
     - 441,959 (partition); 336,727 (top)
   * - :doc:`014-full-rate-first-pass`
     - full-rate partition
     - first route at four columns: two shorts of beam pins with a strap's vias at the east edge, overflow at the covariance band's west mouth; ECO stopped on the shorts
     - +1.068 (flow, global route after repair)
     - 0
     - +0.100 (flow, global route after repair)
     - 0 (101 edges over the adjusted capacity)
     - 2 (router)
     - n/a
   * - :doc:`014-full-rate-first-pass`
     - full-rate partition
     - strap pattern kept off the east edge, Metal3 at 0.30, 1.x's pin order; routed, views; SIGNOFF PASS with ``--record``, own checks
     - +0.856
     - 0
     - +0.123
     - 0
     - 0
     - 478,936
   * - :doc:`014-full-rate-first-pass`
     - full-rate top
     - on that partition's views; routed, views; SIGNOFF PASS with ``--record`` (the first run's LVS missed the partition's report), own checks
     - +0.456
     - 0
     - +0.129
     - 0
     - 0
     - 332,616
   * - :doc:`014-full-rate-first-pass`
     - both (1.x)
     - clean ``make signoff`` of both products in a fresh clone; 1.x as run 012 file for file, SIGNOFF PASS at both levels, own checks; the clone's full-rate files as the build's
     - +0.987 (partition); +1.072 (top)
     - 0
     - +0.117 (partition); +0.140 (top)
     - 0
     - 0
     - 441,959 (partition); 336,727 (top)
   * - :doc:`015-full-rate-closure`
     - full-rate top
     - synthesis at high effort and 1.x's pin order; routed, views; ``--release`` failed ``record`` only; own clock check 0.153 ns at 2 pins
     - +0.468
     - 0
     - +0.138
     - 0
     - 0
     - 327,650
   * - :doc:`015-full-rate-closure`
     - full-rate top
     - ECO balance at the top's slew aim; SIGNOFF PASS with ``--record`` at both levels, own checks
     - +0.487
     - 0
     - +0.138
     - 0
     - 0
     - 327,684
   * - :doc:`016-release-2.0`
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--release`` of both products in a fresh clone of dfb2092; SIGNOFF PASS with the release bars at every level, record and goals passed, own checks; 1.x as run 012 file for file
     - +0.987 / +1.072 (1.x); +0.856 / +0.487 (full-rate)
     - 0
     - +0.117 / +0.140 (1.x); +0.123 / +0.138 (full-rate)
     - 0
     - 0
     - 441,959 / 336,727 (1.x); 478,936 / 327,684 (full-rate)
   * - :doc:`017-release-2.1-spare-cells`
     - full-rate partition
     - spares placed with a cover at 145 um (44 groups); routed; sign-off ``structure`` failed on 88 spare flop clock pins left open, and the spare check with it
     - +0.932 (flow)
     - 0
     - +0.100 (flow)
     - 0
     - 0 (router)
     - 501,422
   * - :doc:`017-release-2.1-spare-cells`
     - full-rate partition
     - every spare pin tied, cover at 140 um (46 groups); SIGNOFF PASS with ``--record``
     - +1.041
     - 0
     - +0.113
     - 0
     - 0
     - 497,048 (12,603 of spares)
   * - :doc:`017-release-2.1-spare-cells`
     - full-rate top
     - 34 groups; routed; sign-off failed ``electrical`` only (one register output at 305.2 fF of 300)
     - +1.192
     - 0
     - +0.136
     - 0
     - 0
     - 351,830 (9,315 of spares)
   * - :doc:`017-release-2.1-spare-cells`
     - full-rate top
     - ECO stage with a 5% capacitance margin; SIGNOFF PASS with ``--record``
     - +1.223
     - 0
     - +0.136
     - 0
     - 0
     - 352,046 (9,315 of spares)
   * - :doc:`018-release-2.1`
     - all four levels
     - ``make signoff SIGNOFF_FLAGS=--release`` of both products in a fresh clone of debe026; SIGNOFF PASS with the release bars at every level, record and goals passed, own checks; 1.x as run 012 and the full-rate product as run 017 file for file
     - +0.987 / +1.072 (1.x); +1.041 / +1.223 (full-rate)
     - 0
     - +0.117 / +0.140 (1.x); +0.113 / +0.136 (full-rate)
     - 0
     - 0
     - 441,959 / 336,727 (1.x); 497,048 / 352,046 (full-rate)
   * - :doc:`019-release-2.2-metal-only-change`
     - revision 1 top
     - spares wired on 2.1's routed top; sign-off's equivalence failed on five read-data registers (a decode net taken wrongly)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 352,046 (no cell changed)
   * - :doc:`019-release-2.2-metal-only-change`
     - revision 1 top
     - decodes proved, 27 spares wired, 61 nets routed again; SIGNOFF PASS with ``--record``
     - +0.935
     - 0
     - +0.136
     - 0
     - 0 (router)
     - 352,046 (585 free spares, 27 used)
   * - :doc:`020-release-2.2`
     - all five configurations
     - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 0478df5: 1.x and 2.1 SIGNOFF PASS, revision 1 stopped at a make prerequisite (its partition's picture)
     - +0.987 / +1.072 (1.x); +1.041 / +1.223 (full-rate)
     - 0
     - +0.117 / +0.140 (1.x); +0.113 / +0.136 (full-rate)
     - 0
     - 0
     - as run 018
   * - :doc:`020-release-2.2`
     - all five configurations
     - revision 1 in the same clone at ba52494, then the whole run in a fresh clone of ba52494; SIGNOFF PASS with the release bars at every configuration, record and goals passed, own checks; 1.x as run 012, 2.1 as run 018 and revision 1 as run 019 file for file
     - +0.935 (revision 1 top)
     - 0
     - +0.136
     - 0
     - 0
     - 352,046 (revision 1 top, no cell changed)
   * - :doc:`021-releases-1.2-2.3`
     - all four levels
     - the mended RTL laid out again inside the released outlines and pins; four failed attempts (capacitance and a port buffer, outlines and 1.x's pins, clock slew, stale partition GDS); SIGNOFF PASS with ``--record``
     - +1.204 / +0.723 (1.x); +1.025 / +0.964 (full-rate)
     - 0
     - +0.127 / +0.138 (1.x); +0.147 / +0.130 (full-rate)
     - 0
     - 0
     - 445,272 / 336,549 (1.x); 498,720 / 340,960 (full-rate, with spares)
   * - :doc:`022-releases-1.2-2.3-release-bars`
     - all four levels
     - ``signoff run --release`` of every level on run 021's build
     - as run 021
     - 0
     - as run 021
     - 0
     - 0
     - as run 021
