# crinum-slc

crinum-slc is a sidelobe-cancelling multi-beam former for one polarization of a phased-array
feed. It takes the 32 feed elements of 32 frequency channels from the channelizer, forms 8 science
and 4 auxiliary beams in each channel, measures how the auxiliary beams correlate with each other
and with the science beams, and subtracts the correlated part from every science beam before the
beams go to the packetizer. It is built on IHP SG13G2 with the yield-approved cell list at
117.6 MHz (8.5 ns): a top level `crinum_slc` with the input distribution, output merge, register
port and a shared Gram-Schmidt solver, and four placements of one hardened partition
`slc_partition`, each with four SRAMs. Release 1.x is built at two MAC columns. Release 2.0
adds the full-rate product at four columns, built beside 1.x from the same RTL, with hand-off
names of its own, release 2.1 gives it spare cells for metal-only changes, and release 2.2 is
the first such change, revision 1 of the full-rate top (below).

![Routed top level](runs/010-release-1.0.png)

The routed top level, 3,104 x 2,226 um: the west column with the solver and register port, four partitions, and the east column with the output merge (run 010; runs 011 and 012, release 1.1, rebuilt the same layout file for file).

## Status

| Target (the specification's) | Partition | Top | Run |
|---|---|---|---|
| Clock 8.5 ns, setup at slow with 5% OCV and 0.25 ns uncertainty | +0.987 ns | +1.072 ns | 012 |
| Hold at fast (and slow), 50 ps uncertainty | +0.117 ns | +0.140 ns | 012 |
| Both modes (`func`, `shift`) at every corner | met | met | 012 |
| Flat timing across the hierarchy, setup slow / hold fast | | +0.627 / +0.023 ns | own check, 012 |
| Cells (planned 18,000 a partition, 14,000 top; see the specification) | 19,004 synthesized, 24,377 placed | 13,707 synthesized, 18,926 placed | 012 |
| MAC columns 2 to 4 | 2 | | 001 (choice), 012 |
| Throughput: a channel-sample every 96/C cycles | | 48 cycles at C = 2 | 012 (bench) |
| Latency at most 176 + 384/C - 96 = 272 cycles | | 251 cycles, fixed | 012 (bench) |
| Solver within one integration (98,304 cycles at C = 2) | | 26,048 cycles | 012 (bench) |
| Outline near 1.4:1, long side west-east | 2,743 x 527 um | 3,104 x 2,226 um, 1.394:1 | 012 |
| Utilization 52% at placement | 51.6% (own script) | | 012 |
| Channels between partitions at most 30 um | | 28.56 um | own check, 012 |
| Static drop within 1.5% per level | 0.11% | 0.76%, fed only at the ends of the TopMetal1 straps | 012 |
| Only approved cells | audit passes | audit passes | own check, 012 |
| Hold buffers under 10% of cell area | 3.54% | 3.46% | own check, 012 |
| Scan: 20 chains, shift through every chain | 4 of 4 | 20 of 20 | own check, 012 |
| Four-state reset: no control output unknown | | 14 of 14 known, RTL and netlist | own check, 012 |
| Clock-tree slew at most 0.150 ns at every pin and corner (the project's limit) | 0.130 ns (slow) | 0.135 ns (slow) | own check, 012 |
| Top registers against the partitions' registers, slow | | 2.155 to 2.404 ns, aim 2.267 ns (partition pins' mean plus the partition's insertion) | own check, 012 |
| Hand-off views against the layout (Liberty arcs, LEF, SDC with resolved reference pins) | pass | pass | own check, 012 |
| DRC and LVS | clean | clean | 012 |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release` | 012 |
| Power on the sustained workload | 36.4 mW | 156.0 mW in all | 012 |

Release 1.1, tagged `1.1` (commit b146c95), is this design: release 1.0's layout, with hand-off SDC files that name
their reference pins outright and so read without the sign-off command. Its figures come from run
012: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 9a7ad2a with `build/` empty
(42 minutes), which built both levels, their views and the hand-off set, gave SIGNOFF PASS at both
levels with the release bars and nothing open, passed every own check and saw each fail on its bad
input. Its routed DEFs, netlists, LEF and Liberty views and SPEF files are byte for byte those of
run 010, the sign-off run of release 1.0 (tag `1.0`, commit 24ad459), and of run 009, where
`runs/signoff.csv` was recorded; that file still holds. Every figure in the table was measured
again in run 012 and equals run 010's. Tag `1.1` (commit b146c95) is the commit with the run record. The commits
after it change documents and the SDC check's guard against a leftover source command, which
now matches the command alone (not a `-source` option) and has a bad input of its own; on run
012's build it passed the four resolved files, rebuilt them byte for byte and failed on both bad
inputs. Later commits let the testbench and `ID` serve four MAC columns and add the full-rate
product (below). Run 013, the same
whole `make signoff SIGNOFF_FLAGS=--release` on commit 57263b5 with the new `ID`, gave SIGNOFF
PASS at both levels, passed every own check, saw each fail on its bad input, and rebuilt run 012's
files byte for byte (the GDS files apart from their time stamps) and every figure in the table.
What 1.1 and 1.0 hold and their known limitations are in
`doc/release.rst`, and the chip team's notes in `doc/integration.rst`.

Closed for 1.x: every target in the table and sign-off at both levels. `signoff/pending` is
empty. Run 014 rebuilt 1.x from a fresh clone of commit a16e203, with the
full-rate product beside it: both levels' netlists, routed DEFs and views are run 012's byte for
byte (the GDS files apart from their time stamps), sign-off passed at both levels and every own
check passed and failed on its bad input. Run 016, the release run of 2.0, did the same again
from a fresh clone of commit dfb2092, with the release bars, and run 018, the release run of 2.1,
from a fresh clone of commit debe026.
Open, and listed with their figures in the integration notes: the top's registers spread over
0.25 ns at the slow corner (more buffer resizes in the ECO stage did not narrow it); metal fill and
density are left to the chip (the kit's density deck puts most layers under their minimum);
only static drop was analysed; no scan test patterns were made.
Sign-off's mutant check leaves three survivors that no stimulus at the pins can show (top 12
and 95, partition 97, with the arguments in the design review) and three more in the partition
that the checks inside the design catch (`make bench-internal-bad`). The RTL is frozen at
commit c202c67, apart from `ID`, whose low byte now carries the MAC column count (commit
e3bed9e): it reads 0x534C4301 at two columns as before, and both levels synthesize to run 012's
netlists byte for byte (run 013). The package's column count is now a define, `SLC_MAC_COLUMNS`,
two unless a build sets it (commit 77ee877), and 1.x's netlists are again run 012's (run 014).

## Full-rate product (four MAC columns), release 2.1

The same block at four MAC columns takes a channel-sample every 24 cycles, the rate that 64
chips across 300 MHz need. `make ... PRODUCT=full_rate` builds it into `build/full_rate/` from
its own design files (`designs/*_full_rate.json`, which define `SLC_MAC_COLUMNS` as 4 and run
the testbench on `tests/cases/crinum_slc_full_rate`) and sign-off configurations
(`signoff/*_full_rate.toml`), and `make handoff PRODUCT=full_rate` writes its hand-off set as
`crinum_slc_full_rate` and `slc_partition_full_rate`, with `_full_rate` on every other name that
is not the kit's. Release 2.0 (tag `2.0`, commit dfb2092, run 016) introduced it. Release 2.1,
tagged `2.1` (commit debe026), adds spare cells at both levels for metal-only changes, inside
2.0's outlines, pins, pin layers, pin order and names: 18-cell groups placed so that every
register lies within 150 um (Manhattan) of each cell of a group, with a spare list that every
check and the hand-off set carry (the specification's section Spare cells). Run 017 closed both
levels with them; run 018 is `make signoff SIGNOFF_FLAGS=--release` of both products in a fresh
clone of commit debe026 with `build/` empty. The figures below are run 017's, which run 018 built
again file for file.

![Routed full-rate top with its spare groups framed](runs/017-top-spares.png)

| Target (the specification's, and the derivative's goals) | Partition | Top | Run |
|---|---|---|---|
| Clock 8.5 ns, setup at slow with 5% OCV and 0.25 ns uncertainty | +1.041 ns | +1.223 ns | 017 |
| Hold at fast (and slow), 50 ps uncertainty | +0.113 ns | +0.136 ns | 017 |
| Both modes (`func`, `shift`) at every corner | met | met | 017 |
| Flat timing across the hierarchy, setup slow / hold fast | | +0.728 / +0.128 ns | own check, 017 |
| Cells (ceilings 36,000 a partition, 28,000 top) | 22,365 synthesized, 29,056 placed (28,228 without spares) | 13,214 synthesized, 19,851 placed (19,239 without spares) | 017 |
| Cell area with / without spares | 497,048 / 484,445 um² | 352,046 / 342,731 um² | 017 |
| Spare groups, cells, area | 46, 828, 12,603 um² (2.6%) | 34, 612, 9,315 um² (2.7%) | own check, 017 |
| Every register within 150 um of a complete group (largest distance) | 142.9 um | 142.6 um | own check, 017 |
| MAC columns 4 (goal) | 4 | 4 | 017 (bench) |
| Throughput: a channel-sample every 24 cycles at most (goal) | | 24 cycles | 017 (bench) |
| Latency at most 176 cycles (goal) | | 155 cycles, fixed | 017 (bench) |
| Solver within 49,120 cycles (goal) | | 26,048 cycles | 017 (bench) |
| Die area at most 1,550,000 and 7,350,000 um² (goals) | 1,521,500 um² | 7,239,500 um² | 017 |
| Outline, pins, pin layers and order as 2.0 | 2,826 x 538 um, 282 pins | 3,187 x 2,272 um, 181 pins | own check against run 016's build, 017 |
| Utilization 52% at placement, with / without spares | 53.0% / 51.6% (own script) | | 017 |
| Utilization over the core outside blocks, routed, with / without spares | 54.3% / 53.0% | 35.6% / 34.7% | own check, 017 |
| Channels between partitions at most 30 um | | 28.56 um | own check, 017 |
| Static drop within 1.5% per level | 0.06% | 0.49%, fed only at the ends of the 4.0 um TopMetal1 straps | 017 |
| Only approved cells, routed layouts and hand-off netlists | audit passes | audit passes | own check, 017 |
| Hold buffers under 10% of the standard-cell area without spares and fill | 4.01% | 1.97% | own check, 017 |
| Scan: 20 chains, shift through every chain; spares in none | 4 of 4 | 20 of 20 | own check, 017 |
| Four-state reset: no control output unknown | | 14 of 14 known, RTL and netlist | own check, 018 |
| Clock-tree slew at most 0.150 ns at every pin and corner (the project's limit) | 0.129 ns (slow) | 0.138 ns (slow) | own check, 017 |
| Top registers against the partitions' registers, slow | | 2.668 to 2.799 ns, aim 2.677 ns (partition pins' mean 1.138 plus the partition's insertion 1.539) | own check, 017 |
| Hand-off views against the layout, renamed views against the signed-off layout, names | pass | pass | own check, 017 |
| DRC and LVS | clean | clean | 017 |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release` | 018 |
| Power on the sustained workload | 42.1 mW (1.x 36.4) | 181.0 mW in all (1.x 156.0) | 017 |

Closed for the full-rate product: every target and goal in the table and sign-off with the
release bars at both levels (run 018, which also rebuilt 1.x's files as run 012's);
`signoff/pending` is empty. Open, as for 1.x: metal fill, dynamic drop and scan patterns (the
release notes list them). The full-rate rows of `runs/signoff.csv` were written from this layout
in run 017. The first metal-only change, which the spares are for, is revision 1 below.

## Revision 1 of the full-rate top, release 2.2

Revision 1 adds a sticky clip flag for each partition in `STATUS` bits 15:12 and reads 1 in `ID`
bits 7:4 (0x534C4313), so that operators can tell which group of channels clipped and software
can tell the changed part from 2.1. It is a metal-only change of 2.1's routed full-rate top: a
flow stage (`flow/top/eco_metal.tcl`) wires 27 spare cells of three groups beside the register
file into the logic and routes only the nets that reach them, and no cell is added, removed,
resized or moved. The RTL, model and testbench changes are patches in `eco/` that make applies
to a copy of the sources; the committed sources, 1.x, 2.1 and both partitions are unchanged.
`make ... PRODUCT=full_rate_eco1` builds it into `build/full_rate_eco1/` from 2.1's build, with
its own design file, scenes (`tests/cases/crinum_slc_full_rate_eco1`) and sign-off configuration
(`signoff/crinum_slc_full_rate_eco1.toml`, with a `[frozen]` table against 2.1's routed top). Its
hand-off set keeps 2.1's names and adds the used-spare map. The specification's section
Revision 1 describes the change, and run 019 made and signed it off with `--record`.

![The rewired part of the revision 1 top, changed metal in red](runs/019-top-eco.png)

| Target | Revision 1 top | Run |
|---|---|---|
| No cell added, removed, resized or moved against 2.1 (goals on sign-off's frozen figures) | 0, 0, 0, 0; base layers, placement, pins, pin order and outline unchanged | 019 |
| Masks that change (own mask list of the GDS) | 10: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1; Metal1 and every base layer equal | own check, 019 |
| Nets routed again | 61 of 18,808: 58 rewired (27 new) and 3 neighbours moved to reach spare outputs | 019 |
| Equivalence with the patched synthesis, and the patched RTL | proved; the four flag registers matched to the spare flops with no entry | 019 |
| Clock 8.5 ns, setup at slow with 5% OCV and 0.25 ns uncertainty | +0.935 ns (2.1: +1.223 ns), on the new read mux of `STATUS` bit 13 | 019 |
| Hold at fast (and slow), 50 ps uncertainty | +0.136 ns, as 2.1 | 019 |
| Flat timing across the hierarchy, setup slow / hold fast | +0.728 / +0.128 ns | own check, 019 |
| Scan: 20 chains in the chain file's order; new flops in a `clk` chain | 20 of 20, chain 18 from 862 to 866 flops | own check, 019 |
| Four-state reset, clip flags and the `STATUS` read known | 23 of 23 on the netlist, 16 of 16 on the RTL | own check, 019 |
| Clock-tree slew at most 0.150 ns at every pin and corner | 0.138 ns (slow) | own check, 019 |
| Testbench, coverage and mutants on the patched copy | 12 runs pass; lines 100%, branches 99.5%; mutants 29 of 30, none in the new logic; five bad copies of the new logic each caught (`make bench-eco1-bad`) | 019 |
| Spares used / free; reach to a group with free cells | 27 / 585; 142.6 um (226.5 um to a complete group) | own check, 019 |
| Hold buffers, approved-cell audit, channels, hand-off views, outline and pins as 2.1 | 1.97%; pass; 28.56 um; pass; 181 pins on the same layers and places | own check, 019 |
| DRC, LVS, antennas, static drop | clean; 0.49% | 019 |
| Sign-off | SIGNOFF PASS with `--record`, and with `--release` from a fresh clone | 019, 020 |

Closed for revision 1: every target above, and sign-off with the release bars at all five
configurations in run 020, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit
ba52494 with `build/` empty, which also built 1.x's files as run 012, 2.1's as run 018 and
revision 1's as run 019, file for file. Release 2.2 is tagged `2.2` at commit ba52494, and the
figures in the table are run 019's. `signoff/pending` is empty.
Open: the spare cover near the register file, where 174 registers are now more than 150 um from
a complete free group, and as for 2.1, metal fill, dynamic drop and scan patterns (the release
notes list them).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants` checks on both levels of both products, the reference model's self-test, the
scene generator against the committed scenes of both column counts, the testbench with the checks
inside the design, the unit testbenches, the testbench stopping on two-column scenes at four
columns, the tool check on a missing tool, synthesis of both levels with the
approved-cell audit, the partition's floorplan, grid and placement with the floorplan and scan
checks, the placement's endpoint, clock and supply guards on a design without a clock, a spare
left out of the list and a supply pin cut (each must stop), the equivalence proof of the placed
partition's netlist against its RTL with its two bad inputs, and sign-off's `--early` constraint
checks on both levels. For the full-rate product it also runs synthesis with the audit, the
partition's placement with the floorplan and scan checks (its own outline, utilization,
keep-outs, pin sides and order, macro orientation, chains and layers) and the spare check of the
placed partition, the top's pin order against 1.x's with its bad input (which takes the
partition through routing to place the top), the partition's equivalence proof with its listed
spares removed, with its bad inputs, and the `--early` checks of both levels. For revision 1 it
applies the patches of `eco/` to a copy without fuzz and runs the same sign-off checks on the
copy, and the scene check writes revision 1's scenes again from the patched model. The steps run
in lanes side by side at pinned core counts, 15 in all (`scripts/ci_steps.sh`): each top's
sign-off run in a lane of its own, revision 1's in a third, both partitions' in a fourth, and the
model, testbenches and flow in order in a fifth. In a fresh clone with an empty HOME, CI passed its 34 steps in 15.5 minutes on commit 0478df5,
with the release run of run 020 sharing the machine (32 steps in 12.4 minutes on commit 040595c,
on an otherwise idle machine, before revision 1's lane joined it).

| Command | What it does |
|---|---|
| `make ci` | what CI runs |
| `PRODUCT=full_rate` | on any make line: the four-column product, built in `build/full_rate/` |
| `PRODUCT=full_rate_eco1` | on any make line: revision 1 of the full-rate top, built in `build/full_rate_eco1/` on the full-rate build; `make eco1-source` applies the patches of `eco/` to a copy |
| `make check-eco` | revision 1's own checks of the change: the decode nets that it reads, the nets routed again, the abstract against 2.1's and the mask list (`check-masks`); `check-bad-eco` shows each failing |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make partition-views` | the partition from floorplan to routing, GDS and timing views |
| `make top-final` | the top from floorplan to routing and GDS, with the partition's views |
| `make checks` | the project's own checks on the final layouts (scan shift, four-state reset, hold buffers, clocks, channels, flat timing, feed points, cell audit, spare cells) |
| `make check-spares` | the spare check on both routed levels against their spare lists; `check-spares-placed` on the placed partition |
| `make report-clocks` | the clock insertion table of the integration notes, at three corners |
| `make report-antenna-strict` | a stricter copy of the kit's antenna deck on the top's hand-off GDS (about 25 minutes) |
| `make check-bad` | each own check on its deliberate bad input, which must fail |
| `make bench-internal` | the testbench with the checks inside the design (SRAM port cycles, write forwarding, held request fields); `bench-internal-bad` shows them failing on six bad RTL copies; `PRODUCT=full_rate` runs both at four columns |
| `make bench-columns` | the testbench at four MAC columns on the four-column scenes, with figures and RTL coverage; `bench-columns-bad` shows it stopping on two-column scenes |
| `make bench-units` | the unit testbenches of `tb/unit`; `UNIT_COLUMNS=4` at four columns |
| `make check-scenes` | writes both scene folders again and compares them with the committed files |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, the SDC with its reference pins resolved on the layout so that it reads without the sign-off command; `PRODUCT=full_rate` writes the full-rate set under its own names with `name_map.tsv` and each level's spare list |
| `make report-density` | the kit's density deck on the top's hand-off GDS (about 30 minutes), for the chip's fill |
| `make power-estimate` | power of the synthesized netlists on the testbench's workload, before layout; `power-estimate-bad` shows it failing at the wrong scope |
| `make signoff` | every level of all three products (1.x, the full-rate product and its revision 1) from a clean build to GDS, then sign-off and the own checks (`PRODUCTS=base` for 1.x alone); `SIGNOFF_FLAGS=--release` applies the release bars |

`build/` holds every result and is never committed. The project needs the machine's `signoff`
command, which is its sign-off (configured in `signoff/`), the open tools OpenROAD, KLayout,
Verilator, Yosys and Magic, the IHP SG13G2 kit in `$PDK_ROOT`, and the OpenROAD flow's IHP SG13G2
platform (technology LEF and parasitics settings) in `$FLOW_HOME`; make stops at once when either
variable is unset. The synthesis, layout, simulation and equivalence tools, and the commands that
call them, are described in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the patches of revision 1 to the RTL, model and testbench, which make applies to a copy |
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
