Rebuild after release 1.0: shared stage steps
=============================================

``make signoff SIGNOFF_FLAGS=--release PNR_CPUS=0-7`` in a fresh clone of commit 8caacf0 with
``build/`` empty, from 20:38 to 21:28 (51 minutes, with CI running beside it): both levels from
RTL to GDS, views and the hand-off set, ``signoff run --release`` on each level, then ``make
checks check-bad report-cells``. The make ended with status 0.

The layout is release 1.0's, so its pictures are run 010's:

.. image:: 010-release-1.0.png

What changed since run 010
--------------------------

Steps that both levels' stage scripts wrote out twice are now procedures in ``flow/stage.tcl``
and in the partition's clock procedures: the endpoint and supply checks at the end of
placement, the timing repair and antenna repair on global routes, the buffer for a gated clock
net that the tree builder left without one, and the slack summary. The make rules now name every
file that a stage sources, so the top's global route also runs again when the clock procedures
change. Commit deea084 before it had only moved procedure definitions in the top's clock
script.

Both commits rebuild run 010's layout. The routed DEFs, the routed netlists, the LEF and Liberty
views at all three corners and the flow's SPEF files of both levels are byte for byte those of
run 010, and the hand-off set differs only in the two GDS files, whose cells carry the time they
were written. A whole ``make signoff`` on deea084 (19:49 to 20:41) gave the same files and SIGNOFF
PASS at both levels; it is not recorded separately. The ECO stage printed run 010's balance
line::

    clock: 2585 registers from 2.239 ns (spread 0.339) to 2.262 ns (spread 0.204) for 2.267 wanted, 60 buffers resized

Lines of the run::

    SIGNOFF PASS slc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       22 of 22 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1190 s
    PASS flat_timing: setup slow func, worst slack 0.6273 ns, total 0.000 ns, 0 endpoints failing
    PASS flat_timing: hold fast func, worst slack 0.0226 ns, total 0.000 ns, 0 endpoints failing
    PASS hold_buffers: 3.54% of standard-cell area, limit 10.0%
    PASS hold_buffers: 3.46% of standard-cell area, limit 10.0%
    PASS scan_shift_sim: 20 of 20 chains shift intact, 16890 flops
    PASS check_liberty_views: slc_partition_fast.lib at fast, every arc within 0.030 ns breakpoints, 0.050 ns constrained of the layout
    PASS check_lef_view: build/handoff/crinum_slc/crinum_slc.lef matches the layout in size, pins, layers and obstructions
    check-bad: every check failed on its bad input

Both reports say ``"release": true`` with nothing left out. The record check compared the main
figures with ``runs/signoff.csv`` and passed, so the file was not recorded again. The mutant
check gave run 010's counts and survivors (partition 27 of 30 and 19 of 20, top 29 of 30 and 19
of 20).

Partition views, one corner a session
-------------------------------------

A partition view written with several corners loaded would carry the slow corner's
clock-to-output at the fast corner and hide hold misses at the top. The flow writes each corner's
view in a session of its own (``flow/partition/timing_model.tcl``), and the views of this run
show it. The latest clock-to-output of the partition's outputs is 3.13 ns in the slow view, 1.91
ns in the typical and 1.23 ns in the fast one. The project's view check compares every arc of
each corner's view with the routed partition timed at that corner alone, and passed at all three.

Not done
--------

The top's RTL comparison in sign-off left 65 of 8,716 compare points to 20,000 random cycles,
against 61 in runs 010 and on deea084 with the same netlists. The partition's stayed at 241 of
11,941. The comparison's reach therefore varies between runs, and the cause was not looked into.
``make bench-internal-bad`` and ``make report-density`` are not part of ``make signoff`` and were
not run again, since the RTL, the testbench and the layout are unchanged.

CI on commit 8caacf0 (``.ci/run`` in a fresh clone with an empty HOME) passed its 14 steps in
18 minutes. An earlier try with the environment cleared except for the kit's folder failed at the
partition's floorplan, because ``FLOW_HOME`` was unset. The make include now stops at once with
that variable's name (commit 7b796ae).
