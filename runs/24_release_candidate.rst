.. ----------------------------------------------------------------------------
.. 24_release_candidate.rst
.. Clean-checkout sign-off of the release 1.2 layout
.. ----------------------------------------------------------------------------

=========================================================
Run 24: clean-checkout sign-off of the release 1.2 layout
=========================================================

1. Run
======

``make signoff`` ran on a clean clone of commit 7b0314c with an empty build
folder, beside a CI run on another clone, and took 103 minutes. It rebuilt
both levels to GDS in 542 s, signed off the tile in 1,095 s and the top in
2,958 s, and ran the floorplan checks, the own checks, equivalence at both
levels, the workload on the routed netlists and the hand-off views and their
checks. It ended with ``signoff: 8 passed, 2 failed``: the own checks (flat
timing) and the hand-off checks, as section 3 gives.

2. Sign-off
===========

Both levels gave SIGNOFF PASS: the tile with 27 checks passed (seven not
applicable), the top with 29 (five not applicable). The tile's mutant draw
caught 30 of 30 and 16 of 20 in control logic, the second with the tile's
testbench; by the design's own bench alone, which binds at a release, the
control draw stands at 15 of 20 (75%, at least 70%). The top's draw caught
29 of 30 and 17 of 20. Coverage was 100% of lines and branches at both
levels. The figures are given in the following table, the slack as the
worst over all modes, in ps.

================================  ===============  ===============  ===============
Figure                            Release 1.1      Tile, run 24     Top, run 24
================================  ===============  ===============  ===============
Setup slack at SS                 tile +111.3,     +109.4           +39.3
                                  top +34.9
Hold slack at FF                  tile +9.9,       +14.7            +9.4 (shift)
                                  top +12.6
Port registers from their mean    top 16.6 ps      n/a              20.8 ps (SS)
Static IR drop, VDD               tile 0.443%,     0.439%           1.131%
                                  top 0.860%
Static IR drop, VSS               tile 0.423%,     0.437%           2.321%
                                  top 2.324%
Power at the workload, TT         tile 17.55 mW,   18.04 mW         280.5 mW
                                  top 277.5 mW
Cell area                         tile 3,892 um2,  4,094 um2        3,376 um2
                                  top 3,558 um2
Synthesized cells                 top 12,467       18,774           12,334
================================  ===============  ===============  ===============

The top's power counts each tile at its own run's power, and the paths,
power and drop that touch the SRAMs rest on their typical-only views, so
those figures are estimates.

The tile's hold margin rose from +9.0 to +14.7 ps with the flow's hold
repair margin of 18 ps, and its cell area by 5% with the hold buffers and the
port buffer of ``scan_en``.

The sign-off reports of this run were not kept, so its worst setup and
hold paths cannot be quoted here.

3. Own checks
=============

Flat timing in this run, on the sign-off runs' netlists and parasitics,
passed every group in func, shift and capture at SS
and FF but one: the skew across the hierarchy at SS was 123.4 ps against
120 ps, from a token buffer SRAM's clock pin at 260.4 ps to a tile register
at 383.7 ps (specification section 9.5). The registers on port paths lay
within 18.4 ps of their mean, adjacent tiles within 2.2 ps, setup was
+39.3 ps at SS and hold +4.7 ps at FF. The SRAM clock pins hang two buffer
levels above the register leaves so that they lead on purpose, and one
level made the tree stage stop on the port register budget (32.0 ps against
30 ps) in a trial build, so the miss stands open.

The hand-off check missed in the CI run of this commit. The top's own run
holds the tiles' timing models, and at SS and TT their internal clock
latency was written into the top's port table as its own arrival, so the
flat arrival check missed by 303.5 ps. Commit a105db7 reads that latency
only in runs on a level's own model. On the same layout the whole hand-off
check then passed: every model within 1.16 ps of its level's run, and the
port registers of both levels within 1.32 ps of the flat design.

4. Not run
==========

The bump currents of the top were not computed from the drop analysis, and
no power was computed at a corner other than TT.
