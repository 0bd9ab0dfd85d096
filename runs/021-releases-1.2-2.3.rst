Releases 1.2 and 2.3
====================

This run lays out both levels of both products again from the RTL of commit b52666a, which
mends three defects of every earlier release, and signs each level off with ``--record``, which
wrote every row of ``runs/signoff.csv`` for the four configurations again. 1.x becomes release
1.2 and the full-rate product release 2.3, which now has revision 1 (the clip flags of release
2.2) in its RTL. Each level keeps its released outline and pins.

.. image:: 021-top-base.png

.. image:: 021-top-full-rate-spares.png

The RTL change
--------------

* Register bridge: ``reg_ack`` was cleared asynchronously by a copy of the core reset
  (``ack_rst_n = control_rst_n & core_up``), so it fell between ``reg_clk`` edges when ``rst_n``
  fell, and when the copy released it loaded ``acknowledged & req_seen`` again, which gave a
  one-cycle acknowledge after the host had dropped ``reg_req``. Now only the control reset clears
  ``reg_ack``, the core reset reaches ``reg_clk`` through a two-flop synchronizer, and an
  acknowledge already raised is held until the host drops ``reg_req``.
* Beamformer and canceller: ``COEF_SHIFT`` and ``OUT_SHIFT`` are taken into the channel-sample's
  tag slot at ``smp_start`` and handed to the canceller with ``br_valid``; the canceller read the
  partition's copy of ``CFG`` every cycle at three stages.
* Register file: revision 1's clip flags and ``ID`` field, generated when ``SLC_REVISION`` is 1.

The testbench's new runs fail on the RTL before b52666a and pass after it (commit c6c447c):

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - On the RTL before b52666a
     - On the new RTL
   * - ``ack_hold``
     - fails (1,593 errors): "hold 6, core reset 160 ns ...: ID read as soon as reg_ack fell gave
       00000000"
     - passes, 196 cases at both column counts
   * - ``ack_phase``
     - fails at all 38 offsets: "reg_ack 1 0.5 ns before and 0 0.5 ns after a core reset"
     - passes
   * - ``cfg_change``
     - fails 490 (2 columns) and 467 (4 columns) channel-samples with beams of mixed or neither
       setting
     - passes, 2,709 and 2,533 channel-samples judged

The register host's monitor now holds the new acknowledge rules, so ``workload``,
``reset_sweep`` and ``weight_reset``, which had failed on the new bridge with "reg_ack rose while
the core reset was asserted", pass. The runs were merged to stay within sign-off's 12 a
configuration (``reg_reset:ack_hold:ack_phase``, and at four columns ``clip_flags:clipped``).

Layout: four attempts that failed
---------------------------------

The first layout of the mended RTL went through the stock settings, and sign-off failed the
full-rate partition's electrical check::

    FAIL  electrical   16 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_canceller/a_capture[21]$_DFF_P_/Q 330.4 fF (at most 300)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_out_shift[1]

The flow's own extraction read the capture register's net at 324 fF, but only placement's repair,
on estimates, had judged the limit; the ECO stage now repairs it on extracted wires at every level
with 5% in hand (commit e1e0d2a). The input buffer of ``cfg_out_shift[1]`` had gone in the tree
stage's timing repair, which removed 272 buffers. The buffers on port nets are now dont_touch
from placement's repair on (e1e0d2a, and dd072d8 for one that placement's repair had already
renamed).

The same layout showed that the new logic moved the outlines: 1.x's partition came out 13.9 um
wider (2,757.12 x 527.10 um) and the full-rate partition a row taller (2,825.76 x 542.22 um),
so both tops grew, and 1.x's pins, which the pin placer had ordered, moved. The partition's core
is now a product setting at the released size, and 1.x's partition pins go to release 1.0's
places (af872c4). At the floorplan that is 52.5% (1.x) and 52.6% (full-rate) against the 52%
that sizes a new core; after placement the project's script reads 51.8% and 53.4%. Against the
LEF views of a build of tag 2.2::

    PASS compare_footprints: slc_partition: outline 2743.20 x 527.10 um, 282 pins and 351 pin shapes on the same layers and places
    PASS compare_footprints: slc_partition: outline 2825.76 x 538.44 um, 282 pins and 353 pin shapes on the same layers and places
    PASS compare_footprints: crinum_slc: outline 3104.16 x 2226.42 um, 181 pins and 259 pin shapes on the same layers and places
    PASS compare_footprints: crinum_slc: outline 3186.72 x 2271.78 um, 181 pins and 262 pin shapes on the same layers and places

The project's clock-slew check then failed both tops at the slow corner::

    FAIL clock_report: worst clock slew 0.159 ns at clkbuf_4_0_0_clk/A, 2 of 3662 tree pins over the limit of 0.150 ns
    FAIL clock_report: worst clock slew 0.155 ns at clkbuf_7_0_0_clk/A, 2 of 3662 tree pins over the limit of 0.150 ns

In each, a ``buf_16`` of the tree drove two or three buffers about 700 um away. The tree stage's
estimates read those nets at 0.107 and 0.087 ns, and the ECO stage saw them over its 0.140 ns aim
on extracted wires but left them, having no larger buffer. It now adds a repeater half way to
each load, as the tree stage does on estimates (f54f65f). Worst tree slew after that: 0.144 ns
(1.x top) and 0.135 ns (full-rate top). The partitions' routed DEFs were the same before and after.

The last attempt was a bookkeeping one: the tops' first full sign-off failed only in LVS, with
"nothing shows that this macro is clean", because the partitions' GDS files had been written again
(identical but for their time stamps) after the partitions were signed off. Both partitions were
signed off again, and so were both tops.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS slc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS slc_partition_full_rate: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL crinum_slc (not signed off): 26 passed; not applicable: record; not run: coverage, mutants, gatesim, frozen, drc, rebuilt, faults
    SIGNOFF PARTIAL crinum_slc_full_rate (not signed off): 26 passed; not applicable: record; not run: coverage, mutants, gatesim, frozen, drc, rebuilt, faults

The partitions were signed off whole with ``--record``. The tops' whole runs passed every check
but LVS, which stopped on the partitions' stale reports as above; they also ran the kit's extra
DRC rules, which take over an hour at the top, and were stopped unfinished after about two
hours. Each
top's figures were therefore recorded by a run of every check but coverage, mutants, gate-level
simulation and DRC, which those runs had already passed. Run 022 then signed off all four levels
whole with the release bars.

==============================================  ============  ============  ============  ============
Figure (slow corner unless named)               1.x           1.x top       Full-rate     Full-rate
                                                partition                   partition     top
==============================================  ============  ============  ============  ============
Setup slack at 8.5 ns                           +1.204 ns     +0.723 ns     +1.025 ns     +0.964 ns
Hold slack, fast                                +0.127 ns     +0.138 ns     +0.147 ns     +0.130 ns
Cells synthesized                               19,101        13,681        22,558        13,251
Static drop, worst rail                         0.12%         0.77%         0.06%         0.50%
Power on the workload, typical                  36.8 mW       157.8 mW      42.4 mW       182.3 mW
Lines / branches covered                        100% / 100%   100% / 99.5%  100% / 100%   100% / 99.5%
==============================================  ============  ============  ============  ============

Against the last releases, the partitions gained setup slack (1.x +0.987 to +1.204 ns) or kept it
(full-rate +1.041 to +1.025 ns). The tops lost some: 1.x's worst path is now the solver's
``u_solver/u_link/valid_q[3]`` to ``u_solver/load_im_q[10]`` at +0.723 ns (1.1: +1.072 ns), the
normalise logic that synthesis drew anew with the register bridge's change, and the full-rate
top's is a register-file read, ``u_reg_file/idle_captured[2]`` to ``u_reg_file/access_rdata[31]``,
at +0.964 ns (2.1: +1.223 ns, 2.2: +0.935 ns), whose read mux now holds the clip flags.

The mutant survivors: top 12 and 94 (1.x) and 11 and 94 (full-rate), the recip shift and the
solver link's ``pending_next[3]`` of the design review, partition 11, 13 and 20 (1.x) and 11, 13 and 17
(full-rate), the three that the checks inside the design catch.

Own checks
----------

Every own check passed on both products and failed on its bad input (``make checks check-bad
check-floorplan check-floorplan-bad report-cells``)::

    PASS scan_shift_sim: 20 of 20 chains shift intact, 17058 flops, 17058 scan flops in all
    PASS scan_shift_sim: 20 of 20 chains shift intact, 17322 flops, 442 listed spare flops in no chain, 17764 scan flops in all
    PASS reset_sim: 14 of 14 control outputs known for 2000 ns after a 160 ns reset
    PASS reset_sim: 18 of 18 control outputs known for 2000 ns after a 160 ns reset
    PASS flat_timing: setup slow func, worst slack 0.6156 ns, total 0.000 ns, 0 endpoints failing
    PASS flat_timing: hold fast func, worst slack 0.1286 ns, total 0.000 ns, 0 endpoints failing
    PASS flat_timing: setup slow func, worst slack 0.6541 ns, total 0.000 ns, 0 endpoints failing
    PASS flat_timing: hold fast func, worst slack 0.1230 ns, total 0.000 ns, 0 endpoints failing
    PASS hold_buffers: 3.96% of the 336549 um2 of standard cells without fill, limit 10.0%
    PASS check_spares: build/full_rate/pnr/slc_partition/final.odb: 47 groups, 846 spare cells, reach 140.1 um
    PASS check_spares: build/full_rate/pnr/crinum_slc/final.odb: 33 groups, 594 spare cells, reach 142.3 um

The full-rate RTL reset run simulated two columns and revision 0 before this run, because the
check compiled the sources without the design file's defines. It now writes them ahead of the
sources (0600ece).

Not run or not judged
---------------------

* The density deck and the stricter antenna deck were not run on the new GDS files.
* Power was measured by sign-off on the workload, as before; dynamic drop was not analysed.
* ``ID`` was not changed, so a mended part reads as its predecessor.

