Top-level sign-off pass
=======================

The whole sign-off run of ``crinum_slc`` with ``--record``, on the top routed by
``make top-final`` with the partition's final views (run 004). It ended ``SIGNOFF PASS
crinum_slc: 30 passed``, and its figures are the top's rows of ``runs/signoff.csv``. The check
``levels`` found the partition's own passing run on the same GDS and RTL.

Cause and fix
-------------

The run before it (``top_full1``) failed four checks. Sign-off's crossing search found the
register port's handshake levels, reset copies and held fields without entries, so each now
has its scheme and reason in ``signoff/crinum_slc.toml``. In shift mode the ``rst_n`` pin also
reaches the control side's reset bypass, and the shift constraints timed it against the 8.5 ns
bound between the two clocks, giving -13.1 ns of recovery at the slow corner; it now has the port
budget of one shift period. The gate-level runs from a random start saw ``reg_ack`` high at
time 0, before the reset had acted, which the bench no longer judges. ``levels`` read an older,
failing partition report, which was removed.

=====================================  ========================
Item                                   Sign-off
=====================================  ========================
Die                                    3,206.4 x 2,150.8 um (1.49:1)
Setup WNS, slow                        +0.990 ns
Hold WNS, fast                         +0.094 ns
Clock insertion at the top's flops     2.615 ns
Clock skew / port skew                 0.151 / 0.076 ns
Cells after synthesis (top only)       13,707
Cells at all levels                    85,800
Power on the workload                  153.7 mW (each partition 35.85 mW)
Static drop                            0.17%, ideal supplies at the TopMetal1 pins
DRC markers, router violations         0, 0
=====================================  ========================

Lines of the run::

    PASS  crossings    6 of 6 items passed
    PASS  slack        48 of 48 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS crinum_slc: 30 passed; not applicable: frozen, rebuilt, faults, record

Goals: ``columns_times_sample_interval`` 96 (at most 96), ``latency_beyond_beamforming`` 59 (at
most 80), ``columns_times_solver_cycles`` 52,096 (at most 196,608).

Own checks on the same layouts
------------------------------

Flat timing across the hierarchy passes (setup +0.100 ns slow, hold +0.045 ns fast, both
modes), as do scan shift through all 20 chains, the four-state reset simulation, the hold-buffer
share (top 1.6%, partition 3.2%), channels (28.56 um) and the cell audit. The clock-tree slew
check fails against the project's own limit of 0.150 ns at every pin and corner: 0.320 ns slow
and 0.199 ns typical at the partition's coefficient SRAM clock pin, and 0.200 ns typical at one
top clock buffer.

Not checked
-----------

The static drop was fed at every TopMetal1 pin, since the chip's feed points are not given.
Metal density was not checked.
