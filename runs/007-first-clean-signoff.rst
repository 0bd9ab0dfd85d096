First whole make signoff from a clean checkout
==============================================

``make signoff`` in a fresh clone of commit 8d7eb1b, with ``build/`` empty: synthesis, both
levels to GDS and views, then sign-off. The partition's sign-off passed every check but
``record``, so make stopped before the top's sign-off; the project's own checks were then run on
the same layouts with ``make -k checks check-bad``.

Cause and fix
-------------

``record`` compares a run's figures with ``runs/signoff.csv``, which still held run 004's::

    FAIL  record       17 of 18 items passed, 0 s
    setup_slack_ns | 1.1474, recorded as 0.37236 (within 0.17)
    SIGNOFF FAIL slc_partition (not signed off): 28 passed; failed: record

The layout is better than the record, since the flow of run 006 repairs on extracted wires. The
partition's sign-off was run again with ``--record`` on the same build and passed
(``SIGNOFF PASS slc_partition: 28 passed``); its figures are the partition's rows of the file.

The top, built with buffers 700 um apart and the tree repair on the placement estimate, failed
the project's clock check once routed, and its registers spread far wider than the estimate
showed::

    clk: 2585 register clock pins, insertion 2.208 to 2.724 ns (mean 2.630), skew 0.516 ns
      slew 0.167 ns at clkbuf_leaf_2_clk/A
    FAIL clock_report: worst clock slew 0.167 ns at clkbuf_leaf_2_clk/A, 4 of 3598 tree pins over the limit of 0.150 ns

The net over the limit is driven by a ``buf_16`` that reaches leaves 490 and 600 um away, which
the stage on extracted wires only reports. A trial on the same partition views with the tree
builder's own tree (buffers up to 1.5 mm apart) and only the driver enlargement on extracted
wires met the limit, so the top went back to that tree (commit 8880e04).

===================================  ========================  ======================
Figure                               Partition                 Top
===================================  ========================  ======================
Sign-off                             PASS with ``--record``    not run
Worst clock slew, slow (own)         0.131 ns                  0.167 ns (fail)
Register spread, slow (own)          0.152 ns                  0.516 ns
Hold buffers (own)                   3.86%                     4.63%
===================================  ========================  ======================

The other own checks passed on these layouts: scan shift through all 20 chains, the four-state
reset simulation (14 of 14 outputs known, RTL and netlist), flat timing (setup +0.079 ns slow,
hold +0.125 ns fast, both modes), channels (28.56 um), the feed points and, by hand on both
routed DEFs, the cell audit. Every check failed on its bad input. The audit was not yet a make
target of its own.
