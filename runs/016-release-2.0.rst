Release 2.0: both products from a fresh clone with the release bars
====================================================================

Release 2.0 adds the full-rate product to release 1.x. This run builds and signs off both
products as the release asks: a fresh clone of commit dfb2092 with ``build/`` empty, and::

    make signoff SIGNOFF_FLAGS=--release

which takes 1.x and then the full-rate product from synthesis to GDS, their views and hand-off
sets, sign-off of all four levels and the project's own checks with their bad inputs. It ran
in 90 minutes on 15 cores (483 CPU minutes) and ended with exit status 0. The routed
full-rate top is the layout of run 015:

.. image:: 015-full-rate-top.png

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS slc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS slc_partition_full_rate: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crinum_slc_full_rate: 31 passed; not applicable: frozen, rebuilt, faults

Every level passed with the release bars and nothing open; ``signoff/pending`` is empty. The
``record`` check found every main figure within 2% of ``runs/signoff.csv``: 1.x's rows from run
009 and the full-rate rows that run 015 wrote from this layout. The ``goals`` check passed the
derivative's goals at both full-rate levels, the die-area goals among them (1,521,500 um² against
at most 1,550,000 um² for the partition, 7,239,500 um² against at most 7,350,000 um² for the top).

==============================================  ============  ============  ============  ============
Figure (slow corner unless named)               1.x           1.x top       Full-rate     Full-rate
                                                partition                   partition     top
==============================================  ============  ============  ============  ============
Setup slack at 8.5 ns                           +0.987 ns     +1.072 ns     +0.856 ns     +0.487 ns
Hold slack, fast                                +0.117 ns     +0.140 ns     +0.123 ns     +0.138 ns
Static drop, worst rail                         0.11%         0.76%         0.05%         0.49%
Power on the workload, typical                  36.4 mW       156.0 mW      41.9 mW       180.1 mW
Mutants caught, all / control                   27/30, 19/20  29/30, 19/20  27/30, 19/20  29/30, 19/20
==============================================  ============  ============  ============  ============

Own checks
----------

``make checks check-bad report-cells`` ran for each product after its sign-off. Every check
passed, and each failed on its bad input (``check-bad: every check failed on its bad input``
for both products). Hold buffers were counted both in the routed databases and in the hand-off
netlists, with the same figures.

==============================================  ============================  ============================
Check                                           1.x                           Full-rate
==============================================  ============================  ============================
Scan shift, partition / top chains              4 of 4, 20 of 20              4 of 4, 20 of 20
Four-state reset, RTL and netlists              14 of 14 known                14 of 14 known
Hold buffers, partition / top (both ways)       3.54% / 3.46%                 3.40% / 2.29%
Clock slew at slow, partition / top             0.130 / 0.135 ns              0.131 / 0.144 ns
Channels                                        28.56 um                      28.56 um
Flat timing, setup slow / hold fast             +0.627 / +0.023 ns            +0.483 / +0.108 ns
Feed points                                     80 + 80                       82 + 84
Approved cells, layouts and hand-off netlists   all approved                  all approved
Floorplan, utilization at placement             51.6%                         51.5%
Top pin order against 1.x's (after the run)                                   35 + 127 + 17 pins
Liberty views, LEF views, resolved SDC          pass at every corner          pass at every corner
Name map, suffix and clashes                                                  pass (70 names)
==============================================  ============================  ============================

``make signoff`` does not run the floorplan check, which CI runs. After the run, ``make
check-floorplan check-floorplan-bad PRODUCT=full_rate`` in the same clone passed the partition's
and the top's pin order against 1.x's (263 and 17 partition pins, 35, 127 and 17 top pins) and
failed on its bad inputs, two swapped top pins among them.

The checks of the full-rate set's names passed:

.. code-block:: text

    PASS check_handoff_map: all 18 views equal the signed-off build after the inverse name map
    PASS check_handoff_names: 70 names of 22 files end in _full_rate, none is among the 39 names of the 18 views in build/handoff

1.x unchanged
-------------

1.x's files of this run were compared with run 014's fresh-clone build, whose files are run
012's. All 45 files below are equal by SHA-256, and the four GDS files, which differ in their time
stamps, are equal by KLayout's LayoutDiff.

.. code-block:: text

    0894b7198ab5b797d76599ed3d19b466cb3a2acbfc3a18354ddf2b271d174e29  synth/slc_partition/synth.v
    40cabce19a437e917fab94314a26d21a08e8048ac739806f2e0e9bd45590cf31  synth/crinum_slc/synth.v
    f7bf39f3269cc44f82319bc90eb4b3415efa3236a0f52394fc634fd0c60fa4d5  pnr/slc_partition/final.def
    d25d5ceb1ad650a39d541d56c5a3be3db98faa69dac05b8c726a1aed9cbe6d6d  pnr/crinum_slc/final.def
    eb43a395bee8af680b0042ec64979fed2426185e3ba4e0264cd1398b55ddb7a1  handoff/crinum_slc/crinum_slc.lef
    54ff08029b9deccf110f7f5ca2382723b7c6b5e56294a89dbe8427d17c71953c  handoff/crinum_slc/crinum_slc.v
    07ee3d1cc0f55c1b659aa7a2f907961ab4f4826c922048a67dab47b8b84c31b2  handoff/crinum_slc/crinum_slc_fast.lib
    b1d7a0ff50215f17895d0ab44048e953f80438514787399e867ab07050ad587e  handoff/crinum_slc/crinum_slc_fast.spef
    a01d84c14162554aa5fa2fd53626240ebf41f9bde509c89e6c2fc5e50535d253  handoff/crinum_slc/crinum_slc_func.sdc
    3ef09988e648b64cb853b51b49c9a3e8741ecec642669acd4c68d3c2fed6bba3  handoff/crinum_slc/crinum_slc_shift.sdc
    3b52dc4dbc949879daacc8d6f186810f6dc3a5eb7d9657e0f75e79367e9ed3c9  handoff/crinum_slc/crinum_slc_slow.lib
    23e7c8e0ec973e3ca4c1620fa0af88ee0dd9891b0f32fe00701ef5e8ae05678b  handoff/crinum_slc/crinum_slc_slow.spef
    ad084804f0d70c2e21a0c29edc644d365b2b66dd9b960edee6d9e959478b1821  handoff/crinum_slc/crinum_slc_typ.lib
    90c994b81a7b62457ec8948dcc240589f18bc6575e1d293e0378371f17cd7970  handoff/crinum_slc/crinum_slc_typ.spef
    e5c3ae8e23bcbf333df4a46ab7af9ba7138582cf5c1eb8279608cd6a56b62b08  handoff/slc_partition/slc_partition.lef
    dbdd5b6bac46116683e3e51cbaffb0e200ccb226e8a9b0d746cd9c8d2a08304f  handoff/slc_partition/slc_partition.v
    7d53a1c4598a3728b61f052101e15cc7d24c2f3a0e56baf9eafba9857c3312f4  handoff/slc_partition/slc_partition_fast.lib
    b127e5e007ad1ab591ed2a0e9413337c173916470e21f1739ce1b4951a8be222  handoff/slc_partition/slc_partition_fast.spef
    68912d547d03823ded35aee8da7964474e707dac42fb9f00ea572085ac23e6f6  handoff/slc_partition/slc_partition_func.sdc
    bc3139d1a5e70aea53a3e95d4615d4d5f21d836a987e05556f1f134670c61cec  handoff/slc_partition/slc_partition_shift.sdc
    221d0ef5855d5d00107b191b10a8dc061e2cc1ee0c1bae7defcb3d891aaf3397  handoff/slc_partition/slc_partition_slow.lib
    0eacf0d9023f6a0b01cca706ae250f36ddd9337e73f79b0b5f375b7bf0ec03e6  handoff/slc_partition/slc_partition_slow.spef
    ac54f1dd896c2f417fa25b38b23810228725af88071cdf5c93b4e94ab8d75d5a  handoff/slc_partition/slc_partition_typ.lib
    d418bbd014f1afd657756f03edf436e9d35f9e51008fa8c4b3fc8cb251922ee7  handoff/slc_partition/slc_partition_typ.spef
    eb43a395bee8af680b0042ec64979fed2426185e3ba4e0264cd1398b55ddb7a1  pnr/crinum_slc/views/crinum_slc.lef
    5e60f361e91b8c3794371be9f6a955fa02e15e0f97f0ff87618ae5dce18e133c  pnr/crinum_slc/views/crinum_slc.sdc
    54ff08029b9deccf110f7f5ca2382723b7c6b5e56294a89dbe8427d17c71953c  pnr/crinum_slc/views/crinum_slc.v
    07ee3d1cc0f55c1b659aa7a2f907961ab4f4826c922048a67dab47b8b84c31b2  pnr/crinum_slc/views/crinum_slc_fast.lib
    70aeeff225876079160fcf00fd7b4e7d58bac5ce3367cec0b3431243577691c4  pnr/crinum_slc/views/crinum_slc_fast.spef
    3b52dc4dbc949879daacc8d6f186810f6dc3a5eb7d9657e0f75e79367e9ed3c9  pnr/crinum_slc/views/crinum_slc_slow.lib
    e33172425202efe5e3d01da5b060636192e70893794002e706e892ff132c24b7  pnr/crinum_slc/views/crinum_slc_slow.spef
    ad084804f0d70c2e21a0c29edc644d365b2b66dd9b960edee6d9e959478b1821  pnr/crinum_slc/views/crinum_slc_typ.lib
    e3c14dc2813f5811587dce32b82342173dd09ed785afa103f503bd0a8dd441b5  pnr/crinum_slc/views/crinum_slc_typ.spef
    e5c3ae8e23bcbf333df4a46ab7af9ba7138582cf5c1eb8279608cd6a56b62b08  pnr/slc_partition/views/slc_partition.lef
    be7f1d9a1cbb377172ac29e15f701985d0b1d9c670dd5cfbc57e5184e8dca5f9  pnr/slc_partition/views/slc_partition.sdc
    dbdd5b6bac46116683e3e51cbaffb0e200ccb226e8a9b0d746cd9c8d2a08304f  pnr/slc_partition/views/slc_partition.v
    8b22ed0ecbc5a07efa81fc4330a00e9e3f16b1793c324ced8c074670c675af70  pnr/slc_partition/views/slc_partition_fast.insertion
    7d53a1c4598a3728b61f052101e15cc7d24c2f3a0e56baf9eafba9857c3312f4  pnr/slc_partition/views/slc_partition_fast.lib
    3d0b3555f8fd73c2d8c24d7f9fd00cd2e58ef297fe2bb1870f820acfd0af45f6  pnr/slc_partition/views/slc_partition_fast.spef
    fec883976c6cb8732796e058f34b1ed9c50e2c564223f760499f7bed828a5a85  pnr/slc_partition/views/slc_partition_slow.insertion
    221d0ef5855d5d00107b191b10a8dc061e2cc1ee0c1bae7defcb3d891aaf3397  pnr/slc_partition/views/slc_partition_slow.lib
    1bf685d24d4698a506cb946ee16f2c432b46b98bfb9dd83ba39b4bd18681949d  pnr/slc_partition/views/slc_partition_slow.spef
    3fab3b052f6cbaf680038e161f9c48bba659a89d756f357c1205c330334bea30  pnr/slc_partition/views/slc_partition_typ.insertion
    ac54f1dd896c2f417fa25b38b23810228725af88071cdf5c93b4e94ab8d75d5a  pnr/slc_partition/views/slc_partition_typ.lib
    45d94bbeb862c08d73fc4037fd5972f3dbd567a2b9488dfdb996cc42959f9654  pnr/slc_partition/views/slc_partition_typ.spef
    equal by LayoutDiff  pnr/slc_partition/final.gds
    equal by LayoutDiff  pnr/crinum_slc/final.gds
    equal by LayoutDiff  handoff/slc_partition/slc_partition.gds
    equal by LayoutDiff  handoff/crinum_slc/crinum_slc.gds

The full-rate files of this run are also those of the build from which run 015 wrote its record:
both synthesized netlists, both routed DEFs and the top's slow Liberty view have the same SHA-256.

Not run or left open
--------------------

No check was skipped. Metal fill, the density deck on the full-rate GDS, dynamic drop and scan
patterns were not made, as for 1.x. The top's worst setup path is the register-file read path of
run 015 (+0.487 ns).
