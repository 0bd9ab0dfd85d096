# crinum-slc

crinum-slc is a sidelobe-cancelling multi-beam former for one polarization of a phased-array
feed. It takes the 32 feed elements of 32 frequency channels from the channelizer, forms 8 science
and 4 auxiliary beams in each channel, measures how the auxiliary beams correlate with each other
and with the science beams, and subtracts the correlated part from every science beam before the
beams go to the packetizer. It is built on IHP SG13G2 with the yield-approved cell list at
117.6 MHz (8.5 ns): a top level `crinum_slc` with the input distribution, output merge, register
port and a shared Gram-Schmidt solver, and four placements of one hardened partition
`slc_partition`, each with four SRAMs. It comes as two products from the same RTL: 1.x at two MAC
columns, whose current release is 1.2, and the full-rate product at four columns, revision 1 of
which is release 2.3 (below). Both releases mend the register acknowledge across a core reset and
`CFG` writes while running, and keep their predecessors' outlines, pins and hand-off names.

![Routed top level](runs/021-top-base.png)

The routed 1.x top level, 3,104 x 2,226 um: the west column with the solver and register port, four partitions, and the east column with the output merge (run 021).

## Status of 1.x, release 1.2

| Target (the specification's) | Partition | Top | Run |
|---|---|---|---|
| Clock 8.5 ns, setup at slow with 5% OCV and 0.25 ns uncertainty | +1.204 ns | +0.723 ns | 021 |
| Hold at fast (and slow), 50 ps uncertainty | +0.127 ns | +0.138 ns | 021 |
| Both modes (`func`, `shift`) at every corner | met | met | 021 |
| Flat timing across the hierarchy, setup slow / hold fast | | +0.616 / +0.129 ns | own check, 021 |
| Cells (planned 18,000 a partition, 14,000 top; see the specification) | 19,101 synthesized, 24,424 placed | 13,681 synthesized, 18,942 placed | 021 |
| MAC columns 2 to 4 | 2 | | 001 (choice), 021 |
| Throughput: a channel-sample every 96/C cycles | | 48 cycles at C = 2 | 021 (bench) |
| Latency at most 176 + 384/C - 96 = 272 cycles | | 251 cycles, fixed | 021 (bench) |
| Solver within one integration (98,304 cycles at C = 2) | | 26,048 cycles | 021 (bench) |
| Outline near 1.4:1, long side west-east; release 1.1's outline and pins | 2,743 x 527 um | 3,104 x 2,226 um, 1.394:1 | own check against a build of tag 2.2, 021 |
| Utilization 52% at placement | 51.8% (own script) | | 021 |
| Channels between partitions at most 30 um | | 28.56 um | own check, 021 |
| Static drop within 1.5% per level | 0.12% | 0.77%, fed only at the ends of the TopMetal1 straps | 021 |
| Only approved cells | audit passes | audit passes | own check, 021 |
| Hold buffers under 10% of cell area | 3.67% | 3.96% | own check, 021 |
| Scan: 20 chains, shift through every chain | 4 of 4 | 20 of 20 | own check, 021 |
| Four-state reset: no control output unknown | | 14 of 14 known, RTL and netlist | own check, 021 |
| Clock-tree slew at most 0.150 ns at every pin and corner (the project's limit) | 0.129 ns (slow) | 0.144 ns (slow) | own check, 021 |
| Top registers against the partitions' registers, slow | | 2.458 to 2.620 ns, aim 2.468 ns (partition pins' mean 0.793 plus the partition's insertion 1.675) | own check, 021 |
| Hand-off views against the layout (Liberty arcs, LEF, SDC with resolved reference pins) | pass | pass | own check, 021 |
| DRC and LVS | clean | clean | 021 |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release` | 022 |
| Power on the sustained workload | 36.8 mW | 157.8 mW in all | 021 |

Release 1.2 is 1.x laid out again from the RTL of commit b52666a, inside release 1.1's outline
and pins. Its figures come from run 021, which built both levels, passed every own check and saw
each fail on its bad input, and recorded sign-off's figures, and run 022, which signed off every
level of run 021's build with the release bars (`signoff run --release`) and gave SIGNOFF PASS.
A fresh clone of the release commit was not built again this time. Releases 1.2 and 2.3 are
tagged `1.2` and `2.3` on the commit that holds runs 021 and 022 and these tables; their layouts were built from
commit f54f65f; the later commits change documents, `runs/signoff.csv` and the floorplan
script's form, after which all four routed DEFs were rebuilt byte for byte the same. Since the
tags, one comment in the top's shift constraints and this paragraph have changed, and no
constraint, so no layout was built again. The release notes (`doc/release.rst`)
give what changed at the ports, and the integration notes (`doc/integration.rst`) what the chip
team needs.

Closed for 1.x: every target in the table and sign-off at both levels. `signoff/pending` is
empty. Open, and listed with their figures in the integration notes: metal fill and density are
left to the chip (the kit's density deck puts most layers under their minimum; it was not run on
1.2's GDS, nor was the stricter antenna deck); the top has not passed the kit's extra DRC rules,
which sign-off leaves out of a release of this size (the partition passed them); only static drop
was analysed; no scan test patterns were made. Sign-off's mutant check leaves two survivors in the top that no stimulus at
the pins can show (12 and 94, with the arguments in the design review) and three in the partition
that the checks inside the design catch (`make bench-internal-bad`). The package's column count
and revision are defines, `SLC_MAC_COLUMNS` and `SLC_REVISION`, 2 and 0 unless a build sets them.

## Full-rate product (four MAC columns), release 2.3

The same block at four MAC columns takes a channel-sample every 24 cycles, the rate that 64
chips across 300 MHz need. `make ... PRODUCT=full_rate` builds it into `build/full_rate/` from
its own design files (`designs/*_full_rate.json`, which define `SLC_MAC_COLUMNS` as 4 and
`SLC_REVISION` as 1, and run the testbench on `tests/cases/crinum_slc_full_rate_rev1`) and
sign-off configurations (`signoff/*_full_rate.toml`), and `make handoff PRODUCT=full_rate` writes
its hand-off set as `crinum_slc_full_rate` and `slc_partition_full_rate`, with `_full_rate` on
every other name that is not the kit's. It is revision 1: `STATUS` bits 15:12 hold a sticky clip
flag for each partition and `ID` reads 0x534C4313 (the specification's section Revision 1). Both
levels hold spare cells for metal-only changes: 18-cell groups placed so that every register lies
within 150 um (Manhattan) of each cell of a group, with a spare list that every check and the
hand-off set carry (the specification's section Spare cells).

![Routed full-rate top with its spare groups framed](runs/021-top-full-rate-spares.png)

| Target (the specification's, and the derivative's goals) | Partition | Top | Run |
|---|---|---|---|
| Clock 8.5 ns, setup at slow with 5% OCV and 0.25 ns uncertainty | +1.025 ns | +0.964 ns | 021 |
| Hold at fast (and slow), 50 ps uncertainty | +0.147 ns | +0.130 ns | 021 |
| Both modes (`func`, `shift`) at every corner | met | met | 021 |
| Flat timing across the hierarchy, setup slow / hold fast | | +0.654 / +0.123 ns | own check, 021 |
| Cells (ceilings 36,000 a partition, 28,000 top) | 22,558 synthesized, 28,859 placed (28,013 without spares) | 13,251 synthesized, 18,812 placed (18,218 without spares) | 021 |
| Cell area with / without spares | 498,720 / 485,844 um² | 340,960 / 331,919 um² | 021 |
| Spare groups and cells | 47, 846 | 33, 594 | own check, 021 |
| Every register within 150 um of a complete group (largest distance) | 140.1 um | 142.3 um | own check, 021 |
| MAC columns 4 (goal) | 4 | 4 | 021 (bench) |
| Throughput: a channel-sample every 24 cycles at most (goal) | | 24 cycles | 021 (bench) |
| Latency at most 176 cycles (goal) | | 155 cycles, fixed | 021 (bench) |
| Solver within 49,120 cycles (goal) | | 26,048 cycles | 021 (bench) |
| Die area at most 1,550,000 and 7,350,000 um² (goals) | 1,521,500 um² | 7,239,500 um² | 021 |
| Outline, pins, pin layers and order as 2.0 and 2.1 | 2,826 x 538 um, 282 pins | 3,187 x 2,272 um, 181 pins | own check against a build of tag 2.2, 021 |
| Utilization 52% at placement | 53.4% with spares (own script) | | 021 |
| Channels between partitions at most 30 um | | 28.56 um | own check, 021 |
| Static drop within 1.5% per level | 0.06% | 0.50%, fed only at the ends of the 4.0 um TopMetal1 straps | 021 |
| Only approved cells, routed layouts and hand-off netlists | audit passes | audit passes | own check, 021 |
| Hold buffers under 10% of the standard-cell area without spares and fill | 3.34% | 2.71% | own check, 021 |
| Scan: 20 chains, shift through every chain; spares in none | 4 of 4 | 20 of 20 | own check, 021 |
| Four-state reset: no control output unknown, clip flags included | | 16 of 16 known (RTL), 18 of 18 (netlist) | own check, 021 |
| Clock-tree slew at most 0.150 ns at every pin and corner (the project's limit) | 0.132 ns (slow) | 0.135 ns (slow) | own check, 021 |
| Top registers against the partitions' registers, slow | | 2.349 to 2.479 ns, aim 2.394 ns (partition pins' mean 0.836 plus the partition's insertion 1.558) | own check, 021 |
| Hand-off views against the layout, renamed views against the signed-off layout, names | pass | pass | own check, 021 |
| DRC and LVS | clean | clean | 021 |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release` | 022 |
| Power on the sustained workload | 42.4 mW | 182.3 mW in all | 021 |

Release 2.3 is the full-rate product laid out again from the RTL of commit b52666a at revision 1,
inside release 2.1's outlines and pins, with all its spares free. Run 021 built both levels and
recorded their figures, and run 022 signed them off with the release bars. The figures in the
table are run 021's.

Closed for the full-rate product: every target and goal in the table and sign-off with the
release bars at both levels; `signoff/pending` is empty. Open, as for 1.x: metal fill, dynamic
drop and scan patterns, the density and stricter antenna decks were not run on 2.3's GDS, and
the top has not passed the kit's extra DRC rules (the partition passed them).

## Earlier releases

| Release | Product | Tag (commit) | Runs | What it is |
|---|---|---|---|---|
| 1.0 | 1.x | `1.0` (d97dd71) | 009, 010 | first release |
| 1.1 | 1.x | `1.1` (b146c95) | 011, 012 | 1.0's layout, hand-off SDC that reads on its own |
| 2.0 | full-rate | `2.0` (dfb2092) | 014 to 016 | the four-column product beside 1.x |
| 2.1 | full-rate | `2.1` (debe026) | 017, 018 | spare cells at both levels in 2.0's outlines and pins |
| 2.2 | full-rate | `2.2` (ba52494) | 019, 020 | revision 1 as a metal-only change of 2.1's top |

Release 2.2 made revision 1 from 2.1's spares with patches in `eco/` and the flow stage
`flow/top/eco_metal.tcl`, run by `flow/eco1.mk` as the product `full_rate_eco1`. Those files stay
in the tree but are outside the build and CI, since release 2.3 has revision 1 in its RTL and a
layout of its own; they build at tag `2.2` (commit ba52494). What each release holds and its known
limitations are in `doc/release.rst`, and the chip team's notes in `doc/integration.rst`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants` checks on both levels of both products, the reference model's
self-test, the scene generator against the committed scenes of both column counts and both
revisions, the testbench with the checks inside the design, the unit testbenches, the testbench
stopping on two-column scenes at four columns, the tool check on a missing tool, synthesis of both
levels with the approved-cell audit, the partition's floorplan, grid and placement with the
floorplan and scan checks, the placement's endpoint, clock and supply guards on a design without a
clock, a spare left out of the list and a supply pin cut (each must stop), the equivalence proof
of the placed partition's netlist against its RTL with its two bad inputs, and sign-off's `--early`
constraint checks on both levels. For the full-rate product it also runs synthesis with the audit,
the partition's placement with the floorplan and scan checks (its own outline, utilization,
keep-outs, pin sides and order, macro orientation, chains and layers) and the spare check of the
placed partition, the top's pin order against 1.x's with its bad input (which takes the
partition through routing to place the top), the partition's equivalence proof with its listed
spares removed, with its bad inputs, and the `--early` checks of both levels. The steps run in
lanes side by side at pinned core counts, 15 in all (`scripts/ci_steps.sh`): each top's sign-off
run in a lane of its own, both partitions' in a third, and the model, testbenches and flow in order
in a fourth. In a fresh clone with an empty HOME, CI passed its 32 steps in 22 minutes on commit c93fccc (30
minutes on f54f65f, with four sign-off runs sharing the machine).

| Command | What it does |
|---|---|
| `make ci` | what CI runs |
| `PRODUCT=full_rate` | on any make line: the four-column product, built in `build/full_rate/` |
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
| `make signoff` | every level of both products from a clean build to GDS, then sign-off and the own checks (`PRODUCTS=base` for 1.x alone); `SIGNOFF_FLAGS=--release` applies the release bars |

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
| `eco/` | the patches of release 2.2's metal-only change to the RTL, model and testbench, outside the build; they apply at tag `2.2` |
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
