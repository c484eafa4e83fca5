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

Release 1.3 is the release 1.2 design with two changes at the top level,
the tiles unchanged (their final DEF keeps run 27's SHA-256):

- the top is rebuilt with SRAM derates taken from the kit's corner ratios,
  1.53 late and 0.70 early in place of a flat 10% (specification section
  9.1, run 28);
- the read-only register `INF_COUNT` (0x020) counts the blocks sent with an
  infinite element. It is made as an ECO on the rebuilt top's routed
  database, with the RTL of release 1.2 frozen and the change kept as
  patches in `eco/` that make applies to copies (specification section 11,
  interface document sections 6 and 7.3).

Release 1.3 was built from a clean checkout of commit f1eae8f with an empty
build folder by `make signoff` (run 31). It ended with `signoff: 16 passed,
2 failed` in 187 minutes: SIGNOFF PASS for the tile and for the top with the
ECO, every own check of the released levels, equivalence of the tile, the
top and the ECO, the routed workload of both tops, all hand-off views and
checks, and the changed top's abstract equal to the released one. The two
failures were not figures of the design. The top's sign-off stopped on one
error of the sign-off command (the mutants check could not start a bench
script, "Text file busy"); the mutants check alone then passed on the same
build, and the whole sign-off of the top, run again on the same build and
commit, gave SIGNOFF PASS (29 checks, 44 minutes). The ECO's own checks passed all but the floorplan
check's utilization, which counted the fill of the final DEF (91.0%);
commit a363df7 leaves that group to the sign-off's placement check, and
the check then passed on the release build (11 groups passed, and the frozen list check). The figures
below are from run 31 unless marked otherwise, and the releases and their
history are in `runs/`.

| Level | Reached | Release 1.3 | Open |
|---|---|---|---|
| `wgrad_tile` | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 31: SIGNOFF PASS, final DEF as in run 27 | none |
| `wgrad_top` without the ECO | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 31: SIGNOFF PASS (29 checks) in the whole sign-off run again on the release build after one error of the sign-off command | none |
| `wgrad_top` with the ECO | GDS, LEF, Liberty at SS, TT and FF, hand-off views | run 31: SIGNOFF PASS (30 checks, frozen and goals included): 358 cells added (goal 400), 3 removed, 0 moved | none |

Release 1.3 also brings the following changes, none of which moves a
released cell.

- The clock tree stage stops at guarded limits, each budget less the most
  that routing has added to its figure (92, 16 and 29 ps), with a bad case
  for each stop (specification section 9.5).
- The tile's own testbench is the bench of its sign-off, with a workload
  run for its power, and CI runs the tile's mutants (run 29).
- A simulation from random register states shows every register copy equal
  to its original after both resets, as a scan test leaves them
  (`make check-copy-reset`, specification section 10.3, integration notes
  section 6.3).
- The documents state the RC corners as they are (one extraction for every
  corner), the SRAM power that sign-off adds, the decap need of each region
  against what is placed (specification section 8.5), and the source run of
  every figure.

Release 1.2 itself is commit 0d05302 (`make signoff` on that commit). On
this tree, `make views-tile gds-tile final-top gds-top` builds the released
levels without the ECO, and `signoff/wgrad_top.toml` signs off that top;
`make final-eco gds-eco` adds the ECO, and `signoff/wgrad_top_eco.toml`
signs off the changed top.

The smallest margins are the top's VSS drop at the block SRAMs (2.331% of
2.5%), the skew across the hierarchy in flat timing (107.5 ps of 120 ps at
SS in run 31's flat timing of the changed top), and hold at FF (+11.5 ps in
the top's sign-off, +9.8 ps with the ECO). Run 25 tried
wider M8 straps for the VSS drop, which lowered it to 2.082% but came with a
new placement that missed setup, so nothing was kept. The tile's VDD drop
(0.438% of 0.5%) has not been worked on since run 09.

The top's sign-off power and IR drop take each SRAM at its typical view's
power plus the 4 mW of the locked `power.macro_mw`, which the sign-off
command adds to each instance's own power. The fourteen SRAMs are therefore
taken at about twice the 56 mW of the specification's 4 mW each, and those
figures are stricter than the specification. With each SRAM at 4 mW the
top of release 1.2 would draw 220.0 mW at TT, and its drop is estimated at
1.0 to 1.5% on VSS and at most about 0.7% on VDD (integration notes,
section 3.3). The limits are locked and stricter here, so `signoff/pending`
needs no entry for them.

The RTL is frozen at commit 5ecd546 (specification section 8.2). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit, and a functional change after a release is made
as an ECO with its RTL patch in `eco/`. The synthesized netlists hold 18,774
cells in a tile and 12,447 at the top (run 31; 12,647 with the ECO's patch), about half of the plan's
estimates, and the outline follows the synthesized areas (specification
sections 8.1 and 8.2).

## Hand-off views

`make handoff` writes the views of both levels to `build/handoff/LEVEL/`
from the final databases, and `make handoff-check` checks them
(integration notes, section 8); `make handoff-eco` and `make
handoff-check-eco` do the same for the top with the ECO, whose views are
those of release 1.3 (run 31). They are listed in the following table.

| View | Files, for `wgrad_top` and likewise `wgrad_tile` |
|---|---|
| GDS | `wgrad_top.gds`, merged, every cell resolved, the SRAMs as empty cells |
| LEF | `wgrad_top.lef`, size, pins with layer and side, obstructions, supply pins |
| Liberty | `wgrad_top_func_ss.lib`, `_ff`, `_tt`, and `wgrad_top_shift_ss.lib`, `_ff`, `_tt` |
| Netlist | `wgrad_top.v` (final), `wgrad_top_logic.v` (without taps, fillers and decaps) |
| SPEF | `wgrad_top_ss.spef` and `wgrad_top_ff.spef`, one nominal extraction under both names, since the kit has no RC corners |
| SDC | `wgrad_top_func_ss.sdc` and the other five modes and corners, standing alone |

## Targets and results

Measured figures are those of release 1.3 (commit f1eae8f, run 31) unless a
row names another run. Figures
that rest on the SRAMs' typical-only views (setup and hold at SRAM pins,
power and IR drop) are estimates. The runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 833 ps, slack >= 0 | tile +109.4 ps; top +32.9 ps; top with the ECO +33.5 ps | run 31 |
| Hold at FF, every mode | slack >= 0 | tile +14.7 ps; top +11.5 ps; top with the ECO +9.8 ps (a new path, `infinity_block` to `infinity_seen[3]`) | run 31 |
| Flat timing, func, shift and capture | slack >= 0 at SS and FF | released top and changed top: passed in func, shift and capture at SS and FF; changed top setup +21.8 ps (func, SS), hold +9.8 ps (FF) | `make check-flat-timing` and `make check-own-eco`, run 31 |
| Scan shift and capture, 100 MHz | slack >= 0 | top sign-off: setup +397.8 ps at SS (the 833 ps bound from `cfg_rst_n` to its synchronizer, in shift and capture), hold +11.5 ps at FF; with the ECO +397.5 ps and +9.8 ps | run 31, sign-off timing reports |
| Throughput | 64 MAC/cycle, no idle cycle | 64 MAC/cycle, 0 idle cycles | bench `test=workload` in the sign-off goals, run 31 |
| Latency, last beat to first block beat | <= 27 cycles | 22 cycles | bench `test=workload`, run 31 |
| Accumulator read to write-back | <= 4 cycles | 4 cycles (T0+3 to T0+7) | RTL pipeline, specification section 5 |
| Skew across the hierarchy | <= 120 ps | 107.4 ps at SS, 62.0 ps at FF (flat, changed top); released top 107.5 / 62.1 ps (run 28) | `make check-flat-timing`, run 31 |
| Adjacent tiles | <= 30 ps | 3.5 ps at SS, 2.1 ps at FF (flat, changed top) | `make check-flat-timing`, run 31 |
| Port registers from their mean | <= 30 ps | top 15.9 ps in the sign-off run; top with the ECO 19.3 ps (sign-off and flat) | run 31 |
| Hand-off timing models | within 5 ps of each level's own run | handoff-check and handoff-check-eco passed | `make handoff-check` and `make handoff-check-eco`, run 31 |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.438% (VDD and VSS); top VDD 1.147%, VSS 2.331% (block SRAMs, east edge); top with the ECO VDD 1.146%, VSS 2.331%; SRAMs at about twice the specification's power | run 31; integration notes 3.3 |
| Power at the workload, TT | estimate | tile 18.23 mW; top 283.0 mW with each tile counted at its own run's power and the SRAMs at their views' power plus 4 mW each; top with the ECO 283.1 mW | run 31; integration notes 3.3 |
| Power at the corner of highest power | estimate | 276.6 mW at FF with the SRAMs' typical views (60.1 mW), 359.2 mA per rail; 272.5 mW with each SRAM at 4 mW; highest bump 31.9 mA (VSS, scaled to FF, SRAMs as in the sign-off) | `make integration-figures` on the run 27 layout (release 1.2), integration notes 3.3; not run again on release 1.3 |
| Utilization at placement | tile 68%, top 62% | tile 70.4%, top 61.9% by the floorplan check of the placed DEFs (run 27); the routed top 62.4% in the sign-off run (with the ECO 62.4%) | run 27 and run 31 |
| Channels between tiles | <= 12 um | 11.922 um | floorplan stage, specification section 8.3 |
| Outline | about 3:1 | top die 539.082 x 193.050 um (core 2.83:1); tile die 33.966 x 161.190 um; the ECO keeps the top's abstract | floorplan stage, specification section 8.2 |
| ECO cells | at most twice what the patched synthesis adds (400); no start cell moved | 358 added (339 by the netlist edit, 9 by sizing, 10 hold buffers), 3 removed, 0 moved, 775 nets rerouted; the patched synthesis adds 200 cells (12,647 against 12,447) | run 31 sign-off goals, specification section 11.3 |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels and on the patched design | run 31 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 17 of 20; tile 30 of 30 and 20 of 20; patched top 29 of 30 and 17 of 20 | run 31; the survivors are argued in specification section 10.2 |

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
On a clean clone of commit f1eae8f, beside the release run, it passed 37
steps in 66 minutes (run 31), over the 40 minutes that it aims at; the
routed checks of the top and of the ECO (about 25 minutes each, each behind
its layout) are its longest chain. With the patched bench, the ECO's
synthesis and layout through repair, its routed and frozen checks and its
bad cases, it runs the ECO as far as detailed routing with the router's and
the slack gates.

CI leaves out the longest checks, which the release run (`make signoff`)
runs in full:

- the whole sign-off runs, and with them every routed check but placement,
  macros, grid, routing and slack, such as gate-level simulation, power and
  IR drop, electrical rules, LVS and DRC (the whole runs of release 1.3 took
  18 minutes for the tile, 50 for the top and 43 for the top with the ECO,
  run 31);
- flat timing across the hierarchy (`make check-flat-timing`), the one own
  check that CI does not run.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the
tile and then on the top (`--record`), the floorplan checks, the own checks
(`make check-own`), both equivalence proofs, the workload on the routed
netlists and the hand-off views with their checks. For the ECO it builds the
changed top from the top's final database beside those sign-off runs, signs
it off (`signoff/wgrad_top_eco.toml`), and runs its own checks, equivalence,
routed workload, hand-off views and checks, and the comparison of its
abstract with the released one. It ends with a line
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
