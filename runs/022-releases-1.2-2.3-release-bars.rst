Releases 1.2 and 2.3: the release bars
======================================

This run signs off every level of run 021's build with the release bars, each level in a run of
its own, the partitions first and the tops beside them once their figures were recorded::

    signoff run signoff/slc_partition.toml --release
    signoff run signoff/slc_partition_full_rate.toml --release
    signoff run signoff/crinum_slc.toml --release
    signoff run signoff/crinum_slc_full_rate.toml --release

The layouts, views and hand-off sets are run 021's, built from commit f54f65f; the commits after
it change documents, ``runs/signoff.csv`` and the floorplan script's form, after which all four
routed DEFs were rebuilt byte for byte the same. The runs took 26 to 36 minutes each, four at a
time on 15 cores.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS slc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS slc_partition_full_rate: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS crinum_slc_full_rate: 31 passed; not applicable: frozen, rebuilt, faults

Every level passed with nothing open; ``signoff/pending`` is empty. The ``record`` check found every
figure within 2% of ``runs/signoff.csv`` as run 021 wrote it (18 items at each partition, 22 at
each top), and ``goals`` passed, the derivative's die-area goals among them. As sign-off's
documentation says, a release of over 10,000 cells leaves the kit's extra DRC rules out; the
partitions passed them in run 021, and the tops' runs with them were stopped unfinished after
about two hours, so the tops have not passed the extra rules in this release.

==============================================  ============  ============  ============  ============
Figure (slow corner unless named)               1.x           1.x top       Full-rate     Full-rate
                                                partition                   partition     top
==============================================  ============  ============  ============  ============
Setup slack at 8.5 ns                           +1.204 ns     +0.723 ns     +1.025 ns     +0.964 ns
Hold slack, fast                                +0.127 ns     +0.138 ns     +0.147 ns     +0.130 ns
Lines / branches covered                        100% / 100%   100% / 99.5%  100% / 100%   100% / 99.5%
Mutants caught, all / control                   90% / 95%     96.7% / 95%   90% / 95%     96.7% / 95%
Power on the workload, typical                  36.8 mW       157.8 mW      42.4 mW       182.3 mW
==============================================  ============  ============  ============  ============

Not done
--------

The release commit was not built again from a fresh clone with ``build/`` empty, as runs 012,
016, 018 and 020 were for earlier releases. CI passed its 32 steps in a fresh clone with an empty
HOME (commit f54f65f), which builds both products through placement. The density deck and the
stricter antenna deck were not run on the new GDS files.
