.. ----------------------------------------------------------------------------
.. README.rst
.. Table of runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures, at SS with 5% derates and the
specification's uncertainty. Slack is in ps. Area is the design area that the flow reports (cells and
macros, um2).

=== ============== ================ ========= ========= ========= ========== ======= ======== ===============================
Run Level          Stage            WNS       TNS       Hold      Overflow   DRC     Area     Record
=== ============== ================ ========= ========= ========= ========== ======= ======== ===============================
01  ``wgrad_tile`` synthesis        n/a       n/a       n/a       n/a        n/a     2,924    ``01_first_synthesis.rst``
01  ``wgrad_top``  synthesis        n/a       n/a       n/a       n/a        n/a     44,295   ``01_first_synthesis.rst``
02  ``wgrad_tile`` placement        +91.1     0         +11.0     n/a        n/a     3,488    ``02_first_placement.rst``
02  ``wgrad_top``  placement        -410.3    -8,114.7  +5.8      0 (GR)     n/a     61,729   ``02_first_placement.rst``
03  ``wgrad_tile`` route            +83.7     0         +9.0 FF   0          0       n/a      ``03_tile_route.rst``
03  ``wgrad_top``  placement        +59.0     0         n/a       n/a        n/a     n/a      ``03_top_placement.rst``
04  ``wgrad_tile`` whole sign-off   +77.3     0         +9.1 FF   0          0       n/a      ``04_tile_signoff.rst``
04  ``wgrad_top``  clock tree       +37.3     0         +15.0 FF  n/a        n/a     n/a      ``04_top_clock_tree.rst``
05  ``wgrad_top``  route            +42.9     0         +10.7 FF  0          0       62,583   ``05_top_routing.rst``
06  ``wgrad_tile`` cloning, route   +79.7     0         +10.5 FF  0          0       n/a      ``06_register_cloning.rst``
06  ``wgrad_top``  cloning, route   +25.5     0         +10.6 FF  0          0       n/a      ``06_register_cloning.rst``
07  ``wgrad_top``  whole sign-off   +24.0     0         +9.7      0          0       n/a      ``07_top_signoff.rst``
08  both           equivalence      n/a       n/a       n/a       n/a        n/a     n/a      ``08_equivalence.rst``
09  ``wgrad_tile`` whole sign-off   +85.5     0         +9.1 FF   0          0       3,854    ``09_tile_signoff.rst``
10  ``wgrad_top``  whole sign-off   +1.9      0         +11.9 FF  0          0       n/a      ``10_top_signoff.rst``
11  ``wgrad_tile`` whole sign-off   +110.2    0         +10.2 FF  0          0       3,864    ``11_tile_signoff.rst``
12  ``wgrad_tile`` whole sign-off   +110.2    0         +10.2 FF  0          0       3,864    ``11_tile_signoff.rst``
13  ``wgrad_top``  whole sign-off   +25.7     0         +8.6 FF   0          0       3,547    ``13_top_signoff.rst``
14  ``wgrad_top``  whole sign-off   +25.7     0         +8.6 FF   0          0       3,547    ``13_top_signoff.rst``
15  both           equivalence      n/a       n/a       n/a       n/a        n/a     n/a      ``15_register_copies.rst``
16  ``wgrad_top``  route, flat      +7.1      0         +6.2 FF   0          0       n/a      ``16_flat_clock_reference.rst``
17  ``wgrad_tile`` whole sign-off   +108.1    0         +9.2 FF   0          0       3,877    ``17_closure_signoff.rst``
18  ``wgrad_top``  whole sign-off   +11.6     0         +11.9 FF  0          0       3,636    ``17_closure_signoff.rst``
19  ``wgrad_tile`` release 1.0      +108.1    0         +9.2 FF   0          0       3,877    ``19_release.rst``
19  ``wgrad_top``  release 1.0      +11.6     0         +11.9 FF  0          0       3,636    ``19_release.rst``
20  ``wgrad_tile`` whole sign-off   +111.3    0         +9.9 FF   0          0       3,892    ``20_model_accuracy.rst``
20  ``wgrad_top``  whole sign-off   +34.9     0         +12.6 FF  0          0       3,558    ``20_model_accuracy.rst``
21  ``wgrad_tile`` release 1.1      +111.3    0         +9.9 FF   0          0       3,892    ``21_release.rst``
21  ``wgrad_top``  release 1.1      +34.9     0         +12.6 FF  0          0       3,558    ``21_release.rst``
22  ``wgrad_tile`` slack sign-off   +111.5    n/a       +9.0 FF   n/a        n/a     n/a      ``22_port_budgets.rst``
22  ``wgrad_top``  CI routed checks +43.2     n/a       +14.4 FF  n/a        n/a     n/a      ``22_port_budgets.rst``
23  ``wgrad_tile`` routed checks    +110.0    0         +8.5 FF   0          0       3,884    ``23_flow_extraction.rst``
23  ``wgrad_top``  routed checks    +51.4     0         +14.7 FF  0          0       3,587    ``23_flow_extraction.rst``
24  ``wgrad_tile`` whole sign-off   +109.4    0         +14.7 FF  0          0       4,094    ``24_release_candidate.rst``
24  ``wgrad_top``  whole sign-off   +39.3     0         +9.4 FF   0          0       3,376    ``24_release_candidate.rst``
25  ``wgrad_top``  grid, IR drop    -13.8     n/a       +12.0 FF  n/a        n/a     n/a      ``25_vss_drop.rst``
26  ``wgrad_top``  route, flat      +42.2     0         +5.4 FF   10         0       n/a      ``26_sram_clock_lead.rst``
27  ``wgrad_tile`` release 1.2      +109.4    0         +14.7 FF  0          0       4,093    ``27_release.rst``
27  ``wgrad_top``  release 1.2      +42.2     0         +9.0 FF   10         0       3,378    ``27_release.rst``
28  ``wgrad_top``  timing sign-off  +32.9     0         +11.5 FF  4          0       n/a      ``28_sram_derate.rst``
29  ``wgrad_tile`` bench, mutants   n/a       n/a       n/a       n/a        n/a     n/a      ``29_tile_bench.rst``
30  ``wgrad_tile`` release 1.3      +109.4    0         +14.7 FF  0          0       4,093    ``30_release.rst``
30  ``wgrad_top``  release 1.3      +32.9     0         +11.5 FF  4          0       3,589    ``30_release.rst``
30  ECO top        release 1.3      +32.3     0         +7.7 FF   n/a        0       n/a      ``30_release.rst``
31  ``wgrad_tile`` release 1.3      +109.4    0         +14.7 FF  0          0       4,093    ``31_release.rst``
31  ``wgrad_top``  release 1.3      +32.9     0         +11.5 FF  4          0       3,589    ``31_release.rst``
31  ECO top        release 1.3      +33.5     0         +9.8 FF   n/a        0       3,634    ``31_release.rst``
32  ``wgrad_tile`` release 1.4      +109.4    0         +14.7 FF  0          0       4,093    ``32_release.rst``
32  ``wgrad_top``  release 1.4      +28.1     0         +11.6 FF  6          0       3,623    ``32_release.rst``
=== ============== ================ ========= ========= ========= ========== ======= ======== ===============================

Overflow counts tracks over the router's capacity after global routing. DRC
counts the router's violations after detailed routing. Hold is at SS unless
marked FF. From run 11 on, area is the cell area that sign-off reports,
without macros.

The overflow of runs 26 and 27 comes from the route stage logs of run 27,
which rebuilt run 26's layout exactly. Both global routes of the tile ended
with no overflow. The top's first global route ended with none, and its
incremental route after the timing repair left 10 tracks over the adjusted
capacity on 10 gcell edges, each with free tracks, before detailed routing,
which ended with no violation.

Run 23 gives the sign-off checks of placement, routing, DRC, LVS, slack,
electrical rules and clocks at both levels, without a whole sign-off.

Run 25 gives the flow's own timing report and sign-off's IR drop alone, and
its grid change was not kept.

Run 28 gives the top's sign-off timing groups alone, on a rebuild of the top
with the SRAM derates taken from the kit's corner ratios.

Run 22 gives slack alone: the tile's from a sign-off run limited to the
slack, SDC and constrained checks, the top's from the routed checks of a CI
run.

Releases
========

A release is a commit from which ``make signoff``, on a clean checkout with
an empty build folder, passed every step. The releases are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Release
     - Commit
     - Run
     - Change from the previous release
   * - 1.0
     - f93429d
     - 19
     - First release. Both levels signed off and every own check passed, and
       the hand-off timing models missed their check by up to 46.2 ps.
   * - 1.1
     - 00dd632
     - 21
     - Timing models within 1.22 ps of each level's own run (run 20): cut
       resistances in every extraction of the flow, a clock input buffer in
       the tile and kept port buffers, the tile's parasitics from OpenROAD's
       extractor, and the configuration clock's port delays moved by the
       latency of the register inside. The top's clock tree takes no BUFx4.
   * - 1.2
     - 0d05302
     - 27
     - SRAM setup and hold checks with the 10% margin, and tile port budgets
       that fit one period (run 22). Flow stages on the sign-off extraction,
       ``scan_en`` timed in shift and repaired, capture mode, decaps (run
       23). A clock spine with equal tile taps, a tile testbench, the copy
       proof over scan enables (run 24). SRAM clock pins delayed to a 50 ps
       lead, which brings the flat skew at SS from 123.4 to 95.0 ps (run 26).

History
=======

Release 1.0 was signed off at both levels, but its timing models missed the
5 ps agreement with each level's own run: the tile's functional models by up
to 15.1 ps, and the top's on the AXI4-Lite inputs by up to 46.2 ps (run 19).
Run 20 found four causes and fixed each in the flow or in the check. The
flow's extraction now counts the kit's via resistances. The tile's clock
enters by a buffer beside its pin, and every tile port keeps its port buffer,
so that a model's plain pin capacitance is the load that the driver sees. The
tile's parasitics for its views come from OpenROAD's extractor, which the
sign-off run uses, because the router's own extractor gave some nets 5 to 9%
more capacitance. The check now moves the delays of the configuration
clock's ports onto ``clk`` by the latency that the register inside sees. The
rebuilt top then missed flat skew (132.4 ps at SS against 120 ps), with
BUFx4 stages in its tree, which the tree no longer uses.

Release 1.1 rebuilt run 20's layouts byte for byte and passed every step,
with nothing left open (run 21). Since the RTL freeze at commit 5ecd546 the
assertion arming of seven modules has moved into one include file, and both
levels synthesize to the same netlists as before. The top's synthesis reads
the tile's slow timing model, so the top's cell count follows the tile's
views: 12,367 cells in run 13, 12,505 in runs 18 and 19, and 12,467 in runs
20 and 21.

After release 1.1 the SRAMs' setup and hold checks take the same 10% margin
as their delays, and the tile's port budgets were set so that two abutted
tiles' inside shares, the channel and the adjacent-tile skew fit in one
period (run 22). The rebuild gave the top +43.2 ps of setup at SS and
+14.4 ps of hold at FF, and the tile +111.5 and +9.0 ps.

Run 23 moved the flow onto the sign-off extraction, repaired ``scan_en`` at
its cause and in shift, and placed decaps. Run 24 is the clean-checkout
``make signoff`` of commit 7b0314c: both levels gave SIGNOFF PASS, and two
own checks missed, flat skew across the hierarchy at SS (123.4 ps against
120 ps) and the hand-off check, whose fault commit a105db7 mends. Run 25
tried wider M8 straps for the top's VSS drop and kept nothing. Run 26
delayed the SRAM clock pins to a bounded lead, and flat skew at SS fell to
95.0 ps. Run 27 is release 1.2, commit 0d05302, which passed all ten steps
of ``make signoff`` from a clean checkout. Run 28 took the SRAM derates from the kit's
corner ratios (1.53 late, 0.70 early) and rebuilt the top from placement,
whose sign-off timing passed with +32.9 ps of setup and +11.5 ps of hold.

Reasons kept in the flow
========================

The flow's comments give the reason for a setting, and the runs that found
it are recorded here. Both SRAM channels are 20.5 um wide because at 15.1 um
the second channel overflowed at the join of the banks (run 05). The top's
clock tree starts at BUFx6f, because BUFx4 stages on its long nets spread
the routed registers over 53.1 ps against 36.5 ps at the tree, and put the
port registers 37.5 ps from their mean in flat timing (run 20). The tile's
clock enters by a buffer beside its pin, and repair keeps every port buffer,
because with 70 um of wire on ``clk`` and 80 um left on ``scan_in[0]`` the
shift model at SS lay 5.09 ps from the tile's own run on
``act_out_data[96]`` and 6.78 ps on ``scan_in[0]`` (run 20).
