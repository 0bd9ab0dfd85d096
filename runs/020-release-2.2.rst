Release 2.2: all five configurations from a fresh clone with the release bars
==============================================================================

Release 2.2 is revision 1 of the full-rate top (run 019). This run builds and signs off all
three products, 1.x, the full-rate product of release 2.1 and its revision 1, with

    make signoff SIGNOFF_FLAGS=--release

which takes each product from synthesis to GDS, its views and hand-off set, sign-off of its levels
and the project's own checks with their bad inputs. For revision 1 it applies the patches of
``eco/`` to a copy, synthesizes the copy, runs the metal-only change on 2.1's routed top, and signs
off the changed top alone, its partition being 2.1's.

Two attempts
------------

The first attempt ran in a fresh clone of commit 0478df5 with ``build/`` empty, in 70 minutes,
beside CI for its first 15. 1.x and the full-rate product passed everything (below). Revision 1
stopped before its sign-off::

    make[1]: *** No rule to make target 'build/full_rate_eco1/pnr/slc_partition_spares.png', needed by 'partition-final'.  Stop.
    make signoff: failed for full_rate_eco1

``signoff-product`` made every product build its partition's views and pictures first, and an ECO
product has no partition of its own: its partition is the full-rate product's, which the same run
had just built. Commit ba52494 leaves those targets out for an ECO product. In the same clone,
moved to ba52494 and with the build of the first attempt, ``make signoff PRODUCTS=full_rate_eco1
SIGNOFF_FLAGS=--release`` then ran revision 1 from its patches on, in 23 minutes, and passed. A
second fresh clone of ba52494 with ``build/`` empty ran all of it again (section Fresh clone of
ba52494). The lines and figures below are the same in both.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS slc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS slc_partition_full_rate: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc_full_rate: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS crinum_slc_full_rate_eco1: 32 passed; not applicable: rebuilt, faults

Every configuration passed with the release bars and nothing open; ``signoff/pending`` is empty.
Revision 1's ``record`` check found its 19 figures within their bands of the rows that run 019
wrote, its ``goals`` check passed the nine goals of its locked limits (no cell added, removed,
resized or moved among them), and its ``frozen`` check passed all five kept items against 2.1's
routed top, with 61 nets rerouted. Its figures are run 019's: setup +0.935 ns and hold +0.136 ns,
static drop 0.49%, 181.06 mW on the workload, lines 100% and branches 99.5% covered, mutants 29
of 30 and control 19 of 20.

Same files as before
--------------------

* 1.x: the 45 files that runs 016 and 018 compared (both synthesized netlists, both routed DEFs,
  every file of both views folders and of the hand-off set but GDS) have run 012's SHA-256, and
  its four GDS files are equal to run 012's by KLayout's LayoutDiff.
* 2.1: the full-rate product's 50 files of the same kinds, its spare lists and its hand-off
  set's name map and ``SHA256SUMS`` among them, have run 018's SHA-256, and its four GDS files
  are equal to run 018's by LayoutDiff.
* Revision 1: the patched synthesis, the changed top's ``final.def`` (7480d053…), netlist, free
  spare list, used-spare map, chain file, list of rerouted nets and the whole hand-off set
  (``SHA256SUMS`` 5734b6be…) equal run 019's, and its GDS is equal by LayoutDiff.

Own checks
----------

Every own check passed for each product, and ``check-bad`` and ``check-views-bad`` ended with
"every check failed on its bad input" for each. For revision 1, on the changed top:

.. code-block:: text

    PASS eco_signals: 5 decodes over all 262144 values of the access fields
    PASS scan_shift_sim: every chain follows build/full_rate_eco1/pnr/crinum_slc/scan_chains.tsv
    PASS scan_shift_sim: 20 of 20 chains shift intact, 17154 flops, 432 listed spare flops in no chain, 17586 scan flops in all
    PASS reset_sim: 23 of 23 control outputs known for 2000 ns after a 160 ns reset
    PASS hold_buffers: 1.97% of the 343201 um2 of standard cells without fill and spares (1.92% of the 352046 um2 with spares), limit 10.0%
    PASS clock_report: worst clock slew 0.138 ns at clkbuf_leaf_3_clk/A, 0 of 3697 tree pins over the limit of 0.150 ns
    PASS flat_timing: setup slow func, worst slack 0.7283 ns, total 0.000 ns, 0 endpoints failing
    PASS flat_timing: hold fast func, worst slack 0.1281 ns, total 0.000 ns, 0 endpoints failing
    PASS check_spares: build/full_rate_eco1/pnr/crinum_slc/final.odb: 34 groups, 585 free and 27 used spare cells, reach 226.5 um to a complete group with no used cell and 142.6 um to a group with free cells
    PASS mask_diff: 10 layers differ, all metal or via: Via1.drawing 19/0, Metal2.drawing 10/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0, TopVia1.drawing 125/0, TopMetal1.drawing 126/0
    PASS compare_wires: supply wiring unchanged, and only nets of build/full_rate_eco1/pnr/crinum_slc/eco_nets.tsv have other wires
    PASS compare_footprints: crinum_slc: outline 3186.72 x 2271.78 um, 181 pins and 262 pin shapes on the same layers and places
    PASS check_handoff_names: 73 names of 25 files end in _full_rate or, for the 6 Liberty libraries, are their file's name, none is among the 39 names of the 18 views in build/handoff

Revision 1's bad inputs, 33 runs, each failed as it must: a cell moved in the GDS (the mask list),
a used spare put back on its tie (the spare check), a decode taken from the wrong driver, a net
left off the list of rerouted nets, two flops swapped in the chain file, and the other products'
bad inputs run again on its layouts.

Fresh clone of ba52494
----------------------

A fresh clone of commit ba52494 with ``build/`` empty then ran ``make signoff
SIGNOFF_FLAGS=--release`` for all three products in 83 minutes on 15 cores and ended with exit
status 0. It gave the five SIGNOFF PASS lines above, with the ``record`` check passing 18, 22,
18, 19 and 19 items. Every own check passed, and the bad inputs of all three products failed as
they must (83 such lines in the log). The files compared above came out the same again: 1.x's 45
files as run 012, 2.1's 50 files as run 018, revision 1's as run 019, and every GDS equal by
LayoutDiff. Release 2.2 is tagged ``2.2`` at this commit.

What was not run
----------------

``make bench-eco1-bad`` (run 019), the density deck and the stricter antenna deck are not part
of ``make signoff``. No scan patterns, dynamic drop or fill.
