.. ----------------------------------------------------------------------------
.. 19_release.rst
.. Release 1.0 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
Run 19: release 1.0
==============================================

1. Run
======

Release 1.0 is commit f93429d. A clean clone of that commit, with an empty
build folder, ran ``make signoff`` (``scripts/signoff.sh``, sign-off runs at
eight threads and layout at four) from 00:33 to 01:37 UTC, 64 minutes in
all. The steps and their verdicts are given in the following table.

========================= ======== ========= =========================================
Step                      Verdict  Time (s)  Figures
========================= ======== ========= =========================================
Layout, both levels       pass     521       router violations 0 at both levels
Sign-off ``wgrad_tile``   pass     518       SIGNOFF PASS, 27 checks
Sign-off ``wgrad_top``    pass     1,247     SIGNOFF PASS, 29 checks
Floorplan checks          pass     12        utilization, keep-outs, pin sides, layers
Own checks                pass     688       6 of 6 (fanout, stages, VT, four-state
                                             reset, scan shift, flat timing)
Equivalence, tile         pass     20        copies, RTL and layout proved
Equivalence, top          pass     20        copies, RTL and layout proved
Workload, routed          pass     3         64 MAC/cycle, 0 idle cycles, 22 cycles
Hand-off views            pass     220       36 views
Hand-off checks           FAIL     623       114 items passed, 20 missed (models)
========================= ======== ========= =========================================

Both sign-off runs wrote the same figures to ``runs/signoff.csv`` as runs 17
and 18, byte for byte, so the flow rebuilt the closure layouts exactly.

2. Figures
==========

The release's own checks gave the following figures.

============================== ============================== ==================
Check                          Result                         Limit
============================== ============================== ==================
Register fanout                31 sinks at both levels        32
Tile stage                     730.5 ps (87.7% of 833)        750 ps
SLVT share                     0 of 24,048 (tile), 0 of        28%
                               29,718 (top)
Four-state reset               10 control outputs known in    known
                               all 64 cycles after release
Scan shift                     36 chains, 96 bits each,       every chain
                               1,415 to 1,416 stages (tile),
                               864 to 1,089 (top)
Flat setup, func, SS           +14.5 ps                       0
Flat hold, FF                  +9.5 ps (func and shift)       0
Skew across the hierarchy      105.9 ps (SS), 78.1 ps (FF)    120 ps
Port registers from mean       19.9 ps (SS), 20.2 ps (FF)     30 ps
Adjacent tiles                 5.5 ps (SS), 4.4 ps (FF)       30 ps
============================== ============================== ==================

The sign-off reports of this run were not kept, so its worst setup and
hold paths cannot be quoted here.

3. Open
=======

The hand-off checks miss on the timing models alone, in 10 of the 12 model
comparisons. The GDS, LEF and SDC checks of both levels pass, and so do the
shift models of both levels at FF.
The misses have two causes, both measured on the closure build.

- The tile's functional models differ from the tile's own run by up to
  15.1 ps (setup) and 12.2 ps (hold) at SS on ``grad_out_data[75]``, and
  its shift model at SS by 5.09 ps on ``act_out_data[96]``. The
  models are written on the flow's own extraction, which takes no
  resistance on the cuts, while sign-off sets the kit's via resistances
  (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7) before it
  extracts. A tile model written on the sign-off extraction came within
  3.65, 4.43, 5.09 and 3.84 ps (in and out, setup and hold, SS). The fix is
  to set the same cut resistances before every extraction of the flow, and
  it changes the tile's views and so the top's layout, which needs a new
  build and sign-off of both levels.
- The top's functional models on the AXI4-Lite inputs differ by 46.2 ps
  (setup) and 44.0 ps (hold) at SS. The top's own run credits the
  reconvergence of ``cfg_clk``'s common clock path, the early to late spread
  of its source latency at the divider's clock gate output (36.9 ps at SS,
  21.6 at FF, 27.1 at TT), which no timing model carries. The remaining
  9 ps came from the model session timing the inputs of a gate as switching
  together; commit ee8df77, after this release, times them one by one, which
  brings the top's shift models within 1.05 ps.

The layout, the sign-off runs and the own checks do not depend on either
cause: the top was built and signed off on the tile's views, and flat timing
on the sign-off extractions passes with the margins above.
