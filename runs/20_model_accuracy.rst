.. ----------------------------------------------------------------------------
.. 20_model_accuracy.rst
.. Timing models within 5 ps, both levels signed off
.. ----------------------------------------------------------------------------

===============================================================
Run 20: timing models within 5 ps, both levels signed off again
===============================================================

1. Purpose
==========

The hand-off checks of release 1.0 (run 19) missed in 10 of the 12 model
comparisons, and in 7 when rerun at commit ee8df77. This run found the
causes, fixed each in the flow or in the check, rebuilt both levels and
signed them off again. The builds ran on this machine at four threads, the
sign-off runs at eight.

2. Causes and fixes
===================

Each cause was measured on the build that it concerns, and each fix is a
commit of its own.

============================ ============================================ ================
Cause                        Measured                                     Fix
============================ ============================================ ================
The flow extracted without   tile functional models 15.1 ps (setup) and   c31ba2b: the
resistance on the cuts,      12.2 ps (hold) from the tile's own run at    kit's cut
where sign-off sets the      SS, on ``grad_out_data[75]``                 resistances in
kit's values                                                              every extraction
The tile's ``clk`` pin drove shift model at SS 5.09 ps off on             96ac2a7: a
70 um of wire to the tree's  ``act_out_data[96]``; on the flow's          BUFx6f beside
root, and setup repair had   extraction with the cut resistances, 6.78 ps ``clk``; repair
taken ``scan_in[0]``'s port  on ``scan_in[0]``, all other ports within    keeps port
buffer, leaving 80 um of     0.7 ps. A model gives a pin a plain          buffers
wire on that pin             capacitance, so the driver's delay into the
                             wire is timed apart (18.8 against 25.5 ps)
The router's own extractor   functional model at SS on the router's       74203e1: the
gives some tile nets 5 to 9% extraction against the sign-off one:         tile's
more capacitance than the    10.14 ps on ``act_out_data[114]``; the path  ``final.spef``
sign-off extraction          has 9.9 ps less slack on it                  by OpenROAD's
                                                                          extractor
The check moved delays on    top functional models 36.8 ps (setup) and    3602f9a: the
``cfg_clk`` onto ``clk`` by  37.8 ps (hold) from the top's own run at SS, early latency
the late source latency for  the spread of that latency, which the own    for an input's
an input's ``-max``          run credits back as reconvergence            ``-max``, the
                             pessimism                                    late for its
                                                                          ``-min``
The tile's functional models the tile's timer setting differed from the   7432ec9
were written without the     hand-off model sessions'
model sessions' timer
setting
============================ ============================================ ================

On the release 1.0 views, the corrected conversion alone brought the top's
functional SS model within 0.93 ps. After the first two fixes, every tile
model (func and shift, SS, FF and TT) gave each port's slack within 0.7 ps
of the tile's own run on the flow's extraction. The third cause showed only
once the tile had been signed off and the check read the sign-off
extraction. The tile's ``final.spef`` from ``flow/tile/8_extract.tcl`` now
equals the sign-off run's ``SS.spef`` byte for byte, but for its date.

3. Top clock tree
=================

The top, rebuilt on the tile's new views, passed its whole sign-off (setup
+18.8 ps, hold +10.6 ps), but flat timing on the sign-off extractions missed
twice: the skew across the hierarchy was 132.4 ps at SS (limit 120), and the
registers on port paths lay up to 37.5 ps (SS) and 30.2 ps (FF) from their
mean (limit 30). The tree's estimate had put the top's registers within
36.5 ps of each other, and the routed tree spread them over 53.1 ps. The
late registers sat behind BUFx4 stages, one of which drove 24 fF with an
83 ps slew in 64 ps: a weak buffer on a long net turns the routes' extra
length into latency that the estimate does not see.

A build in a separate work tree, on the same inputs but without BUFx4 in the
top's tree, routed the top's registers within 33.6 ps of each other
(53.1 before), with a setup slack of +47.1 ps after the ECO (+13.4 before).
Commit df715a4 takes BUFx4 out of the top's tree. The build of record, on
the tile's final views, spread the registers over 30.6 ps at the tree and
42.3 ps routed.

4. Builds and sign-off
======================

The tile's layout is that of commit 96ac2a7. The later commits change only
the tile's parasitics file and its timing models, not its layout, so its
whole sign-off run stands for the final tile. The top was built at commit
df715a4 and synthesized again, since its synthesis reads the tile's slow
model: 12,467 cells (12,505 in run 19).

======================== ========================== ==========================
Figure                   ``wgrad_tile``             ``wgrad_top``
======================== ========================== ==========================
Flow, after the ECO      setup +104.6 ps (SS),      setup +21.4 ps (SS),
                         hold +10.5 ps (FF)         hold +11.0 ps (FF)
Router violations        0                          0
Sign-off                 SIGNOFF PASS, 27 checks    SIGNOFF PASS, 29 checks
Setup, func, SS          +111.3 ps                  +34.9 ps
Hold, FF                 +9.9 ps                    +12.6 ps
Port skew                n/a                        16.6 ps of 41.7 ps (SS)
Static IR drop           VDD 0.443%, VSS 0.423%     VDD 0.860%, VSS 2.324%
                         (limit 0.5%)               (limit 2.5%)
Power at the workload,   17.55 mW                   277.5 mW
TT (estimate)
Cell area                3,892.5 um2                3,557.9 um2
Sign-off run time        9.3 minutes                24 minutes
======================== ========================== ==========================

The top's worst setup path runs from ``u_west_ports.op_data_q[15]`` to the
write data of a token buffer SRAM. The tile pins took seven BUFx6f and one
BUFx16f as delay buffers, since the tile's clock input buffer adds 25 ps to
the tile's own latency. Equivalence of both levels, the floorplan checks
and the workload on the routed netlists (64 MAC/cycle, 0 idle cycles,
22 cycles) passed on these builds.

5. Own checks and hand-off views
================================

``make check-own`` passed all six checks on the sign-off extractions:

============================== ============================== ==================
Check                          Result                         Limit
============================== ============================== ==================
Register fanout                31 sinks at both levels        32
Tile stage                     721.7 ps (86.6% of 833)        750 ps
SLVT share                     0 of 24,272 (tile), 0 of        28%
                               28,717 (top)
Four-state reset               10 control outputs known in    known
                               all 64 cycles after release
Scan shift                     36 chains                      every chain
Flat setup, func, SS           +34.9 ps                       0
Flat hold, FF                  +9.9 ps (inside a tile)        0
Skew across the hierarchy      100.8 ps (SS), 67.4 ps (FF)    120 ps
Port registers from mean       11.7 ps (SS), 12.8 ps (FF)     30 ps
Adjacent tiles                 2.2 ps (SS), 4.7 ps (FF)       30 ps
============================== ============================== ==================

``make handoff`` then wrote the 36 views in 112 s, and ``make
handoff-check`` passed every item in 414 s more: the GDS, LEF and SDC checks
of both levels, and all 12 model comparisons. Each model gives every port's
setup and hold slack within the following differences of its level's own
run on the sign-off extraction (limit 5 ps).

========== ================================== ==============================
Model      ``wgrad_tile``                     ``wgrad_top``
========== ================================== ==============================
func, SS   0.61 ps, ``drain_out_data[100]``   1.22 ps, ``w_desc_data[20]``
func, FF   0.41 ps, ``act_out_data[117]``     0.87 ps, ``w_desc_ready``
func, TT   0.45 ps, ``act_out_data[72]``      1.07 ps, ``w_desc_data[60]``
shift, SS  0.62 ps, ``drain_out_data[143]``   1.22 ps, ``w_desc_data[20]``
shift, FF  0.41 ps, ``act_out_data[117]``     0.87 ps, ``w_desc_ready``
shift, TT  0.45 ps, ``act_out_data[72]``      1.07 ps, ``w_desc_data[60]``
========== ================================== ==============================

``make handoff-cases`` failed each of its six bad cases with the line it was
written for. The row ``handoff-check`` leaves ``signoff/pending``, which is
now empty.
