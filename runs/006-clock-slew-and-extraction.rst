Clock-tree slew, wire parasitics and a repair on extracted wires
================================================================

Trials of the clock-tree and route stages on run 004's partition placement and run 005's top
placement, each taken through routing and extraction with the flow's own timing and the
project's clock check (``scripts/clock_report.tcl``), and one sign-off run of the ``clocks`` and
``slack`` checks on the last top. They decided the tree, repair and parasitics settings of the
release run that follows.

Cause
-----

The own clock check failed on runs 004 and 005 at the slow corner::

    slew 0.320 ns at u_canceller/u_coefficients/u_macro/A_CLK
    slew 0.228 ns at sram_clock_1/X
    slew 0.207 ns at clkbuf_2_0__f_clk/A
    slew 0.169 ns at u_beamformer/u_mac_gate/u_gate/GCLK
    FAIL clock_report: worst clock slew 0.320 ns at u_canceller/u_coefficients/u_macro/A_CLK, 11 of 4850 tree pins over the limit of 0.150 ns

and at the top ``0.200 ns at clkbuf_4_1_0_clk/A``. Three kinds of net were over: an SRAM tap, a
single buffer beside the tapped net that drove up to 1 mm of wire to the SRAM; trunk nets of the
tree, whose buffers stood up to 1.5 mm apart; and the outputs of clock gates, which the approved
list has only in one size, into a long wire to their branch.

While the tree was changed, a routed partition lost 0.78 ns of setup between global route and
extraction on one path (-0.356 ns). Its ``nor2_1`` drove a net that global route estimated at
0.067 pF and extraction found at 0.135 pF; a top path lost 0.87 ns on three such nets. Fitting
the extracted partition's net capacitance to its routed lengths by layer
(``scripts/rc_fit.py``) gave Metal5 0.173 fF/um against the platform's 0.086, so every long net,
which the router takes up to Metal5, was repaired against about half its load. The clock nets
came out at 3.34 ohm and 0.128 fF a micron, against the platform's 2.49 and 0.145.

Fix
---

* Tree buffers at most 700 um apart (``CTS_BUF_DISTANCE``, was 1,500).
* An SRAM tap whose pins lie over 150 um away gets a second buffer beside the pins, and only
  taps within the slew aim are taken.
* After the tree is built, every tree net over ``CLOCK_SLEW_AIM`` (0.13 ns at the slow corner on
  the estimate) has its driver enlarged, a repeater halfway to each load where the driver is
  already the largest, and a clock gate a buffer beside it, of the size that keeps its branch
  nearest its arrival (+0.02 to +0.05 ns).
* ``flow/layer_rc.tcl`` sets the fitted capacitance of Metal2 to Metal5 and the clock wires'
  extracted values after the platform's.
* The tree and global-route repairs keep 0.3 ns of setup margin at both levels.
* A new stage after detailed routing (``flow/eco.tcl``) extracts both corners, trims the
  partition's root pads to its 1.90 ns insertion target, enlarges the driver of any tree net
  over 0.14 ns, repairs setup and hold on the extracted wires, routes the changed nets again and
  fills.
* The top's route stage sizes the partition pin drivers only among sizes within the slew aim.
* The tree stage's mean insertion is computed by the project's own procedure, in place of one
  that only the layout tool provided.

Trials
------

Partition, own timing on extracted wires with 5% OCV, slew at the slow corner:

=======================================  ========  ======  ==========  ==========  =============
Trial                                    Setup     Hold    Worst slew  Skew, slow  Hold buffers
=======================================  ========  ======  ==========  ==========  =============
Run 004 flow                             +0.673    +0.096  0.320       0.105       3.2%
Buffers 700 um apart, SRAM tap buffers   +0.129    +0.056  0.162       0.140
and tree repair to 0.12                  -0.356    +0.078  0.129       0.212
and fitted layer capacitance             -0.065    +0.041  0.126       0.178
and 0.3 ns setup margin                  +0.775    +0.038  0.129       0.174       2.3%
and the stage on extracted wires         +0.775    +0.113  0.129       0.174       3.8%
and clock wires as extracted, aim 0.13   +0.958    +0.105  0.131       0.152       4.0%
=======================================  ========  ======  ==========  ==========  =============

Top, on the last partition trial's views: own timing +0.607 ns setup and +0.127 ns hold, worst
slew 0.147 ns at the slow corner, 4.7% hold buffers. Sign-off's ``clocks`` and ``slack`` checks
on it::

    port_skew/func/slow_1p08V_125C/clk | 0.21487 ns (at most 0.5), u_output_merge/out_data[0]$_DFF_PN0_/CLK at 2.423, mean 2.637; 0 of 58 port registers over
    slew/func/typ_1p20V_25C | 48.669 ps (at most 150), u_solver/u_link/data_q[94]$_DFF_P_/CLK; 0 of 2678 pins over
    figures: period_ns=8.5 setup_slack_ns=0.64109 hold_slack_ns=0.13502

Trials that were dropped: the tree builder's own slew aim at 0.08 ns made the trunk worse
(0.195 ns); moving each clock gate to the centre of its registers before the tree spread the
partition's registers over 0.57 ns; a buffer beside each gate before the tree was removed by
the tree builder; a buffer list without the smallest size and a cap derate left the trunk as
it was; buffers 500 um apart at the top left 0.19 ns on its trunk once routed.

The top's registers spread over 0.33 ns at the slow corner once routed, against 0.08 ns on the
placement estimate and 0.15 ns in run 005: the routed trunk to the east column comes out
earlier than the tree builder's own model. Timing and sign-off's port skew pass with it.

The strict antenna deck of the kit's rules (each gate counted without a diode unless its own
net has one) ran on run 005's top GDS in 19 minutes and reported no item. It was not run on a
layout with a known antenna fault.
