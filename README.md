# crinum-slc

crinum-slc is a sidelobe-cancelling multi-beam former for one polarization of a phased-array
feed. It takes the 32 feed elements of 32 frequency channels from the channelizer, forms 8 science
and 4 auxiliary beams in each channel, measures how the auxiliary beams correlate with each other
and with the science beams, and subtracts the correlated part from every science beam before the
beams go to the packetizer. It is built on IHP SG13G2 with the yield-approved cell list at
117.6 MHz (8.5 ns): a top level `crinum_slc` with the input distribution, output merge, register
port and a shared Gram-Schmidt solver, and four placements of one hardened partition
`slc_partition`, each with four SRAMs.

![Routed top level](runs/008-clean-signoff-pass.png)

The routed top level, 3,206 x 2,151 um: the west column with the solver and register port, four partitions, and the east column with the output merge (run 008).

## Status

| Target (the specification's) | Partition | Top | Run |
|---|---|---|---|
| Clock 8.5 ns, setup at slow with 5% OCV and 0.25 ns uncertainty | +1.147 ns | +0.844 ns | 008 |
| Hold at fast (and slow), 50 ps uncertainty | +0.135 ns | +0.123 ns | 008 |
| Both modes (`func`, `shift`) at every corner | met | met | 008 |
| Flat timing across the hierarchy, setup slow / hold fast | | +0.827 / +0.100 ns | own check, 008 |
| Cells: 18,000 a partition, 14,000 top | 19,004 (open) | 13,707 | 008 |
| MAC columns 2 to 4 | 2 | | 001 (choice), 008 |
| Throughput: a channel-sample every 96/C cycles | | 48 cycles at C = 2 | 008 (bench) |
| Latency at most 176 + 384/C - 96 = 272 cycles | | 251 cycles, fixed | 008 (bench) |
| Solver within one integration (98,304 cycles at C = 2) | | 26,048 cycles | 008 (bench) |
| Outline near 1.4:1 | 2,845 x 508 um | 3,206 x 2,151 um, 1.49:1 (open) | 008 |
| Utilization 52% at placement | 51.5% (own script) | | CI on 8d7eb1b, same placement |
| Channels between partitions at most 30 um | | 28.56 um | own check, 008 |
| Static drop within 1.5% per level | 0.08% | 0.74%, fed only at the ends of the TopMetal1 straps | 008 |
| Only approved cells | audit passes | audit passes | own check, 008 |
| Hold buffers under 10% of cell area | 3.86% | 5.04% | own check, 008 |
| Scan: 20 chains, shift through every chain | 4 of 4 | 20 of 20 | own check, 008 |
| Four-state reset: no control output unknown | | 14 of 14 known, RTL and netlist | own check, 008 |
| Clock-tree slew at most 0.150 ns at every pin and corner (the project's limit) | 0.131 ns (slow) | 0.136 ns (slow) | own check, 008 |
| DRC and LVS | clean | clean | 008 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | 008 |
| Power on the sustained workload | 36.2 mW | 155.0 mW in all | 008 |

Figures come from run 008, a whole `make signoff` from a clean checkout of commit 302685b,
whose sign-off figures are those recorded in `runs/signoff.csv`. The later commits change no
layout: after the clean-up of the clock procedures (7bcb8d6) the partition was taken again
from run 008's placement to its final DEF, and the top's last stage was run again on run 008's
routed top, and both gave the same DEFs as run 008. The runs and their records are
in `runs/`; open items with their figures are in `signoff/pending`.

Both levels pass sign-off (SIGNOFF PASS for `slc_partition` and for `crinum_slc`, the `levels`
check included), and every own check passes on the same layouts. Three items stay open, each
with its figure in `signoff/pending`: the partition's 19,004 cells against 18,000 (18,218
without the buffers that synthesis adds for fanout), the top's aspect ratio of 1.49:1, and the
locked cell limits, which are twice the specification's. The top's static drop is measured with
the supply straps fed only at their ends on the die's edges, the least feed that the chip's
grid can give (section Layers and power of the integration notes). The RTL is frozen at commit
c202c67.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's `lock`, `design` and
`bench` checks on both levels, the reference model's self-test, synthesis of both levels with the
approved-cell audit, the partition's floorplan, grid and placement with the floorplan and scan
checks, the equivalence proof of the partition netlist against its RTL, and sign-off's `--early`
constraint checks on both levels.

| Command | What it does |
|---|---|
| `make ci` | what CI runs |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make partition-views` | the partition from floorplan to routing, GDS and timing views |
| `make top-final` | the top from floorplan to routing and GDS, with the partition's views |
| `make checks` | the project's own checks on the final layouts (scan shift, four-state reset, hold buffers, clocks, channels, flat timing, feed points, cell audit) |
| `make check-bad` | each own check on its deliberate bad input, which must fail |
| `make signoff` | every level from a clean build to GDS, then sign-off and the own checks |

`build/` holds every result and is never committed. The project needs the machine's `signoff`
command, which is its sign-off (configured in `signoff/`), the open tools OpenROAD, KLayout,
Verilator and Yosys, and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, and the commands that call them, are described in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench; `tb/unit/` unit benches |
| `model/` | bit-exact reference model, solver model, precision check |
| `tests/cases/` | scenes and vectors written by the project's generators, and deliberate bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and view stages, and make rules |
| `scripts/` | approved library, cell audit and the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, solver, budgets, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the four flow tools |
