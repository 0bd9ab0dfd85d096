Release 1.1: hand-off SDC that reads on its own
===============================================

``make signoff SIGNOFF_FLAGS=--release PNR_CPUS=7-14`` in a fresh clone of commit 9a7ad2a with
``build/`` empty, from 22:53 to 23:35 (42 minutes): both levels from RTL to GDS, views and the
hand-off set, ``signoff run --release`` on each level, then ``make checks check-bad
report-cells``. The make ended with status 0.

The layout is release 1.0's, so its pictures are run 010's:

.. image:: 010-release-1.0.png

What changed since run 011
--------------------------

The hand-off SDC files are no longer copies of ``constraints/``. Those files source the sign-off
command's SDC procedures and take each reference pin from ``at_mean_arrival``, so they read only
where that command is installed. ``scripts/resolve_sdc.tcl`` now loads each level's routed
netlist with its hand-off SPEF at the slow, typical and fast corners (the partitions by their
Liberty views at the top), reads the original file, leaves its source line out and writes each
``at_mean_arrival`` as the reference pin it chose. The same session writes the worst setup and
hold slack of every data port at each corner. ``check-sdc-views``, part of ``check-views`` and so
of ``make checks``, reads each resolved file in a session without the sign-off procedures and
compares every port's slack with the original's. Its bad input is the top's resolved ``func`` file
with the reference pins dropped, so that the port delays count from the ideal clock.

Commit 9683c4e before it made the ECO stage print its slack through the stages' shared summary,
which adds the total hold slack to its log. A whole ``make signoff SIGNOFF_FLAGS=--release
PNR_CPUS=0-7`` on 9683c4e (22:21 to 23:06, not recorded separately) gave SIGNOFF PASS at both
levels, every own check passing and failing on its bad input, and the same files as this run.

The routed DEFs, the routed netlists, the LEF and Liberty views at all three corners and the
SPEF files of both levels, in the flow's views and in the hand-off set, are byte for byte those of
runs 010 and 011.

Resolved reference pins
-----------------------

===================  ============  ==========================================================
Level                Clock         Reference pin of the hand-off SDC, both modes
===================  ============  ==========================================================
``slc_partition``    ``clk``       ``u_covariance/wdata[25]$_DFFE_PP_/CLK``
``crinum_slc``       ``clk``       ``u_solver/u_engine/u_regfile/x_q[1][11]$_DFFE_PP_/CLK``
``crinum_slc``       ``reg_clk``   ``u_reg_bridge/held_wdata[25]$_DFFE_PP_/CLK``
===================  ============  ==========================================================

Lines of the run
----------------

::

    SIGNOFF PASS slc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       22 of 22 items passed, 0 s
    PASS flat_timing: setup slow func, worst slack 0.6273 ns, total 0.000 ns, 0 endpoints failing
    PASS flat_timing: hold fast func, worst slack 0.0226 ns, total 0.000 ns, 0 endpoints failing
    PASS hold_buffers: 3.54% of standard-cell area, limit 10.0%
    PASS hold_buffers: 3.46% of standard-cell area, limit 10.0%
    PASS scan_shift_sim: 20 of 20 chains shift intact, 16890 flops
    PASS reset_sim: 14 of 14 control outputs known for 2000 ns after a 160 ns reset
    PASS resolve_sdc: slc_partition_func.sdc times all 1674 port slacks of slc_partition (3 corners, late and early) as the original, within 0.0005 ns
    PASS resolve_sdc: slc_partition_shift.sdc times all 1674 port slacks of slc_partition (3 corners, late and early) as the original, within 0.0005 ns
    PASS resolve_sdc: crinum_slc_func.sdc times all 1062 port slacks of crinum_slc (3 corners, late and early) as the original, within 0.0005 ns
    PASS resolve_sdc: crinum_slc_shift.sdc times all 1062 port slacks of crinum_slc (3 corners, late and early) as the original, within 0.0005 ns
    FAIL resolve_sdc: unreferenced_crinum_slc_func.sdc: 1050 of 1062 port slacks differ from the original's
    sdc_view: failed on its bad input, as it must
    check-bad: every check failed on its bad input

Both reports say ``"release": true`` with nothing left out. Sign-off's figures are run 010's:
setup slack +0.987 ns (partition) and +1.072 ns (top) at slow, hold slack +0.117 and +0.140 ns at
fast, static drop 0.11% and 0.76%, power 36.4 and 156.0 mW, 0 DRC markers. The record check
compared the main figures with ``runs/signoff.csv`` and passed, so the file was not recorded
again. The mutant check gave run 010's counts and survivors (partition 27 of 30 and 19 of 20,
top 29 of 30 and 19 of 20; survivors partition 11, 13, 19 and 97, top 12 and 95).

The twelve port slacks that the bad input leaves unchanged are those of ports that no path
times in the mode (``scan_en`` and ``test_mode``, held by case analysis, at three corners, late
and early).

Not done
--------

The top's RTL comparison in sign-off left 61 of 8,716 compare points to 20,000 random cycles in
this run and on 9683c4e, as in run 010 (65 in run 011, on the same netlist). The partition's
stayed at 241 of 11,941. ``make bench-internal-bad`` and ``make report-density`` are not part of
``make signoff`` and were not run again, since the RTL, the testbench and the layout are
unchanged. The resolved SDC files were read here only by the layout tool's timer, which is also
what chose their reference pins; no other SDC reader was tried.

CI on commit 9683c4e (``.ci/run`` in a fresh clone with an empty HOME) passed its 15 steps.
