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

Release 1.2 (commit 0d05302, run 27) is the signed-off release. From a
clean checkout with an empty build folder, `make signoff` passed all ten
steps in 97 minutes: SIGNOFF PASS at both levels, every own check including
flat timing in func, shift and capture, equivalence at both levels, the
workload on the routed netlists and the hand-off views with their checks.
The figures below are from that run unless marked otherwise. Later commits
add the scan flop count to the chain trace, the integration figures
(`make integration-figures`) and documents, and change no layout. The
releases and the history are in `runs/`.

Release 1.2 brings the following changes over release 1.1.

- The SRAMs' setup and hold checks take the 10% margin of their typical-only
  views, and the tile's port budgets fit one period (run 22).
- `scan_en` is timed as data in shift, and the top has a capture mode at the
  shift clock (specification section 7.3). The flow repairs hold on
  `scan_en`'s paths, and the tile buffers its `scan_en` pin.
- Every flow stage that judges routed wires reads OpenROAD's extraction, as
  sign-off does, and the routed ECO repairs only what the extracted wires
  break (run 23).
- The top's clock is a spine with equal tile taps and local trees under
  their own taps. The SRAM clock pins are delayed to lead the registers by
  at most 50 ps, and the tree stage stops on a broken skew budget, counting
  the SRAM pins as flat timing does (specification section 9.5, run 26).
- Decaps are placed before detailed routing (specification section 8.5).
- The layout scripts use OpenROAD's commands alone, the router's own tree
  options sitting in a hook in `tools/`.
- The tile's own testbench is the bench of its sign-off, with a workload
  run for its power, and the copy proof covers the copies' scan enables and
  their start after a scan test (specification sections 10, 10.2 and 10.3).

| Level | Reached | Release 1.2 | Open |
|---|---|---|---|
| `wgrad_tile` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 27: SIGNOFF PASS | none |
| `wgrad_top` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 27: SIGNOFF PASS | none |

The smallest margins are the top's VSS drop at the block SRAMs (2.321% of
2.5%; run 25 tried wider M8 straps, which lowered it to 2.082% but came with
a new placement that missed setup, so nothing was kept), the tile's VDD drop
(0.439% of 0.5%, nothing tried since run 09 centred the tile's VDD straps)
and hold at FF, +9.0 ps in the top's sign-off and +5.4 ps in flat timing,
both on the west port input `w_desc_data[55]` (run 27).

The top's sign-off power and IR drop take each SRAM at its typical view's
power plus the 4 mW of the locked `power.macro_mw`, which the sign-off
command adds to each instance's own power. The fourteen SRAMs are therefore
taken at 116.5 mW, about twice the 56 mW of the specification's 4 mW each,
and those figures are stricter than the specification. With each SRAM at
4 mW the top would draw 220.0 mW at TT, and its drop is estimated at 1.0 to
1.5% on VSS and at most about 0.7% on VDD (integration notes, section 3.3).
The limits are locked and stricter here, so `signoff/pending` needs no entry
for them.

The RTL is frozen at commit 5ecd546 (specification section 8.2). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The final netlists of both levels, register
copies included, are proved equal to the RTL (run 27). The synthesized
netlists hold 18,774 cells in a tile and 12,334 at the top (run 27),
about half of the plan's estimates, and the outline follows the synthesized
areas (specification sections 8.1 and 8.2).

## Hand-off views

`make handoff` writes the views of both levels to `build/handoff/LEVEL/`
from the final databases, and `make handoff-check` checks them
(integration notes, section 8). The views of release 1.2 are listed in the
following table.

| View | Files, for `wgrad_top` and likewise `wgrad_tile` |
|---|---|
| GDS | `wgrad_top.gds`, merged, every cell resolved, the SRAMs as empty cells |
| LEF | `wgrad_top.lef`, size, pins with layer and side, obstructions, supply pins |
| Liberty | `wgrad_top_func_ss.lib`, `_ff`, `_tt`, and `wgrad_top_shift_ss.lib`, `_ff`, `_tt` |
| Netlist | `wgrad_top.v` (final), `wgrad_top_logic.v` (without taps, fillers and decaps) |
| SPEF | `wgrad_top_ss.spef` and `wgrad_top_ff.spef`, one nominal extraction under both names, since the kit has no RC corners |
| SDC | `wgrad_top_func_ss.sdc` and the other five modes and corners, standing alone |

## Targets and results

Measured figures are those of release 1.2 (commit 0d05302, run 27). Figures
that rest on the SRAMs' typical-only views (setup and hold at SRAM pins,
power and IR drop) are estimates. The runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 833 ps, slack >= 0 | tile +109.4 ps; top +42.2 ps | run 27 |
| Hold at FF, every mode | slack >= 0 | tile +14.7 ps; top +9.0 ps (shift) | run 27 |
| Flat timing, func, shift and capture | slack >= 0 at SS and FF | setup +42.2 ps (func, SS), hold +5.4 ps (FF) | `make check-flat-timing`, run 27 |
| Scan shift and capture, 100 MHz | slack >= 0 | top sign-off: setup +396.7 ps at SS (the 833 ps bound from `cfg_rst_n` to its synchronizer, in shift and capture), hold +9.0 ps at FF (shift); flat capture +388.2 ps at SS on the same bound | run 27, top sign-off timing reports and `make check-flat-timing` |
| Throughput | 64 MAC/cycle, no idle cycle | 64 MAC/cycle, 0 idle cycles | bench `test=workload` in the sign-off goals, run 27 |
| Latency, last beat to first block beat | <= 27 cycles | 22 cycles | bench `test=workload`, run 27 |
| Accumulator read to write-back | <= 4 cycles | 4 cycles (T0+3 to T0+7) | RTL pipeline, specification section 5 |
| Skew across the hierarchy | <= 120 ps | 95.0 ps at SS, 55.2 ps at FF, SRAM clock pins included | `make check-flat-timing`, run 27 |
| Adjacent tiles | <= 30 ps | 2.1 ps at SS, 1.3 ps at FF | `make check-flat-timing`, run 27 |
| Port registers from their mean | <= 30 ps | top 21.6 ps in the sign-off run; 20.0 ps flat | run 27 |
| Hand-off timing models | within 5 ps of each level's own run | 1.13 ps at worst, every level, mode and corner | `make handoff-check`, run 27 |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.439% (VDD), 0.437% (VSS); top VDD 1.155%, VSS 2.321% (block SRAMs, east edge), with the SRAMs at about twice the specification's power; with each SRAM at 4 mW about 0.7% (VDD) and 1.0 to 1.5% (VSS), estimated | run 27; the 4 mW figures by hand, integration notes 3.3 |
| Power at the workload, TT | estimate | tile 18.04 mW; top 280.5 mW with each tile counted at its own run's power and the SRAMs at 116.5 mW, about twice the specification's 56 mW; 220.0 mW with each SRAM at 4 mW | run 27; integration notes 3.3 |
| Power at the corner of highest power | estimate | 276.6 mW at FF with the SRAMs' typical views (60.1 mW), 359.2 mA per rail; 272.5 mW with each SRAM at 4 mW; highest bump 31.9 mA (VSS, scaled to FF, SRAMs as in the sign-off) | `make integration-figures` on the run 27 layout, integration notes 3.3 |
| Utilization at placement | tile 68%, top 62% | tile 70.4%, top 61.9% by the floorplan check of the placed DEFs; the routed top 62.2% in the sign-off run | run 27, `make check-floorplan-tile check-floorplan-top` and the top's sign-off placement check |
| Channels between tiles | <= 12 um | 11.922 um | floorplan stage, specification section 8.3 |
| Outline | about 3:1 | top die 539.082 x 193.050 um (core 2.83:1); tile die 33.966 x 161.190 um | floorplan stage, specification section 8.2 |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | run 27 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 17 of 20; tile 30 of 30 and 16 of 20 (15 of 20 by the design's own bench) | run 27; the survivors are argued in specification section 10.2 |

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
On clean clones of commits 0d05302 and 9fe6311, beside the release run, it
passed 29 steps in 32 and 39 minutes (run 27).

CI is meant to finish within about 30 minutes, so it leaves out the longest
checks, which the release run (`make signoff`) runs in full:

- the whole sign-off runs, and with them every routed check but placement,
  macros, grid, routing and slack, such as gate-level simulation, power and
  IR drop, electrical rules, LVS and DRC (the whole runs of release 1.2 took
  17 minutes for the tile and 44 for the top, run 27);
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
