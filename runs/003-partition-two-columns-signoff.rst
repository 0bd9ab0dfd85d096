Partition at two columns, first whole sign-off
==============================================

The first whole sign-off run of ``slc_partition`` (``signoff run signoff/slc_partition.toml``),
on the two-column netlist of 19,004 cells after synthesis, routed by ``make partition-views``.
It passed every layout, timing and deck check, including DRC and LVS of the GDS. It failed the
bench run ``overrun`` (since mended in the bench), ``structure`` (the partition's unread
``test_mode`` pin, now listed with its reason) and ``record`` (no recorded figures yet), and the
coverage and mutant checks could not run while a bench run failed.

The clock tree of the shorter partition needed 1.746 ns before routing, more than the 1.63 ns
that the four-column target of 1.70 ns allowed, because the two-column partition has 24 clock
gates on its tree. The insertion target went to 1.90 ns, which the tree met at 1.893 ns.

A second run of the function checks alone (``--only bench,coverage,mutants,structure``) then
passed bench, coverage and structure, and caught 24 of 30 mutants over all modules (80%, the bar
is 85%) and the control bar. The survivors are listed in ``signoff/pending`` with the tests that
answer them.

Figures
-------

=====================================  ===================
Item                                   Sign-off
=====================================  ===================
Die                                    2,845.44 x 508.20 um
Placed cells (no fill)                 24,208
Cell area                              439,029 um2
Setup WNS, slow / typical / fast       +0.372 / +1.759 / +2.531 ns
Hold WNS, slow / fast                  +0.220 / +0.070 ns
Clock insertion, slow                  1.893 ns
Clock skew / port skew                 0.107 / 0.064 ns
Clock slew                             57 ps
Router violations, DRC markers         0, 0
Power on the workload                  35.5 mW
Static drop                            0.08% (0.91 mV)
=====================================  ===================

Lines of the run::

    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
        note: density was not checked
    PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 37 pin shapes on TopMetal1
    FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught

Not checked
-----------

Metal density was not checked by the DRC run. The static drop was fed at every TopMetal1 pin of
the partition, so it leaves out the top's share, which the top's run measures.
