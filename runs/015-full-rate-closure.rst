Full-rate top: the solver's setup margin and 1.x's pin order
=============================================================

Run 014 closed the full-rate top with 0.456 ns of setup slack at sign-off, on a path inside the
solver, where 1.x's worst anywhere in the top is 1.072 ns on the same RTL. Its pins also stood in
another order than 1.x's on every edge. This run finds the cause of the first, rebuilds the top
with 1.x's pins and signs it off again with the release bars. The partition is run 014's, unchanged.
The routed top:

.. image:: 015-full-rate-top.png

The solver's path
-----------------

Sign-off's worst path ran from ``u_solver/u_link/valid_q[3]`` to ``u_solver/load_im_q[17]``, and
the flow's own extracted timing put the same start at +0.282 ns to ``load_im_q[16]``. We read the
path in a session set up as the flow's final timing, on run 014's routed top and on 1.x's (run
012), cell by cell. Coordinates are the cells' origins in um.

==========================================  ===========================  ===========================
Stage                                       1.x (run 012)                Full-rate (run 014)
==========================================  ===========================  ===========================
``valid_q[3]`` and its fan-out              sdfrbpq_2 at (242, 1342),    sdfrbpq_1 at (231, 1433),
                                            fan-out 7                    four repair buffers
Clock pin to the link's last gate           1.028 ns                     1.009 ns
``a21oi_1`` driving the long net            277 um, 1.290 ns             234 um, 1.075 ns
Gates to the normalise unit                 1.319 ns                     0.755 ns
Normalise unit to ``load_im_q``             3.06 ns, 16 cells            4.37 ns, 23 cells
Wire delay in the whole path                0.074 ns                     0.076 ns
Data path from the clock pin                6.737 ns                     7.395 ns
Slack                                       +1.232 ns                    +0.282 ns
==========================================  ===========================  ===========================

Both paths run down the west column from the link's valid flags, which sit beside the
partitions' pins, to the normalise unit and back up to ``load_im_q``: about 800 um of column in
1.x and 1,100 um in the full-rate top. The longer route costs nothing here. The fan-out and its
repair buffers take the same time in both, and the weak gate on the long net is faster in the
full-rate top. The difference is the normalise logic itself. The worst path into ``load_re_q``
runs through 33 cells of ``u_normalise_re`` (5.03 ns) in the full-rate top against 15 (2.37 ns)
in 1.x, and synthesis's own estimate, with ideal clocks, already put ``load_im_q[23]`` at
-0.94 ns against 1.x's -0.57 ns. The RTL of the solver is the same in both products. The
full-rate top is a different text for synthesis (the column define changes other units), so its
cells were drawn anew, and this draw built the normalise units' shift and saturation logic as
long chains of two- and three-input gates.

The fix is in synthesis, as a product setting. The full-rate top is synthesized at high effort,
which also builds at medium and keeps the better netlist (tools/README.rst has the setting).
Synthesis's estimate then misses by 1.11 ns instead of 1.25 ns, with 13,218 cells instead of
13,667, and ``load_im_q[23]`` stands at -0.33 ns. 1.x and both partitions stay at medium, so 1.x's
netlists are unchanged.

==========================================  ===================  ===================
Top, sign-off at the slow corner            Run 014              This run
==========================================  ===================  ===================
Worst setup path in the solver              +0.456 ns            +1.176 ns
Worst setup path in the top                 +0.456 ns (solver)   +0.487 ns (register file)
Next worst                                                       +1.151 ns (register file)
Hold, fast corner                           +0.129 ns            +0.138 ns
Cells after synthesis                       13,667               13,218
Hold buffers, share of cell area            3.05%                2.29%
==========================================  ===================  ===================

The solver now has more margin than in 1.x. The top's worst path is now one read path of the
register file, from ``u_reg_file/idle_captured[3]`` to ``u_reg_file/access_rdata[2]``, which has
1.67 ns in 1.x. Its capture register stands at (240, 1618), next to partition 3, where 1.x placed
it at (254, 1116), and the read mux's gates are spread along the column, so the path runs from
y = 1,618 um south to y = 300 um, north again to y = 1,334 um and south to the capture register
near y = 350 um. Cell delays carry it, with wires of 707, 456 and 437 um on ``buf_2``
and ``nor2b_2`` drivers. A trial of the ECO stage's setup repair with a margin of 0.6 ns in place
of 0.05 ns resized two of its gates and raised it to +0.638 ns in the flow's timing, and added
nothing elsewhere. That is a setting tuned to one path, so it was not kept. The path keeps
+0.487 ns, with the next worst at +1.151 ns.

Pins
----

1.x's top places its pins with the pin placer inside each interface's stretch. The full-rate
top gave the same stretches a different order on every edge (the first pin differed on the
west, south and east edges). ``flow/top/pin_order.txt``, written by ``scripts/pin_order.py
--offsets`` from 1.x's top floorplan DEF, now gives each of the 179 pins its edge, layer and
offset, and the full-rate floorplan places them there: from the die's middle on the west and east
edges and from its west edge on the south edge. The order check reads all four edges and
compares layers as well as names:

.. code-block:: text

    PASS pin_order: 35 pins on the west edge in the committed order and layers
    PASS pin_order: 17 pins on the east edge in the committed order and layers
    PASS pin_order: 127 pins on the south edge in the committed order and layers

Run 014's floorplan failed on all three edges. ``make check-floorplan-bad PRODUCT=full_rate``
swaps two neighbouring south pins in a copy of the file and fails with ``FAIL pin_order: south
edge differs from pin 1``. 1.x's top was rebuilt after the change: its floorplan DEF, routed DEF,
netlist, LEF, Liberty and SPEF files are run 012's byte for byte.

Clock slew
----------

The project's clock check failed on the first layout of the new netlist: 2 of the top's 3,626
tree pins came at 0.153 ns at the slow corner, over the limit of 0.150 ns. Both were on the branch
to the output merge in the east column. The ECO stage's balance, which resizes branch buffers to
bring the top's registers onto the partitions' insertion, had taken ``clkbuf_7_2_0_clk`` from
``buf_8`` to ``buf_2``, 322 um from its load. The balance held every net it touched to a slew aim,
but the top's ECO stage read the partition's aim of 0.13 ns where the top's own stages use
0.12 ns, and the net came out 0.023 ns slower once routed again and extracted. The full-rate
top's ECO stage now takes the top's aim. 1.x's ECO stage keeps 0.13 ns, so its layout is
unchanged. From the same routed database the ECO stage gave a worst tree pin of 0.144 ns, the
top's registers arrive at 2.549 to 2.639 ns at the slow corner (a spread of 0.090 ns), and
sign-off's setup slack rose from +0.468 to +0.487 ns.

Sign-off
--------

``signoff run signoff/crinum_slc_full_rate.toml --release`` on the first layout of the new
netlist passed every check but ``record``, which failed on the figures that the synthesis change
moved:

.. code-block:: text

    PASS  slack        48 of 48 items passed
    PASS  goals        5 of 5 items passed
    FAIL  record       17 of 19 items passed
            fail synth_cells: 13214, recorded as 13663 (within 273)
            fail wire_length_um: 1.6251e+06, recorded as 1.5757e+06 (within 3.15e+04)

After the clock slew fix, the full-rate rows of ``runs/signoff.csv`` were written again with
``--record`` at both levels (sign-off refuses ``--record`` beside ``--release``). Both gave
SIGNOFF PASS. The partition's layout is run 014's, and its rows came out the same. The top's
moved as follows:

==========================  ===============  ===============
Top figure                  Run 014          This run
==========================  ===============  ===============
``synth_cells``             13,663           13,214
``cell_area_um2``           332,616          327,684
``wire_length_um``          1,575,700        1,625,490
``setup_slack_ns``          0.456            0.487
``hold_slack_ns``           0.129            0.138
``power_mw``                180.0            180.1
==========================  ===============  ===============

Static drop is 0.49% on both rails, and the mutant survivors are run 014's (11 and 95). ``make
handoff checks check-bad report-cells PRODUCT=full_rate`` passed every own check on this layout
and saw each fail on its bad input: scan 4 of 4 and 20 of 20 chains, reset 14 of 14, hold
buffers 3.40% and 2.29%, flat timing +0.483 ns setup and +0.108 ns hold, clock slew 0.131 and
0.144 ns, channels 28.56 um, the feed points, the audit, and the hand-off set with its view and
name checks. The release run of both products from a fresh clone follows in run 016.
