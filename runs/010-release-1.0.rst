Release 1.0: whole make signoff with the release bars
=====================================================

``make signoff SIGNOFF_FLAGS=--release PNR_CPUS=0-7`` in a fresh clone of commit 24ad459 with
``build/`` empty, from 16:11 to 16:53 (42 minutes): both levels from RTL to GDS, views and the
hand-off set, ``signoff run --release`` on each level, then ``make checks check-bad
report-cells``. The make ended with status 0.

.. image:: 010-release-1.0.png

.. image:: 010-partition-routed.png

What changed since run 009
--------------------------

Three changes reach the build. The top's clock balance in the ECO stage had its swap-and-restore
and its re-timing loop written twice; they are now procedures. The hand-off SPEF is written in
whole picofarads, because the flow's corner SPEF scales the nominal extraction through
``*C_UNIT`` (1.12 PF at slow), which IEEE 1481 does not allow. The testbench has a new run,
``run_edge``, and a new scene in ``reg_reset``, for two of the top's surviving mutants.

The layout is unchanged. Both routed DEFs, the netlists, the LEF and Liberty views and the flow's
own SPEF files are byte for byte those of run 009. The hand-off set differs from run 009's only in
the SPEF files (units) and in the GDS files, whose cells carry the time they were written. The
ECO stage printed the same balance line::

    clock: 2585 registers from 2.239 ns (spread 0.339) to 2.262 ns (spread 0.204) for 2.267 wanted, 60 buffers resized

An earlier run of the same command on commit 5ddc95c (the balance procedures alone) also passed
at both levels and gave the same hand-off set but for the GDS timestamps. It is not recorded
separately.

Lines of the run::

    SIGNOFF PASS slc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       22 of 22 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS flat_timing: setup slow func, worst slack 0.6273 ns, total 0.000 ns, 0 endpoints failing
    PASS flat_timing: hold fast func, worst slack 0.0226 ns, total 0.000 ns, 0 endpoints failing
    PASS hold_buffers: 3.54% of standard-cell area, limit 10.0%
    PASS hold_buffers: 3.46% of standard-cell area, limit 10.0%
    PASS scan_shift_sim: 20 of 20 chains shift intact, 16890 flops
    PASS feed_points: VDD fed at both ends of its 40 straps (80 points)
    PASS check_lef_view: build/handoff/crinum_slc/crinum_slc.lef matches the layout in size, pins, layers and obstructions
    check-bad: every check failed on its bad input

Both configurations ran with ``--release`` (report ``"release": true``, nothing left out), and the
record check compared every main figure with ``runs/signoff.csv`` of run 009 and passed, so the
file was not recorded again.

Mutants
-------

==========================  =====================  =====================
Sign-off's mutant check     Run 009                Run 010
==========================  =====================  =====================
Partition, all              27 of 30 caught        27 of 30 caught
Partition, control          19 of 20 caught        19 of 20 caught
Top, all                    28 of 30 caught        29 of 30 caught
Top, control                18 of 20 caught        19 of 20 caught
==========================  =====================  =====================

The top's mutant 13 (the stop request latched a cycle late) is caught by ``run_edge`` and mutant
100 (the held address following the port) by ``reg_reset``. Top 12, top 95 and partition 97 still
survive. No stimulus allowed at the pins can show them, and the arguments are in the design
review, section Mutants that no port shows. Partition 11, 13 and 19 survive as in run 009 and are
caught by the checks inside the design. ``make bench-internal-bad`` is not part of ``make
signoff``. It was run on commit 24ad459 after this run and caught all six bad copies, the new
``stop_request`` (by ``run_edge``) and ``held_address`` (by ``reg_reset``) among them::

    caught stop_request: test=run_edge failed, BENCH FAIL: 1 errors
    caught held_address: test=reg_reset,seed=2 failed, BENCH FAIL: 40 errors

CI on commit 24ad459 (``.ci/run`` in a fresh clone with an empty HOME) passed its 14 steps in
20 minutes, beside this run.

Not done
--------

The top's registers still spread over 0.25 ns at the slow corner (own clock check, 2.155 to
2.404 ns). A trial of the ECO stage with 240 resizes in place of 60, on run 009's routed top at
seven threads, ended with::

    clock: 2585 registers from 2.239 ns (spread 0.339) to 2.266 ns (spread 0.215) for 2.267 wanted, 240 buffers resized

against a spread of 0.204 ns with 60, so the step limit is not what holds the spread. The
balance aims the registers' mean and sizes whole buffers; narrowing the spread needs a finer
move, such as the leaf nets' own buffers or moving registers between leaves, and was not tried.

After the run, on its top GDS: the kit's density deck (``make report-density``, 32 minutes)
found every layer from Activ to TopMetal2 but GatPoly under its minimum density, as expected of
a block without fill (table in the integration notes, section Fill, density and antennas); a
stricter copy of the kit's antenna deck, run by hand, reported no item.
