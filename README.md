# crinum-slc

crinum-slc is a sidelobe-cancelling multi-beam former for one polarization of a phased-array
feed. It takes the 32 feed elements of 32 frequency channels from the channelizer, forms 8 science
and 4 auxiliary beams in each channel, measures how the auxiliary beams correlate with each other
and with the science beams, and subtracts the correlated part from every science beam before the
beams go to the packetizer. It is built on IHP SG13G2 with the yield-approved cell list at
117.6 MHz (8.5 ns): a top level `crinum_slc` with the input distribution, output merge, register
port and a shared Gram-Schmidt solver, and four placements of one hardened partition
`slc_partition`, each with four SRAMs.

![Routed partition](runs/003-partition-two-columns-signoff.png)

The routed partition (two MAC columns, 2,845 x 508 um), from run 003.

## Status

FIGURES_TABLE

Figures come from the runs named in the table, on commit COMMIT. The runs and their records are
in `runs/`; open items with their figures are in `signoff/pending`.

STATUS_TEXT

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
| `make checks` | the project's own checks on the final layouts (scan shift, four-state reset, hold buffers, clocks, channels, flat timing) |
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
| `model/` | bit-exact reference model, solver model, cancellation study |
| `tests/cases/` | scenes and vectors written by the project's generators, and deliberate bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and view stages, and make rules |
| `scripts/` | approved library, cell audit and the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, solver, budgets, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the four flow tools |
