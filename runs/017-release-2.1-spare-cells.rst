Release 2.1: spare cells
========================

This run adds spare cell groups to the full-rate product at both levels and closes both again
inside release 2.0's outlines and pins. The placement stage places the groups after its repair
and writes the spare list; every later stage and check works from there (the specification,
section Spare cells). Both levels were rebuilt from placement on, in a build of their own,
and signed off with ``--record``, which wrote the full-rate rows of ``runs/signoff.csv`` again.
1.x was rebuilt from the same scripts as a check and came out byte for byte as run 012.

The routed partition and top, with each spare group framed:

.. image:: 017-partition-spares.png

.. image:: 017-top-spares.png

Three first attempts that failed
--------------------------------

The first partition placed 44 groups, and sign-off's structure check failed on it::

    FAIL  structure    6 of 7 items passed, 21 s
            fail undriven: 88 undriven nets and pins not listed under [[allow]] what = "undriven":
            spare_00_flop_0.CLK, spare_00_flop_1.CLK, ...

The spare check, written beside the stage, failed the same layout (``tied 132``). The insertion
tied only pins of signal type ``SIGNAL``, and the flop's ``CLK`` is of type ``CLOCK`` in the LEF,
so both flops of every group had a floating clock. It now ties every pin but the supplies. With
the clocks tied, sign-off's structure, equivalence and scan items accept the spares without an
entry, as its documentation says.

The rebuilt partition then stopped in the clock-tree stage::

    [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net
    spare_00_low: spare_00_tielo is under dont_touch

The stage gives a buffer to each gated clock net that lacks one, and took the spare flops' tied
clock pins for such a net. It now looks only at registers that a clock reaches.

The first cover aimed at 145 um. The routed top then had a register 149.1 um from its nearest
complete group (against 144.9 um at insertion), because the tree and the repairs move registers
by up to 4 um after the stage. The cover now aims at 140 um (``SPARE_REACH_MARGIN`` of 10 um),
which gave 46 groups in the partition and 34 in the top, and 142.9 and 142.6 um once routed.

The fourth attempt at the top passed everything in sign-off but one item::

    FAIL  electrical   17 of 19 items passed, 144 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over;
            worst u_solver/u_link/data_q[207]$_DFF_P_/Q 305.2 fF (at most 300)

The flow's own extraction put that net at 0.30 pF with no slack left, so the ECO stage saw
nothing to repair. The full-rate top's ECO stage now runs the design repair with 5% of each
capacitance limit in hand (``TOP_ECO_CAP_MARGIN_full_rate``), which resized 16 cells and
buffered 2 nets. The partition and 1.x run the ECO stage without it, and the partition's
database stayed as it was. The ECO stage was run again on the same routed top, and sign-off
followed.

Outline and pins
----------------

``scripts/compare_footprints.py`` compared each level's LEF with 2.0's, which run 016 built
from commit dfb2092 in a scratch clone with ``build/`` empty (neither build is committed)::

    PASS compare_footprints: slc_partition: outline 2825.76 x 538.44 um, 282 pins and 353 pin shapes on the same layers and places
    PASS compare_footprints: crinum_slc: outline 3186.72 x 2271.78 um, 181 pins and 262 pin shapes on the same layers and places

A copy of 2.0's partition LEF with one pin moved 0.4 um fails it (``pin beam_data[0]: shapes
differs``). The top's pin-order check against ``flow/top/pin_order.txt`` and the partition's
against ``flow/partition/pin_order.txt`` pass as in 2.0.

Before and after
----------------

Sign-off figures, run 016 (release 2.0) against this run:

=============================================  ====================  ====================  ====================  ====================
Sign-off figure                                Partition, run 016    Partition, this run   Top, run 016          Top, this run
=============================================  ====================  ====================  ====================  ====================
Setup, ``func``, slow                          +0.856 ns             +1.041 ns             +0.487 ns             +1.223 ns
Setup, ``func``, typical                       +2.094 ns             +2.162 ns             +2.921 ns             +2.712 ns
Setup, ``func``, fast                          +2.775 ns             +2.771 ns             +3.190 ns             +3.207 ns
Setup, ``shift``, slow                         +16.606 ns            +16.791 ns            +7.367 ns             +7.354 ns
Hold, ``func``, fast                           +0.123 ns             +0.113 ns             +0.138 ns             +0.136 ns
Hold, ``func``, slow                           +0.360 ns             +0.365 ns             +0.421 ns             +0.414 ns
Hold, ``shift``, fast                          +0.136 ns             +0.113 ns             +0.138 ns             +0.136 ns
Hold, ``shift``, slow                          +0.408 ns             +0.365 ns             +0.421 ns             +0.414 ns
Clock skew at the registers                    0.149 ns              0.188 ns              0.088 ns              0.118 ns
Clock slew (sign-off's figure)                 58.5 ps               64.9 ps               73.0 ps               72.5 ps
Placed cells (blocks aside)                    27,844                29,056                17,819                19,851
Cell area                                      478,936 um²           497,048 um²           327,684 um²           352,046 um²
Spares among them                                                    828, 12,603 um²                             612, 9,315 um²
Wire length                                    1,678,338 um          1,691,119 um          1,625,487 um          1,738,869 um
Power on the workload, typical                 41.94 mW              42.11 mW              180.08 mW in all      181.04 mW in all
Static drop, worst rail                        0.05%                 0.06%                 0.49%                 0.49%
DRC, LVS, antennas                             clean                 clean                 clean                 clean
=============================================  ====================  ====================  ====================  ====================

Two slacks lost more than 50 ps, both at the top and both at the typical corner or in a mode
whose figure does not bind. The top's setup at the typical corner fell by 0.208 ns, to +2.712 ns.
Its worst path there is a port path, ``scan_in[12]`` to ``u_partition3/scan_in[0]`` in ``func``
mode (2.0's was ``scan_in[14]`` to ``u_partition3/scan_in[2]`` at +2.921 ns). The wire from the
west pin to the fourth partition now runs through three ``sg13g2_buf_2`` repeaters in 1.193 ns,
against two in 0.996 ns, and the register that the port's budget is measured from gets its clock
0.051 ns later. At the slow corner the same path has +1.223 ns. The top's register-file read
path, 2.0's worst at +0.487 ns (``idle_captured[3]`` to ``access_rdata[2]``), now has +1.227 ns
(to ``access_rdata[6]``): the top's timing repair rebuilt more of the logic this time (3,996 cells
added against 2,021, and 985 of synthesis's cells removed against 426).

In the partition the shift mode's hold at slow fell by 0.043 ns, less than 50 ps. No slack at
the slow corner's setup or the fast corner's hold, the binding ones, lost more than 10 ps.

Hold buffers
------------

The partition has 2,037 hold buffers where 2.0 had 1,782 (the ECO stage's count before this run
also took in eight RTL registers named ``hold[0]`` to ``hold[7]``). The extra ones sit in front
of the covariance SRAMs' inputs: 347 under ``u_covariance/u_bank_a`` and 135 under ``u_bank_b``,
against 249 and 71. The SRAMs' clock taps are chosen to run 0.40 ns early at the slow corner, and
the tree that the shifted placement drew makes those two taps less early at the fast corner, where
hold binds: 0.117 and 0.098 ns ahead of the registers' mean against 0.137 and 0.141 ns. The
SRAMs therefore capture later against the registers that drive them, and repair adds buffers.
The share stays at 4.01% of the standard-cell area without spares and fill (484,445 um²), under
the 10% limit. The top has 737 (1.97% of 342,731 um²), against 818.

Own checks
----------

The spare check on both routed levels, after the last ECO run::

    PASS check_spares: build/full_rate/pnr/slc_partition/final.odb: 46 groups, 828 spare cells, reach 142.9 um
    PASS check_spares: build/full_rate/pnr/crinum_slc/final.odb: 34 groups, 612 spare cells, reach 142.6 um
    level: standard cells (blocks, fill and taps left out) 29056 and 497048 um2 with spares, 28228 and 484445 um2 without
    level: utilization over the core outside blocks (914767 um2) 54.34% with spares, 52.96% without

It fails on the partition and the top with one group removed (``FAIL reach: ... 330.4 um`` in
the partition), on a spare input left untied (``FAIL tied: spare_00_nand2_0/A is unconnected``)
and, for 1.x, on a stray spare. The top's utilization over its core outside the partitions is
35.60% with spares and 34.66% without. The floorplan check, which counts standard cells over the core outside
the SRAMs and their halos (872,013 um²), puts the placed partition at 53.0% with spares and
51.6% without, against 51.5% in 2.0 and a target of 52% within 2 points.

The other own checks on the final layout of both levels: clock slew at most 0.129 ns in the
partition and 0.138 ns in the top (slow), the top's registers at 2.668 to 2.799 ns (mean 2.720)
against an aim of 2.677 ns (the partition pins' mean 1.138 plus the partition's insertion 1.539),
flat timing +0.728 ns setup and +0.128 ns hold, channels 28.56 um, every cell approved, scan
shift 4 of 4 and 20 of 20 chains with 92 and 436 listed spare flops in none, reset 14 of 14, and
the hand-off set's view, name and map checks with the spare lists in it. Each failed on its bad
input. The check of the placed partition in CI and the proof on the placed netlist, with the 828
listed spares removed, passed in 1 s and 8 s. The swapped-pins bad input of the name-map check
first picked a spare mux, whose two data pins share the tie net, and passed; it now takes the
first mux whose data pins differ.

Density and antennas
--------------------

``make report-density PRODUCT=full_rate`` ran the kit's density deck on this run's top GDS with
its partitions (32 minutes at 4 threads)::

    Activ      Density % = 33.80%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 29.35%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 18.10%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 19.10%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 11.79%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

with 32, 29, 28 and 30 windows under the local minimum on Metal2 to Metal5, as for 1.x: the
chip's fill must cover the block. ``make report-antenna-strict PRODUCT=full_rate`` ran the
stricter copy of the antenna deck on the same GDS (27 minutes at 4 threads)::

    PASS antenna_report: no item in any of the 31 rules

Its bad input, a gate whose only diode joins on a higher metal, fails it with 24 items.

What was not run
----------------

The release bars were not applied here; run 018 applies them from a fresh clone. The reset
simulation and the scan shift ran on the top before its last ECO run (the capacitance repair),
and again in run 018. No scan patterns, dynamic drop or fill.
