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

Release 1.1 (commit 00dd632) is the signed-off release. From a clean
checkout, `make signoff` passed every step in run 21: the whole sign-off of
both levels, every own check, and the hand-off views with all of their
checks. Main carries the first changes of release 1.2, which move the layout
of both levels and have so far had slack checks alone (run 22). The rest of
the release 1.2 work (scan_en and capture timing, extraction in the flow,
the clock spine, decaps, the layout scripts' options, the tile mutant, the
copy proof and the documents) is open. The releases and their history are
given with the table of runs in `runs/`.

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

The RTL is frozen at commit 5ecd546 (specification section 8.2). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The final netlists of both levels, register
copies included, are proved equal to the RTL (run 21). The synthesized
netlists hold 18,919 cells in a tile and 12,467 at the top (runs 20 and 21),
about half of the plan's estimates, and the outline follows the synthesized
areas (specification sections 8.1 and 8.2).

## Hand-off views

`make handoff` writes the views of both levels to `build/handoff/LEVEL/`
from the final databases, and `make handoff-check` checks them
(integration notes, section 8). The views of release 1.1 are listed in the
following table.

| View | Files, for `wgrad_top` and likewise `wgrad_tile` |
|---|---|
| GDS | `wgrad_top.gds`, merged, every cell resolved, the SRAMs as empty cells |
| LEF | `wgrad_top.lef`, size, pins with layer and side, obstructions, supply pins |
| Liberty | `wgrad_top_func_ss.lib`, `_ff`, `_tt`, and `wgrad_top_shift_ss.lib`, `_ff`, `_tt` |
| Netlist | `wgrad_top.v` (final), `wgrad_top_logic.v` (without taps, fillers and decaps) |
| SPEF | `wgrad_top_ss.spef` (maximum RC), `wgrad_top_ff.spef` (minimum RC) |
| SDC | `wgrad_top_func_ss.sdc` and the other five modes and corners, standing alone |

## Targets and results

Measured figures are those of release 1.1 (commit 00dd632), and each names
the run that shows it. Run 21 rebuilt run 20's layouts and wrote the same
sign-off figures, byte for byte, so run 20's sign-off figures hold for
release 1.1. A figure that neither record gives names the earlier run it
comes from, and a figure that no record gives is left as a marked
placeholder that names the report holding it. The runs are recorded in
`runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, func | 833 ps, slack >= 0 | tile +111.3 ps; top +34.9 ps | run 21 |
| Hold at FF | slack >= 0 | tile +9.9 ps; top +12.6 ps | run 21 |
| Flat timing, func and shift | slack >= 0 at SS and FF | setup +34.9 ps (func, SS), hold +9.9 ps (FF, inside a tile, func and shift) | `make check-flat-timing`, run 21 |
| Scan shift, 100 MHz | slack >= 0 | top setup at SS @@FIGURE: top's worst setup in shift at SS, from run 21's sign-off slack report@@; it is a reset bound, +376.1 ps in run 18 and +388.5 ps in run 14; hold at FF as above | runs 14, 18 and 21 |
| Throughput | 64 MAC/cycle, no idle cycle | 64 MAC/cycle, 0 idle cycles | bench `test=workload`, 72 segments of 16 tokens, in the sign-off goals and `make workload-routed`, run 21 |
| Latency, last beat to first block beat | <= 27 cycles | 22 cycles | bench `test=workload`, run 21 |
| Accumulator read to write-back | <= 4 cycles | 4 cycles (T0+3 to T0+7) | RTL pipeline, specification section 5 |
| Register fanout after cloning | <= 32 sinks | 31 at both levels | `make check-fanout`, run 21 |
| Tile stage | <= 750 ps | 721.7 ps | `make check-stages`, routed tile, run 21 |
| SLVT share | <= 28% | 0% at both levels | `make check-vt`, run 21 |
| Skew across the hierarchy | <= 120 ps | 100.8 ps at SS, 67.4 ps at FF, SRAM clock pins included | `make check-flat-timing`, run 21 |
| Adjacent tiles | <= 30 ps | 2.2 ps SS, 4.7 ps FF | `make check-flat-timing`, run 21 |
| Port registers from their mean | <= 30 ps | top 16.6 ps in the sign-off run; 11.7 ps SS and 12.8 ps FF flat | run 20 (sign-off), run 21 (flat) |
| Hand-off timing models | within 5 ps of each level's own run | tile 0.62 ps, top 1.22 ps, every mode and corner | `make handoff-check`, run 21 |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.443% (VDD), 0.423% (VSS); top VDD 0.860%, VSS 2.324% (block SRAMs, east edge) | run 21 |
| Power at the workload, TT | estimate | tile 17.55 mW; top 277.5 mW with each tile counted at its own run's power (SRAMs on typical-only views) | run 20, the same figures in run 21 |
| Utilization at placement | tile 68%, top 62% | floorplan tile 68.0%, top 61.0%; placed tile 70.7%, top 62.0%, on the build of commit d7a7f5a. Release 1.1: @@FIGURE: placed utilization of both levels, from run 21's floorplan check log@@ | specification section 8.1; run 21 passed the floorplan checks |
| Channels between tiles | <= 12 um | 11.922 um | floorplan stage, specification section 8.3 |
| Outline | about 3:1 | top die 539.082 x 193.050 um (core 2.83:1); tile die 33.966 x 161.190 um | floorplan stage, specification section 8.2; LEF check, run 21 |
| Coverage | 90% lines and branches | 100% of lines and branches, tile (run 09) and top (run 10), before the RTL freeze. Release 1.1: @@FIGURE: line and branch coverage of both levels, from run 21's sign-off coverage report@@ | runs 09 and 10; run 21 passed the check |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 17 of 20 (runs 14 and 18); tile 30 of 30 and 15 of 20 (run 17) | runs 14, 17 and 18; run 21 passed the check; the survivors are argued in specification section 10.2 |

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
On a clean clone of commit 36e90cc (the release record) with 15 threads it
passed 26 steps in 18 minutes; on commit c58dc07, at six threads beside the
release run, in 32 minutes; and on commit 02869df in 36 minutes (run 22).

CI is meant to finish within about 30 minutes, so it leaves out the longest
checks, which the release run (`make signoff`) runs in full:

- the whole sign-off runs, and with them every routed check but placement,
  macros, grid, routing and slack, such as gate-level simulation, power and
  IR drop, electrical rules, LVS and DRC (the whole runs of release 1.1 took
  7 minutes for the tile and 21 for the top, run 21);
- the tile's mutants, while the top's function step runs its own;
- flat timing across the hierarchy (`make check-flat-timing`), the one own
  check that CI does not run.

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
`make handoff-check` and `make handoff-cases` check them (integration
notes, section 8).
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
| `tb/` | Self-checking testbenches of the top and of the tile |
| `tests/` | Directed cases and bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages of both levels |
| `scripts/` | Own checks, GDS merge, picture, CI steps |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `tools/` | Tool command lines, synthesis script and tool notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, review and integration notes |
