Partition sign-off pass
=======================

The second whole sign-off run of ``slc_partition``, with ``--record``, on the same layout as the
first (run 003) after the bench's overrun rule was mended, the partition's unread ``test_mode``
pin was listed, and the bench gained checks of both covariance banks and of ``STATUS.CLIPPED``.
It ended ``SIGNOFF PASS slc_partition: 28 passed``, and its figures are the partition's rows of
``runs/signoff.csv``.

The mutant check now catches enough: three survivors remain over all modules, each of which
only a solve that overruns its deadline or an idle SRAM port could show (the coefficient SRAM's
read-port enable held on, the forwarding of a port-A write that meets a port-B read of the same
word, and a covariance read issued on a first sample whose result is not used).

Lines of the run::

    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  slack        42 of 42 items passed
    SIGNOFF PASS slc_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=====================================  ===================
Item                                   Sign-off
=====================================  ===================
Setup WNS (slow)                       +0.372 ns
Hold WNS (fast)                        +0.070 ns
Clock insertion, slow                  1.893 ns (target 1.90)
Clock skew / port skew                 0.107 / 0.064 ns
Cells after synthesis                  19,004
Placed cells / cell area               24,208 / 439,029 um2
Power on the workload                  35.8 mW
Static drop                            0.08%
DRC markers, router violations         0, 0
=====================================  ===================

Not checked by this run: metal density, and the top's share of the static drop, which depends
on the chip's feed points.
