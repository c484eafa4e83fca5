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

The design is specified in `doc/specification.rst` and `doc/interface.rst`,
the plan's review is in `doc/design_review.rst`, and the notes for chip
integration are in `doc/integration.rst`.

## Status

Release 1.0 is commit f93429d. From a clean checkout with an empty build
folder, `make signoff` rebuilt both levels to GDS, gave SIGNOFF PASS at the
tile (27 checks) and at the top (29 checks), and passed every own check
(flat timing in both modes at SS and FF, skew sub-budgets, fanout, tile
stage, SLVT share, four-state reset, scan shift through all 36 chains,
floorplan and scan settings, equivalence at both levels, and the workload on
the routed netlists). It then built the hand-off views of both levels, whose
checks missed, so the run ended with 9 of its 10 steps passed. The block is
signed off (run 19), and its hand-off timing models are not yet accepted.

One item is open, as `signoff/pending` lists: the hand-off timing models
differ from each level's own run by more than the 5 ps that their check
asks. The tile's functional models are written on the flow's own
extraction, which takes no resistance on the vias, and differ by up to
15.1 ps. The top's models on the AXI4-Lite inputs miss by up to 46.2 ps, the
reconvergence credit on the configuration clock that the top's own run gives
and no model carries. Commit ee8df77, after the release, brings the top's
shift models within 1.05 ps. The layouts and their sign-off do not rest on
the models' accuracy: flat timing on the sign-off extractions passes.

| Level | Reached | Release 1.0 sign-off | Open |
|---|---|---|---|
| `wgrad_tile` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 19: SIGNOFF PASS, 27 checks | functional timing models within 15.1 ps, not 5 |
| `wgrad_top` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 19: SIGNOFF PASS, 29 checks | AXI4-Lite input arcs of the timing models |

The RTL is frozen at commit 5ecd546 (specification section 8.2, which also
gives the outline). From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since then the
assertion arming of seven modules has moved into `rtl/assert_arming.svh`,
for the duplicates report, and both levels synthesize to the same netlists,
byte for byte. The final netlists of both levels, register copies included,
are proved equal to the RTL (run 15).

Flat timing had missed hold at FF by 6.5 ps on a west port. Run 16 measured
the tile's views against the flat design: they give every clock pin of the
top the flat arrival exactly, and the miss came from the port budgets'
reference, the mean clock arrival at the registers, which flat timing takes
over the tiles' registers too. The top's clock tree now delays each tile pin
so that both means agree, and the flow reads its constraints on annotated
wires.

The plan's cell estimates are about twice the synthesized counts (tile
18,919 against 38,000, top 12,505 against 30,000). The outline follows the
synthesized areas: the tile starts at 68.0%, and the top's core is set by its
regions and starts at 61.0% (specification sections 8.1 and 8.2).

## Hand-off views

`make handoff` writes the views of both levels to `build/handoff/LEVEL/`
from the final databases, and `make handoff-check` checks them
(`doc/integration.rst`, section 8). The views of release 1.0 are listed in
the following table.

| View | Files, for `wgrad_top` and likewise `wgrad_tile` |
|---|---|
| GDS | `wgrad_top.gds`, merged, every cell resolved, the SRAMs as empty cells |
| LEF | `wgrad_top.lef`, size, pins with layer and side, obstructions, supply pins |
| Liberty | `wgrad_top_func_ss.lib`, `_ff`, `_tt`, and `wgrad_top_shift_ss.lib`, `_ff`, `_tt` |
| Netlist | `wgrad_top.v` (final), `wgrad_top_logic.v` (without taps, fillers and decaps) |
| SPEF | `wgrad_top_ss.spef` (maximum RC), `wgrad_top_ff.spef` (minimum RC) |
| SDC | `wgrad_top_func_ss.sdc` and the other five modes and corners, standing alone |

## Targets and results

Measured figures come from release 1.0 (run 19, commit f93429d), whose
sign-off figures equal those of runs 17 and 18 on the closure build. The
runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, func | 833 ps, slack >= 0 | tile +108.1 ps; top +11.6 ps | run 19 |
| Hold at FF | slack >= 0 | tile +9.2 ps; top +11.9 ps in func and shift | run 19 |
| Flat timing, func and shift | slack >= 0 at SS and FF | setup +14.5 ps (func, SS), hold +9.5 ps (FF, inside a tile) | `make check-flat-timing`, run 19 |
| Scan shift, 100 MHz | slack >= 0 | top setup +376.1 ps at SS (a reset bound, see run 17's record), hold +11.9 ps at FF | run 19 |
| Throughput | 64 MAC/cycle, no idle cycle | 64.00 MAC/cycle, 0 idle cycles | bench `test=workload`, 72 segments of 16 tokens, on the RTL, the netlists and `make workload-routed`, run 19 |
| Latency, last beat to first block beat | <= 27 cycles | 22 cycles | bench `test=workload`, run 19 |
| Accumulator read to write-back | <= 4 cycles | 4 cycles (T0+3 to T0+7) | RTL pipeline, specification section 5 |
| Register fanout after cloning | <= 32 sinks | 31 at both levels | `make check-fanout`, run 19 |
| Tile stage | <= 750 ps | 730.5 ps | `make check-stages`, routed tile, run 19 |
| SLVT share | <= 28% | 0% at both levels | `make check-vt`, run 19 |
| Skew across the hierarchy | <= 120 ps | 105.9 ps at SS, 78.1 ps at FF, SRAM clock pins included | `make check-flat-timing`, run 19 |
| Adjacent tiles | <= 30 ps | 5.5 ps SS, 4.4 ps FF | `make check-flat-timing`, run 19 |
| Port registers from their mean | <= 30 ps | top 20.1 ps (sign-off), 20.2 ps flat (FF) | run 19 (port_skew and flat) |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.431% (VDD), 0.377% (VSS); top VDD 0.862%, VSS 2.327% (block SRAMs, east edge) | run 19 |
| Power at the workload, TT | estimate | tile 17.5 mW, top 277.7 mW (SRAMs on typical-only models) | run 19 |
| Utilization at placement | tile 68%, top 62% | floorplan tile 68.0%, top 61.0%; placed tile 70.7%, top 62.0% | `make check-floorplan-tile check-floorplan-top`, run 19 |
| Channels between tiles | <= 12 um | 11.922 um | floorplan check, run 19 |
| Outline | about 3:1 | top die 539.082 x 193.050 um (core 2.83:1); tile die 33.966 x 161.190 um | floorplan stage, specification section 8.2 |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | run 19 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 17 of 20; tile 30 of 30 and 15 of 20 | run 19; the survivors are argued in specification section 10.2 |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks on both levels, the flow at
full size on both levels, the early sign-off of each placed level and the
project's own checks, and ends with a line `ci: N passed, N failed`. The
steps run side by side within the machine's cores (`CI_THREADS`, by default
all of them). Each step starts once the steps whose results it reads have
ended, writes its log to `build/ci/` and prints one line when it ends,
followed by the whole log if it failed. On clean clones of commits 9fc4fda
and de1ca0c with 15 threads it passed 24 steps in 15 minutes, where the 21
steps of the earlier CI, one after the other, had taken 52 minutes.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the
tile and then on the top (`--record`), the floorplan checks, the own checks
(`make check-own`), both equivalence proofs, the workload on the routed
netlists and the hand-off views with their checks, and ends with a line
`signoff: N passed, N failed`. Its logs go to `build/release/`.

The main make targets are `synth-tile`, `place-tile`, `final-tile`,
`views-tile`, `synth-top`, `place-top`, `final-top`, the project's own checks
(`check-own`, `check-floorplan-tile`, `check-floorplan-top`) and `picture`.
`make handoff` writes the views for chip integration of both levels to
`build/handoff/` from the final databases, without rebuilding any stage, and
`make handoff-check` and `make handoff-cases` check them
(`doc/integration.rst`, section 8).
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
own checks and pictures; and the ASAP7 kit of the OpenROAD flow scripts
(`$FLOW_HOME/platforms/asap7`), which is read in place.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Simulation models of the two SRAM macros |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Directed cases and bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages of both levels |
| `scripts/` | Own checks, GDS merge, picture, CI steps |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `tools/` | Tool command lines, synthesis script and tool notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, review and integration notes |
