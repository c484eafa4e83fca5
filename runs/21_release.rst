.. ----------------------------------------------------------------------------
.. 21_release.rst
.. Release 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

=====================
Run 21: release 1.1
=====================

1. Run
======

Release 1.1 is commit 00dd632. A clean clone of that commit, with an empty
build folder, ran ``make signoff`` (``scripts/signoff.sh``, sign-off runs at
eight threads and layout at four) from 03:55 to 04:46 UTC, 51 minutes in
all. The steps and their verdicts are given in the following table.

========================= ======== ========= =========================================
Step                      Verdict  Time (s)  Figures
========================= ======== ========= =========================================
Layout, both levels       pass     182       router violations 0 at both levels
Sign-off ``wgrad_tile``   pass     438       SIGNOFF PASS, 27 checks
Sign-off ``wgrad_top``    pass     1,267     SIGNOFF PASS, 29 checks
Floorplan checks          pass     12        utilization, keep-outs, pin sides, layers
Own checks                pass     687       6 of 6 (fanout, stages, VT, four-state
                                             reset, scan shift, flat timing)
Equivalence, tile         pass     21        copies, RTL and layout proved
Equivalence, top          pass     21        copies, RTL and layout proved
Workload, routed          pass     3         64 MAC/cycle, 0 idle cycles, 22 cycles
Hand-off views            pass     93        36 views
Hand-off checks           pass     338       every item passed
========================= ======== ========= =========================================

Both sign-off runs wrote the same figures to ``runs/signoff.csv`` as run 20,
byte for byte, so the flow rebuilt run 20's layouts exactly. The verdict
lines of the two runs read:

.. code-block:: text

   SIGNOFF PASS wgrad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wgrad_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2. Figures
==========

The release's sign-off runs and own checks gave the following figures.

============================== ============================== ==================
Check                          Result                         Limit
============================== ============================== ==================
Setup, func, SS                tile +111.3 ps, top +34.9 ps   0
Hold, FF                       tile +9.9 ps, top +12.6 ps     0
Static IR drop                 tile 0.443% (VDD), 0.423%      0.5% (tile),
                               (VSS); top 0.860% (VDD),       2.5% (top)
                               2.324% (VSS)
Register fanout                31 sinks at both levels        32
Tile stage                     721.7 ps (86.6% of 833)        750 ps
SLVT share                     0 of 24,272 (tile), 0 of        28%
                               28,717 (top)
Four-state reset               10 control outputs known in    known
                               all 64 cycles after release
Scan shift                     36 chains, 96 bits each        every chain
Flat setup, func, SS           +34.9 ps                       0
Flat hold, FF                  +9.9 ps (func and shift)       0
Skew across the hierarchy      100.8 ps (SS), 67.4 ps (FF)    120 ps
Port registers from mean       11.7 ps (SS), 12.8 ps (FF)     30 ps
Adjacent tiles                 2.2 ps (SS), 4.7 ps (FF)       30 ps
Hand-off models                tile within 0.62 ps, top       5 ps
                               within 1.22 ps of the own run
Port register arrivals         top within 0.00 ps, tiles      5 ps
                               within 1.34 ps of the flat
                               design
============================== ============================== ==================

The hand-off checks passed the GDS check and the LEF check of both levels
(the tile 33.966 x 161.190 um with 1,016 signal pins, the top 539.082 x
193.050 um with 607), every SDC check of both levels in both modes at SS, FF
and TT, all 12 model comparisons and the port register arrivals of the flat
design at the three corners. The models' worst differences equal those of
run 20.

The sign-off reports of this run were not kept, so its worst setup and
hold paths cannot be quoted here.

3. Open
=======

Nothing is open, and ``signoff/pending`` is empty. The smallest margins of
the release are the tile's VDD drop (0.443% of 0.5%), the top's VSS drop at
the block SRAMs (2.324% of 2.5%) and hold at FF inside a tile in flat timing
(+9.9 ps, where a tile alone reads +9.9 ps at FF too).
