Release 2.1: both products from a fresh clone with the release bars
====================================================================

Release 2.1 gives the full-rate product spare cells (run 017). This run builds and signs off
both products from a fresh clone of commit debe026 with ``build/`` empty::

    make signoff SIGNOFF_FLAGS=--release

which takes 1.x and then the full-rate product from synthesis to GDS, their views and hand-off
sets, sign-off of all four levels, and the project's own checks with their bad inputs, the
floorplan and pin-order checks among them. It ran in 80 minutes on 15 cores, beside other work
for its first half, and ended with exit status 0.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS slc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS slc_partition_full_rate: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc_full_rate: 31 passed; not applicable: frozen, rebuilt, faults

Every level passed with the release bars and nothing open; ``signoff/pending`` is empty. The
``record`` check found every main figure within 2% of ``runs/signoff.csv``, whose full-rate rows
run 017 wrote from this layout (18 and 19 items). The ``goals`` check passed the derivative's
goals, the die-area goals among them (1,521,500 um² of at most 1,550,000 for the partition and
7,239,500 um² of at most 7,350,000 for the top). Sign-off accepted the tied spares in its
structure, equivalence and scan items without an entry.

==============================================  ============  ============  ============  ============
Figure (slow corner unless named)               1.x           1.x top       Full-rate     Full-rate
                                                partition                   partition     top
==============================================  ============  ============  ============  ============
Setup slack at 8.5 ns                           +0.987 ns     +1.072 ns     +1.041 ns     +1.223 ns
Hold slack, fast                                +0.117 ns     +0.140 ns     +0.113 ns     +0.136 ns
Static drop, worst rail                         0.11%         0.76%         0.06%         0.49%
Power on the workload, typical                  36.4 mW       156.0 mW      42.1 mW       181.0 mW
Mutants caught, all / control                   27/30, 19/20  29/30, 19/20  27/30, 19/20  29/30, 19/20
==============================================  ============  ============  ============  ============

The mutant survivors are those of run 016: partition 11, 13 and 16 (1.x's 11, 13 and 19) and 97,
top 11 (1.x's 12) and 95.

Same files as before
--------------------

1.x's 45 files that run 016 compared (both synthesized netlists, both routed DEFs, every file of
both views folders and of the hand-off set but GDS) have run 012's SHA-256, and its four GDS
files are equal to run 012's by KLayout's LayoutDiff. The full-rate product's routed DEFs,
netlists and spare lists equal run 017's (partition ``final.def`` e1c12275…, top ``final.def``
6743447b…), and so does its whole hand-off set, ``SHA256SUMS`` included. Both levels' LEF
abstracts have release 2.0's outline, pins, pin layers and places::

    PASS compare_footprints: slc_partition: outline 2825.76 x 538.44 um, 282 pins and 353 pin shapes on the same layers and places
    PASS compare_footprints: crinum_slc: outline 3186.72 x 2271.78 um, 181 pins and 262 pin shapes on the same layers and places

against run 016's build of commit dfb2092.

Own checks
----------

Every own check passed for both products, and ``check-bad`` and ``check-views-bad`` ended with
"every check failed on its bad input" for each (50 bad-input runs in all). For the full-rate
product:

.. code-block:: text

    PASS check_spares: build/full_rate/pnr/slc_partition/final.odb: 46 groups, 828 spare cells, reach 142.9 um
    PASS check_spares: build/full_rate/pnr/crinum_slc/final.odb: 34 groups, 612 spare cells, reach 142.6 um
    PASS scan_shift_sim: 20 of 20 chains shift intact, 17150 flops, 436 listed spare flops in no chain, 17586 scan flops in all
    PASS reset_sim: 14 of 14 control outputs known for 2000 ns after a 160 ns reset
    PASS hold_buffers: 4.01% of the 484445 um2 of standard cells without fill and spares (3.91% of the 497048 um2 with spares), limit 10.0%
    PASS hold_buffers: 1.97% of the 342731 um2 of standard cells without fill and spares (1.92% of the 352046 um2 with spares), limit 10.0%
    PASS flat_timing: setup slow func, worst slack 0.7283 ns, total 0.000 ns, 0 endpoints failing
    PASS flat_timing: hold fast func, worst slack 0.1280 ns, total 0.000 ns, 0 endpoints failing
    PASS clock_report: worst clock slew 0.138 ns at clkbuf_leaf_3_clk/A, 0 of 3693 tree pins over the limit of 0.150 ns
    PASS check_handoff_map: all 20 views equal the signed-off build after the inverse name map
    PASS check_handoff_names: 73 names of 24 files end in _full_rate or, for the 6 Liberty libraries, are their file's name, none is among the 39 names of the 18 views in build/handoff
    PASS pin_order: 127 pins on the south edge in the committed order and layers

What was not run
----------------

The density deck and the stricter antenna deck are not part of ``make signoff``. They ran on
run 017's top GDS, which this run built again byte for byte (integration notes, section Fill,
density and antennas). No scan patterns, dynamic drop or fill.
