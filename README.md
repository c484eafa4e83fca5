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

The routed top level, west to east: the ten buffer SRAMs in five columns, the
eight tiles, and the four block SRAMs (picture made by `make picture` from the
final DEF).

The design is specified in `doc/specification.rst` and `doc/interface.rst`,
and the plan's review in `doc/design_review.rst`.

## Status

The design is built at full size (C = 8) from RTL to GDS at both levels, and
the RTL is frozen at commit 5ecd546 (specification section 8.2, which also
gives the outline). From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since then the
assertion arming of seven modules has moved into `rtl/assert_arming.svh`,
for the duplicates report, and both levels synthesize to the same netlists,
byte for byte.
Both levels are signed off: the last whole sign-off run of each level gave
SIGNOFF PASS. The project's own flat timing check across the hierarchy is
still open, and stands in `signoff/pending` with its figures. The final
netlists of both levels, register copies included, are proved equal to the
RTL (run 15).

| Level | Reached | Last whole sign-off run | Open |
|---|---|---|---|
| `wgrad_tile` | GDS, LEF, Liberty at SS, TT and FF | run 12: SIGNOFF PASS, 27 checks | none |
| `wgrad_top` | GDS | run 14: SIGNOFF PASS, 30 checks | own flat timing (hold at FF on a west port path, -6.5 ps flat against +9.2 ps in the top's own run) |

The tile's run 12 was made on the routed tile of commit c6b41a4 and the RTL of
commit 5ecd546. The top's run 14 was made on the routed top of commit 648c77a,
whose RTL is the frozen RTL, with the feed points of commit bf1e09d. CI
(`make ci`) passed on a clean clone of commit a72711b in 52 minutes with 21
steps passed, the top's own equivalence proof open as listed, with the steps
run one after the other. With the steps side by side, a clean clone of
commit 219937d passed the same 21 steps in 31 minutes within four threads
(`CI_THREADS=4`). From the step times of that run, the CI machine's 15
cores are estimated to take 10 minutes, and 12 minutes if the sign-off runs
gain nothing from more than four threads. The plan's cell estimates are
about twice the synthesized counts (tile 18,919 against 38,000, top 12,367
against 30,000), and the outline follows the synthesized areas at the
starting utilizations.

## Targets and results

Measured figures come from the runs named in the last column, which are
recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, func | 833 ps, slack >= 0 | tile +110.2 ps; top +25.7 ps | whole sign-off runs 12 and 14 |
| Hold at FF | slack >= 0 | tile +10.2 ps; top +9.2 ps func, +8.6 ps shift | whole sign-off runs 12 and 14 |
| Scan shift, 100 MHz | slack >= 0 | top setup +388.5 ps at SS, hold +8.6 ps at FF | top whole sign-off |
| Throughput | 64 MAC/cycle, no idle cycle | 64.00 MAC/cycle, 0 idle cycles | bench `test=workload`, 72 segments of 16 tokens, RTL and both netlists |
| Latency, last beat to first block beat | <= 27 cycles | 22 cycles | bench `test=workload` |
| Accumulator read to write-back | <= 4 cycles | 4 cycles (T0+3 to T0+7) | RTL pipeline, specification section 5 |
| Register fanout after cloning | <= 32 sinks | 31 at both levels | `make check-fanout` |
| Tile stage | <= 750 ps | 729.4 ps | `make check-stages`, routed tile |
| SLVT share | <= 28% | 0% at both levels | `make check-vt` |
| Skew across the hierarchy | <= 120 ps | 96.6 ps at SS, 64.5 ps at FF, SRAM clock pins included | `make check-flat-timing` on runs 12 and 13 |
| Adjacent tiles | <= 30 ps | 6.7 ps SS, 8.6 ps FF | `make check-flat-timing` |
| Port registers from their mean | <= 30 ps | top 24.4 ps (sign-off), 29.3 ps flat at SS | run 14 (port_skew), `make check-flat-timing` |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.408% (VDD), 0.379% (VSS); top VDD 0.860%, VSS 2.324% (block SRAMs, east edge) | whole sign-off runs 12 and 14 |
| Utilization at placement | tile 68%, top 62% | tile 70.7%, top 62.0% | `make check-floorplan-tile check-floorplan-top` |
| Channels between tiles | <= 12 um | 11.922 um | floorplan check |
| Outline | about 3:1 | top die 539.082 x 193.050 um (core 2.83:1); tile die 33.966 x 161.190 um | floorplan stage, specification section 8.2 |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 17 of 20; tile 30 of 30 and 15 of 20 | sign-off mutants check, runs 12 and 14 |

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
