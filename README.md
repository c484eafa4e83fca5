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

The design is built at full size (C = 8) and taken through routing and GDS at
both levels. It is **not signed off**: no whole sign-off run has given SIGNOFF
PASS yet, and the RTL is not frozen. Every open item stands in
`signoff/pending` with its figure.

| Level | Reached | Last whole sign-off run | Open |
|---|---|---|---|
| `wgrad_tile` | GDS, LEF, Liberty at SS, TT and FF | run 09: 25 checks pass; gatesim and record fail | gatesim (random-start runs fired an RTL check of a top unit, mended since and not yet re-run), record, own stage check at 750.1 ps |
| `wgrad_top` | GDS | run 10: 26 checks pass (drc included); electrical, ir, levels and record fail | electrical (slew on the scan enable net at the reset register's placement copies), IR drop on VSS 4.31% against 2.5% at the east SRAM column, levels, record, own equivalence proof of the final netlist undecided, own flat timing check aborts after its skew figure |

Closed at both levels: function (bench, coverage, mutants), timing in both
modes at SS and FF (slack, clocks, sdc, constrained, exceptions),
equivalence and RTL match, structure, crossings, placement, grid, routing and
LVS, and at the top also gate simulation, power, DRC and the workload goals. CI (`make ci`) passed on a
clean clone of commit 8f19710 in 44 minutes with 19 steps passed, two own
checks open as listed. The plan's cell estimates are about twice the
synthesized counts (tile 18,919 against 38,000, top about 12,000 against
30,000), and the outline follows the synthesized areas at the starting
utilizations.

## Targets and results

Measured figures come from the runs named in the last column. Both levels'
layouts were built from commit 5a13772. Whole sign-off run 09 (tile) ran on
that commit's RTL, run 10 (top) on the RTL and bench of commit 8f19710, whose
RTL changes touch assertions only. The runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, func | 833 ps, slack >= 0 | tile +85.5 ps; top +1.9 ps | whole sign-off runs 09 and 10 |
| Hold at FF | slack >= 0 | tile +9.1 ps; top +11.9 ps (func and shift) | whole sign-off runs 09 and 10 |
| Scan shift, 100 MHz | slack >= 0 | tile setup +5,641.7 ps, hold +9.1 ps | tile whole sign-off |
| Throughput | 64 MAC/cycle, no idle cycle | 64.00 MAC/cycle, 0 idle cycles | bench `test=workload`, 72 segments of 16 tokens |
| Latency, last beat to first block beat | <= 27 cycles | 22 cycles | bench `test=workload` |
| Accumulator read to write-back | <= 4 cycles | 4 cycles (T0+3 to T0+7) | RTL pipeline, specification section 5 |
| Register fanout after cloning | <= 32 sinks | 31 at both levels | `make check-fanout` |
| Tile stage | <= 750 ps | 750.1 ps (open) | `make check-stages`, routed tile |
| SLVT share | <= 28% | 0% at both levels | `make check-vt` |
| Skew across the hierarchy | <= 120 ps | 114.7 ps at SS with the SRAM clock pins, 63.6 ps over the registers alone | `make check-flat-timing` (func, SS); top flow's clock report |
| Adjacent tiles | <= 30 ps | 6.0 ps SS, 6.7 ps FF | top flow's clock report |
| Port registers from their mean | <= 30 ps | tile 8.3 ps; top 28.5 ps | whole sign-off runs 09 and 10 (port_skew) |
| Static IR drop | tile 0.5%, top 2.5% | tile 0.438%; top VDD within, VSS 4.31% (open) | whole sign-off runs 09 and 10 |
| Utilization at placement | tile 68%, top 62% | tile 70.7%, top 62.0% | `make check-floorplan-tile check-floorplan-top` |
| Channels between tiles | <= 12 um | 11.988 um | floorplan check |
| Outline | about 3:1 | top core 534.8 x 188.7 um (2.83:1); tile core 31.8 x 159.0 um | floorplan stage |
| Coverage | 90% lines and branches | 100% of lines and branches at both levels | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 17 of 20; tile 30 of 30 and 15 of 20 | sign-off mutants check, runs of commit 8f19710 |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command's function checks on both levels, the flow at
full size on both levels, the early sign-off of each placed level and the
project's own checks, and ends with a line `ci: N passed, N failed`.

The main make targets are `synth-tile`, `place-tile`, `final-tile`,
`views-tile`, `synth-top`, `place-top`, `final-top`, the project's own checks
(`check-own`, `check-floorplan-tile`, `check-floorplan-top`) and `picture`.
Every stage writes its database and DEF under `build/`, which may be a link to
a cache folder. Runs are pinned to four threads.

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
| `tb/` | Self-checking top-level testbench and its pending list |
| `tests/` | Directed cases and bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages of both levels |
| `scripts/` | Own checks, GDS merge, picture, CI steps |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `tools/` | Tool command lines, synthesis script and tool notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, review and integration notes |
