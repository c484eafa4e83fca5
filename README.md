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

Release 1.1 is commit 00dd632. From a clean checkout with an empty build
folder, `make signoff` rebuilt both levels to GDS, gave SIGNOFF PASS at the
tile (27 checks) and at the top (29 checks), passed every own check (flat
timing in both modes at SS and FF, skew sub-budgets, fanout, tile stage,
SLVT share, four-state reset, scan shift through all 36 chains, floorplan
and scan settings, equivalence at both levels, and the workload on the
routed netlists), built the hand-off views of both levels and passed all of
their checks: every timing model gives each port's slack within 1.22 ps of
its level's own run, against 5 ps allowed, and each level's port registers
see the flat design's clock arrival within 1.34 ps (run 21, 51 minutes).
The block is signed off, and nothing stands open: `signoff/pending` is
empty.

Since release 1.1, main carries the first changes for release 1.2, which
move the layout of both levels. The SRAMs' setup and hold checks now take
the same 10% margin as their delays, at every corner and in both modes, and
the tile's port budgets are set so that two abutted tiles' inside shares, the
channel and the adjacent-tile skew fit in one period (input 450 ps, output
410 ps, output hold -25 ps, specification section 9.3). Sign-off slack
checks of the rebuild (run 22, `runs/22_port_budgets.rst`) give the top
+43.2 ps setup at SS and +14.4 ps hold at FF (release 1.1: +34.9 and
+12.6 ps), and the tile +111.5 and +9.0 ps. Neither level has had a whole
sign-off at this commit: release 1.1 stays the signed-off release, and the rest of
the release 1.2 work (extraction in the flow, the clock spine, decaps, the
layout scripts' options, the tile mutant, the copy proof and the documents)
is open.

`scan_en` is now timed as data in shift, with the 4.0 ns input budget of the
other ports, where it used to be held by case analysis in both modes, and
the top has a third mode, capture (`test_mode` 1, `scan_en` 0, `clk` at the
shift clock's 10 ns), in its sign-off configuration and in the flat timing
check (specification section 7.3). The tile's timing view is written in func
and has no arcs on `scan_en`, so the top's sign-off times `scan_en` only to
the top's own flops. The tile's sign-off times it inside the tile, and
`make check-flat-timing`, which times func, shift and capture at SS and FF,
times it from the top's pin to every flop. The flow times func alone, where
`scan_en` is 0, so it neither buffers the `scan_en` pins nor repairs the
hold of their paths. In shift, the paths from the pin straight to the flops
nearest it (the core reset synchronizer in the top, two adder registers of
the last column in the tile) miss hold until the flow does.

Release 1.0 (commit f93429d, run 19) was signed off too, but its timing
models missed their check by up to 46.2 ps. Run 20 found the four causes
and fixed them: the flow's extraction now counts the kit's via resistances;
the tile's clock enters by a buffer beside its pin, and every tile port
keeps its port buffer, so that a model's plain pin capacitance is the load
that the driver sees; the tile's parasitics for its views come from
OpenROAD's extractor, which the sign-off run uses, since the router's own
extractor gave some nets 5 to 9% more capacitance; and the check now moves
the delays of the configuration clock's ports onto `clk` by the latency
that the register inside sees. The rebuilt top then missed flat skew by
12 ps, with BUFx4 stages in its tree, which the tree no longer uses.

| Level | Reached | Release 1.1 sign-off | Open |
|---|---|---|---|
| `wgrad_tile` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 21: SIGNOFF PASS, 27 checks | none |
| `wgrad_top` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 21: SIGNOFF PASS, 29 checks | none |

The RTL is frozen at commit 5ecd546 (specification section 8.2, which also
gives the outline). From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since then the
assertion arming of seven modules has moved into `rtl/assert_arming.svh`,
for the duplicates report, and both levels synthesize to the same netlists,
byte for byte, from the same inputs. The top's synthesis reads the tile's
slow timing model, so the top's netlist follows the tile's views (12,467
cells in release 1.1). The final netlists of both levels, register copies
included, are proved equal to the RTL.

The plan's cell estimates are about twice the synthesized counts (tile
18,919 against 38,000, top 12,467 against 30,000). The outline follows the
synthesized areas: the tile starts at 68.0%, and the top's core is set by its
regions and starts at 61.0% (specification sections 8.1 and 8.2).

## Hand-off views

`make handoff` writes the views of both levels to `build/handoff/LEVEL/`
from the final databases, and `make handoff-check` checks them
(`doc/integration.rst`, section 8). The views of release 1.1 are listed in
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

Measured figures come from release 1.1 (run 21, commit 00dd632), whose
sign-off figures equal those of run 20, byte for byte. The runs are
recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, func | 833 ps, slack >= 0 | tile +111.3 ps; top +34.9 ps | run 21 |
| Hold at FF | slack >= 0 | tile +9.9 ps; top +12.6 ps in func and shift | run 21 |
| Flat timing, func and shift | slack >= 0 at SS and FF | setup +34.9 ps (func, SS), hold +9.9 ps (FF, inside a tile) | `make check-flat-timing`, run 21 |
| Scan shift, 100 MHz | slack >= 0 | top setup +380.1 ps at SS (a reset bound, see run 17's record), hold +12.6 ps at FF | run 21 |
| Throughput | 64 MAC/cycle, no idle cycle | 64.00 MAC/cycle, 0 idle cycles | bench `test=workload`, 72 segments of 16 tokens, on the RTL, the netlists and `make workload-routed`, run 21 |
| Latency, last beat to first block beat | <= 27 cycles | 22 cycles | bench `test=workload`, run 21 |
| Accumulator read to write-back | <= 4 cycles | 4 cycles (T0+3 to T0+7) | RTL pipeline, specification section 5 |
| Register fanout after cloning | <= 32 sinks | 31 at both levels | `make check-fanout`, run 21 |
| Tile stage | <= 750 ps | 721.7 ps | `make check-stages`, routed tile, run 21 |
| SLVT share | <= 28% | 0% at both levels | `make check-vt`, run 21 |
| Skew across the hierarchy | <= 120 ps | 100.8 ps at SS, 67.4 ps at FF, SRAM clock pins included | `make check-flat-timing`, run 21 |
| Adjacent tiles | <= 30 ps | 2.2 ps SS, 4.7 ps FF | `make check-flat-timing`, run 21 |
| Port registers from their mean | <= 30 ps | top 16.6 ps (sign-off), 11.7 ps SS and 12.8 ps FF flat | run 21 (port_skew and flat) |
| Hand-off timing models | within 5 ps of each level's own run | tile 0.62 ps, top 1.22 ps, every mode and corner | `make handoff-check`, run 21 |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.443% (VDD), 0.423% (VSS); top VDD 0.860%, VSS 2.324% (block SRAMs, east edge) | run 21 |
| Power at the workload, TT | estimate | tile 17.55 mW, top 277.5 mW (SRAMs on typical-only models) | run 21 |
| Utilization at placement | tile 68%, top 62% | floorplan tile 68.0%, top 61.0% (specification section 8.1); placed tile 70.7%, top 62.0% | `make check-floorplan-tile check-floorplan-top`, run 21 |
| Channels between tiles | <= 12 um | 11.922 um | floorplan check, run 21 |
| Outline | about 3:1 | top die 539.082 x 193.050 um (core 2.83:1); tile die 33.966 x 161.190 um | floorplan stage, specification section 8.2 |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | run 21 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 17 of 20; tile 30 of 30 and 15 of 20 | run 21; the survivors are argued in specification section 10.2 |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks on both levels, the flow at
full size on both levels, the early sign-off of each placed level, the
project's own checks and the hand-off views with their checks, and ends with
a line `ci: N passed, N failed`. The steps run side by side within the
machine's cores (`CI_THREADS`, by default all of them). Each step starts once
the steps whose results it reads have ended, writes its log to `build/ci/`
and prints one line when it ends, followed by the whole log if it failed.
On a clean clone of commit 36e90cc (the release record) with 15 threads it
passed 26 steps in 18 minutes; on commit c58dc07, at six threads beside the
release run, in 32 minutes.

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
own checks and pictures, and OpenROAD's extractor for the tile's final
parasitics (`flow/tile/8_extract.tcl`); and the ASAP7 kit of the OpenROAD flow scripts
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
