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

=== ============== ============= ========= ========= ========= ========= ======= ======== ===================================
Run Level          Stage         WNS       TNS       Hold      Overflow  DRC     Area     Record
=== ============== ============= ========= ========= ========= ========= ======= ======== ===================================
01  ``wgrad_tile`` synthesis     n/a       n/a       n/a       n/a       n/a     2,924    ``01_first_synthesis.rst``
01  ``wgrad_top``  synthesis     n/a       n/a       n/a       n/a       n/a     44,295   ``01_first_synthesis.rst``
02  ``wgrad_tile`` placement     +91.1     0         +11.0     n/a       n/a     3,488    ``02_first_placement.rst``
03  ``wgrad_top``  placement     -410.3    -8,114.7  +5.8      0 (GR)    n/a     61,729   ``02_first_placement.rst``
=== ============== ============= ========= ========= ========= ========= ======= ======== ===================================
