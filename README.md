# Abutment-WGRAD

Abutment-WGRAD is a per-expert weight-gradient engine for a mixture-of-experts
training accelerator, built as an ASAP7 hard macro for 1.2 GHz (833 ps at SS,
0.63 V, 100 C). Tokens arrive on the west edge already sorted into expert
segments. For each segment the engine sums the outer products of eight BF16
activations and 32 BF16 output gradients per token into one 8 x 32 block of
FP32 sums, and sends the block east. Eight copies of one hardened MAC tile
(`wgrad_tile`, eight PE columns each) form the array, and the top level
(`wgrad_top`) holds the tiles, a 512-token buffer in ten SRAMs, the sequencer,
a four-block output buffer in four SRAMs and an AXI4-Lite register port.

![Routed top level](doc/pictures/wgrad_top.png)

The routed top level, west to east: the ten buffer SRAMs (256x128) in five
columns with their channels, the feed channel, the eight tiles with their
11.922 um channels, the east channel and the four block SRAMs (128x64). The
north strip runs above the tiles. Macros are drawn as labelled outlines over
dimmed cells and routing (picture made by `make picture` from the final DEF,
specification section 8.3).

The design is specified in the specification and the interface document,
the plan's review is in the design review, and the notes for chip
integration are in the integration notes, all in `doc/`.

## Status

Release 1.4 is one design at both levels. The tiles are those of releases
1.2 and 1.3 (their final DEF keeps run 27's SHA-256), and the top is a new
layout run of RTL that holds three changes against release 1.3:

- the read-only register `INF_COUNT` (0x020), the count of blocks sent with
  an infinite element, which release 1.3 made as an ECO, is in the RTL;
- a write whose address and data are offered at different `cfg_clk` edges
  is taken and answered once (interface document, section 7.2);
- no port transfers from the third edge after the first edge that samples a
  reset pin low (interface document, section 5; specification section 7.2).

The tops of release 1.3, without `INF_COUNT` and with it as an ECO, are
withdrawn. The ECO flow that made `INF_COUNT` (`eco/`, `flow/eco/`,
`scripts/eco_patch.py`, `scripts/eco_frozen.py`,
`signoff/wgrad_top_eco.toml` and the `tests/cases/eco_*` cases) stays in the
tree outside the build and CI, and runs at commit 0c05fae, where `make
final-eco` builds the changed top of release 1.3.

Release 1.4 was built from a clean checkout of commit 491dbb4 with an empty
build folder by `make signoff` (run 32), which ended with `signoff: 10
passed, 0 failed` in 52 minutes: SIGNOFF PASS for the tile (27 checks) and
for the top (29 checks), the floorplan checks, every own check, equivalence
of both levels, the routed workload, and the hand-off views with their
checks. The bench then gained checks of every AXI4-Lite ready at every
`cfg_clk` edge (commit ed302d1), and the whole sign-off of the top, run
again on the same final DEF with that bench, gave SIGNOFF PASS with the same
figures (run 32 record, section 6). The figures below are from run 32
unless marked otherwise. The runs and their history are in `runs/`.

| Level | Reached | Release 1.4 | Open |
|---|---|---|---|
| `wgrad_tile` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 32: SIGNOFF PASS (27 checks), final DEF as in run 27 | none |
| `wgrad_top` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 32: SIGNOFF PASS (29 checks) | none |

The smallest margins are the top's VSS drop at the block SRAMs (2.327% of
2.5%), the skew across the hierarchy in flat timing (108.4 ps of 120 ps at
SS), and hold at FF (+11.6 ps). Run 25 tried wider M8 straps for the VSS
drop, which lowered it to 2.082% but came with a new placement that missed
setup, so nothing was kept. The tile's VDD drop (0.438% of 0.5%) has not
been worked on since run 09. The top's setup slack at SS is +28.1 ps
against +32.9 ps in release 1.3, on the path from `w_op_valid` to the
operand ready register, which now also takes the port reset.

The top's sign-off power and IR drop take each SRAM at its typical view's
power plus the 4 mW of the locked `power.macro_mw`, which the sign-off
command adds to each instance's own power. The fourteen SRAMs are therefore
taken at about twice the 56 mW of the specification's 4 mW each, and those
figures are stricter than the specification (integration notes, section
3.3). The limits are locked and stricter here, so `signoff/pending` needs no
entry for them.

The RTL was frozen at commit 5ecd546 (specification section 8.2). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The synthesized netlists hold 18,774 cells in a
tile and 12,681 at the top (run 32), about half of the plan's estimates, and
the outline follows the synthesized areas (specification sections 8.1 and
8.2).

## Hand-off views

`make handoff` writes the views of both levels to `build/handoff/LEVEL/`
from the final databases, and `make handoff-check` checks them
(integration notes, section 8). They are listed in the following table.

| View | Files, for `wgrad_top` and likewise `wgrad_tile` |
|---|---|
| GDS | `wgrad_top.gds`, merged, every cell resolved, the SRAMs as empty cells |
| LEF | `wgrad_top.lef`, size, pins with layer and side, obstructions, supply pins |
| Liberty | `wgrad_top_func_ss.lib`, `_ff`, `_tt`, and `wgrad_top_shift_ss.lib`, `_ff`, `_tt` |
| Netlist | `wgrad_top.v` (final), `wgrad_top_logic.v` (without taps, fillers and decaps) |
| SPEF | `wgrad_top_ss.spef` and `wgrad_top_ff.spef`, one nominal extraction under both names, since the kit has no RC corners |
| SDC | `wgrad_top_func_ss.sdc` and the other five modes and corners, standing alone |

## Targets and results

Measured figures are those of release 1.4 (commit 491dbb4, run 32) unless a
row names another run. Figures that rest on the SRAMs' typical-only views
(setup and hold at SRAM pins, power and IR drop) are estimates. The runs are
recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 833 ps, slack >= 0 | tile +109.4 ps; top +28.1 ps | run 32 |
| Hold at FF, every mode | slack >= 0 | tile +14.7 ps; top +11.6 ps | run 32 |
| Flat timing, func, shift and capture | slack >= 0 at SS and FF | passed in func, shift and capture at SS and FF; setup +23.8 ps (func, SS), hold +11.6 ps (FF) | `make check-flat-timing`, run 32 |
| Scan shift and capture, 100 MHz | slack >= 0 | top sign-off: setup +384.2 ps at SS (the 833 ps bound from `cfg_rst_n` to a synchronizer, in shift and capture), hold +11.6 ps at FF | run 32, sign-off timing reports |
| Throughput | 64 MAC/cycle, no idle cycle | 64 MAC/cycle, 0 idle cycles | bench `test=workload` in the sign-off goals, run 32 |
| Latency, last beat to first block beat | <= 27 cycles | 22 cycles | bench `test=workload`, run 32 |
| Accumulator read to write-back | <= 4 cycles | 4 cycles (T0+3 to T0+7) | RTL pipeline, specification section 5 |
| Skew across the hierarchy | <= 120 ps | 108.4 ps at SS, 67.6 ps at FF | `make check-flat-timing`, run 32 |
| Adjacent tiles | <= 30 ps | 3.0 ps at SS, 2.3 ps at FF | `make check-flat-timing`, run 32 |
| Port registers from their mean | <= 30 ps | top 16.9 ps in the sign-off run, 20.8 ps in flat timing | run 32 |
| Hand-off timing models | within 5 ps of each level's own run | within 0.65 ps (tile) and 1.15 ps (top) | `make handoff-check`, run 32 |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.438% (VDD and VSS); top VDD 1.034%, VSS 2.327% (block SRAMs, east edge); SRAMs at about twice the specification's power | run 32; integration notes 3.3 |
| Power at the workload, TT | estimate | tile 18.23 mW; top 283.2 mW with each tile counted at its own run's power and the SRAMs at their views' power plus 4 mW each | run 32; integration notes 3.3 |
| Power at the corner of highest power | estimate | 278.0 mW at FF with the SRAMs' typical views (60.1 mW), 361.1 mA per rail; highest bump 32.1 mA (VSS, scaled to FF, SRAMs as in the sign-off) | `make integration-figures`, run 32; integration notes 3.3 |
| Utilization at placement | tile 68%, top 62% | tile 70.4%, top 62.1% by the floorplan check of the placed DEFs; the routed top 62.4% in the sign-off run | run 32 |
| Channels between tiles | <= 12 um | 11.922 um | floorplan stage, specification section 8.3 |
| Outline | about 3:1 | top die 539.082 x 193.050 um (core 2.83:1); tile die 33.966 x 161.190 um | floorplan stage, specification section 8.2 |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | run 32 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20 (2 proved equivalent); tile 30 of 30 and 20 of 20 | run 32; the survivors are argued in specification section 10.2 |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It builds both levels at full size, runs the sign-off command's function
checks, its early checks of each placed level and its routed checks of
placement, macros, grid, routing and slack, and then equivalence, the
workload on the routed netlists, the floorplan checks, the own checks and the
hand-off views with their checks, besides the checks' bad cases. It ends
with a line `ci: N passed, N failed`. The steps run side by side within the
machine's cores (`CI_THREADS`, by default all of them). Each step starts once
the steps whose results it reads have ended, writes its log to `build/ci/`
and prints one line when it ends, followed by the whole log if it failed.
On a clean clone of commit 491dbb4, alone on the machine, it passed 30
steps in 1,166 seconds (run 32). Its longest chain is the top's layout and
its routed checks.

CI leaves out the longest checks, which the release run (`make signoff`)
runs in full:

- the whole sign-off runs, and with them every routed check but placement,
  macros, grid, routing and slack, such as gate-level simulation, power and
  IR drop, electrical rules, LVS and DRC (the whole runs of release 1.4 took
  7 minutes for the tile and 25 for the top, run 32);
- flat timing across the hierarchy (`make check-flat-timing`), the one own
  check that CI does not run.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the
tile and then on the top (`--record`), the floorplan checks, the own checks
(`make check-own`), both equivalence proofs, the workload on the routed
netlists and the hand-off views with their checks. It ends with a line
`signoff: N passed, N failed`. Its logs go to `build/release/`.

The main make targets are `synth-tile`, `place-tile`, `final-tile`,
`views-tile`, `synth-top`, `place-top`, `final-top`, the project's own checks
(`check-own`, `check-floorplan-tile`, `check-floorplan-top`) and `picture`.
`make handoff` writes the views for chip integration of both levels to
`build/handoff/` from the final databases, without rebuilding any stage, and
`make handoff-check` and `make handoff-cases` check them (integration
notes, section 8). `make integration-figures` writes the power at SS, TT and
FF, the bump currents and the `scan_en` insertion delay of the integration
notes (sections 3.3 and 6.2) to `build/figures/integration_figures.txt`, from
the routed netlists and the top's sign-off run in `build/signoff/` (or
`SIGNOFF_RUNS`), and `make integration-figures-case` shows that it fails on
bad feed points. `make sram-derate` prints the kit's corner ratios of the
cells at the SRAM pins, from which the SRAM derates are taken (specification
section 9.1).
Every stage writes its database and DEF under `build/`, which may be a link to
a cache folder. Runs are pinned to four threads.

A stage runs only when its inputs change. Its stamp in `build/LEVEL/stamps/`
holds the command, the release of the tool, the exported `KIT_*` settings
and the SHA-256 of each prerequisite, and file dates are not read. A new
checkout with a restored build folder therefore redoes nothing, and a stage
that writes the same output again does not redo the stages after it.

Required tools, all installed on the build machine: the synthesis, place and
route, simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`; the sign-off command `signoff`, which is the project's
sign-off; OpenROAD and OpenSTA, Verilator, Yosys and KLayout for the project's
own checks and pictures, and OpenROAD's extractor for the parasitics of
every routed stage (`flow/extract.tcl`); and the ASAP7 kit of the OpenROAD flow scripts
(`$FLOW_HOME/platforms/asap7`), which is read in place.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Simulation models of the two SRAM macros |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking testbenches of the top and of the tile |
| `tests/` | Directed cases and bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages of both levels |
| `scripts/` | Own checks, GDS merge, picture, CI steps |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `tools/` | Tool command lines, synthesis script and tool notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, review and integration notes |
