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
=== ============== ================ ========= ========= ========= ========== ======= ======== ===============================

Overflow counts tracks over the router's capacity after global routing. DRC
counts the router's violations after detailed routing. Hold is at SS unless
marked FF. From run 11 on, area is the cell area that sign-off reports,
without macros.
