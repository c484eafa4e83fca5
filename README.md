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

The design is built at full size (C = 8) from RTL to GDS at both levels, and
the RTL is frozen at commit 5ecd546 (specification section 8.2, which also
gives the outline). From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since then the
assertion arming of seven modules has moved into `rtl/assert_arming.svh`,
for the duplicates report, and both levels synthesize to the same netlists,
byte for byte.

Both levels are signed off. On the closure build of commit 1e94f7c the whole
sign-off gave SIGNOFF PASS at the tile (run 17, 27 checks) and at the top
(run 18, 29 checks), and the project's own flat timing across the hierarchy
passes in both modes at SS and FF. The final netlists of both levels,
register copies included, are proved equal to the RTL (run 15). One item is
open, as `signoff/pending` lists: the top's hand-off timing models are
pessimistic by up to 46 ps on the AXI4-Lite inputs against the top's own
run, where the check asks for 5 ps.

| Level | Reached | Last whole sign-off run | Open |
|---|---|---|---|
| `wgrad_tile` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 17: SIGNOFF PASS, 27 checks | none |
| `wgrad_top` | GDS, hand-off views | run 18: SIGNOFF PASS, 29 checks | hand-off models of the AXI4-Lite inputs |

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

## Targets and results

Measured figures come from the runs named in the last column, which are
recorded in `runs/`, on the closure build of commit 1e94f7c.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, func | 833 ps, slack >= 0 | tile +108.1 ps; top +11.6 ps | whole sign-off runs 17 and 18 |
| Hold at FF | slack >= 0 | tile +9.2 ps; top +11.9 ps in func and shift | runs 17 and 18 |
| Flat timing, func and shift | slack >= 0 at SS and FF | setup +14.5 ps (func, SS), hold +9.5 ps (FF, inside a tile) | `make check-flat-timing` on runs 17 and 18 |
| Scan shift, 100 MHz | slack >= 0 | top setup +376.1 ps at SS (a reset bound, run 17's record), hold +11.9 ps at FF | run 18 |
| Throughput | 64 MAC/cycle, no idle cycle | 64.00 MAC/cycle, 0 idle cycles | bench `test=workload`, 72 segments of 16 tokens, on the RTL, the netlists and `make workload-routed` |
| Latency, last beat to first block beat | <= 27 cycles | 22 cycles | bench `test=workload`, runs 17 and 18 |
| Accumulator read to write-back | <= 4 cycles | 4 cycles (T0+3 to T0+7) | RTL pipeline, specification section 5 |
| Register fanout after cloning | <= 32 sinks | 31 at both levels | `make check-fanout` |
| Tile stage | <= 750 ps | 729.4 ps | `make check-stages`, routed tile |
| SLVT share | <= 28% | 0% at both levels | `make check-vt` |
| Skew across the hierarchy | <= 120 ps | 105.9 ps at SS, 78.1 ps at FF, SRAM clock pins included | `make check-flat-timing` on runs 17 and 18 |
| Adjacent tiles | <= 30 ps | 5.5 ps SS, 4.4 ps FF | `make check-flat-timing` on runs 17 and 18 |
| Port registers from their mean | <= 30 ps | top 20.1 ps (sign-off), 20.2 ps flat (FF) | run 18 (port_skew), `make check-flat-timing` on runs 17 and 18 |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.431% (VDD), 0.377% (VSS); top VDD 0.862%, VSS 2.327% (block SRAMs, east edge) | runs 17 and 18 |
| Power at the workload, TT | estimate | tile 17.5 mW, top 277.7 mW (SRAMs on typical-only models) | runs 17 and 18 |
| Utilization at placement | tile 68%, top 62% | floorplan tile 68.0%, top 61.0%; placed tile 70.7%, top 62.0% | `make check-floorplan-tile check-floorplan-top` |
| Channels between tiles | <= 12 um | 11.922 um | floorplan check |
| Outline | about 3:1 | top die 539.082 x 193.050 um (core 2.83:1); tile die 33.966 x 161.190 um | floorplan stage, specification section 8.2 |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | runs 17 and 18 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 17 of 20; tile 30 of 30 and 15 of 20 | runs 17 and 18; the survivors are argued in specification section 10.2 |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks on both levels, the flow at
full size on both levels, the early sign-off of each placed level and the
project's own checks, and ends with a line `ci: N passed, N failed`. The
steps run side by side within the machine's cores (`CI_THREADS`, by default
all of them). Each step starts once the steps whose results it reads have
ended, writes its log to `build/ci/` and prints one line when it ends,
followed by the whole log if it failed.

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
