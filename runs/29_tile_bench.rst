.. ----------------------------------------------------------------------------
.. 29_tile_bench.rst
.. Tile bench as sign-off bench, copy check after reset
.. ----------------------------------------------------------------------------

=====================================================================
Run 29: the tile's own bench in sign-off, register copies after reset
=====================================================================

1. Cause
========

The tile's sign-off configuration took the top's bench as its bench and the
tile's bench as an extra one, which does not count at a release. The tile's
control mutants stood at 15 of 20 there (run 27). CI left the tile's mutants
out, and ``make check-tile-bench`` only ran the tile's bench again on the
team's simulator.

Specification section 10.3 allowed that a register copy differs from its
original after a scan load, and the equivalence proof then assumed that it
does not. No check showed that a copy agrees with its original once function
mode starts.

2. Fix
======

The tile's bench is the bench of ``designs/wgrad_tile.json``, with a
workload run for the tile's power and a run that resumes segments after
resets of one to six edges. The bench drops the accumulator writes of the
phases taken in the five edges before a reset, as the design does, and reads
the banks after it. Cancelling and signed-zero segments answer the two
survivors that a first draft left in the full draw. The top's bench is no
longer an extra bench of the tile, and ``make check-tile-bench`` and its bad
case are gone. CI runs the tile's mutants in its tile function step.

``make check-copy-reset`` runs each level's final netlist from random start
states, holds both resets for eight edges and compares every copy with its
original after each later edge. A tile netlist in which one copy keeps its
own value fails it (``tests/cases/checks/copy_reset_hold``).

3. Results
==========

The function checks ran with ``signoff run signoff/wgrad_tile.toml --only
design,bench,coverage,mutants -j 3`` on the release 1.2 RTL, once with the
tile's bench alone and once with the top's bench added as an extra bench.

===================================== ================== ================== ==================
Figure                                Run 27             Tile bench         Tile bench and
                                                                            top bench
===================================== ================== ================== ==================
Mutants, all draw                     30 of 30           30 of 30           30 of 30
Mutants, control draw                 16 of 20 (15 by    20 of 20           20 of 20
                                      the top's bench)
Lines, branches                       100%, 100%         100%, 100%         100%, 100%
``bench_macs_per_cycle``              64 (top's bench)   8 (tile's bench)   8
Mutants check                         1,037 s            274 s              391 s
Whole ``--only`` run, wall time       n/a                4 min 38 s         6 min 34 s
===================================== ================== ================== ==================

The top's bench adds no mutant and no coverage, so it was left out. Earlier
drafts of the bench left three survivors of the full draw, all caught after
the change: ``sum_total[10]`` stuck at 0 in column 0's normalization (a sum
that loses 9 to 17 leading bits), ``align_zero_sign`` stuck at 0 in column 4
(-0 plus -0), and ``activation[7]`` stuck at 1 in column 3's infinity test
(an activation of exponent 254).

The tile's power check (``--only power``) now takes its activity from the
tile bench's ``test=workload`` on the final netlist, in place of tile 0's
share of the top's workload. The window is the whole run in both cases.

========================== ============ ============
Figure, TT                 Run 27       Run 28
========================== ============ ============
Power                      18.04 mW     18.23 mW
Internal                   11.91 mW     12.00 mW
Switching                  6.09 mW      6.20 mW
Clock                      2.81 mW      2.82 mW
Run length                 3,981.5 ns   3,877.4 ns
Pins annotated             100%         100%
========================== ============ ============

The top's sign-off takes each tile at its own run's power, so its power
will rise by about 8 x 0.19 mW = 1.5 mW (0.5%) at its next run, with its IR
drop. Neither was run here.

``make check-copy-reset`` on the layout of release 1.2:

.. code-block:: text

   PASS copies: wgrad_tile, seed 1: 65 of 132 pairs apart at the start, all equal from edge 1, ...
   PASS copies: wgrad_top, seed 3: 653 of 1281 pairs apart at the start, all equal from edge 4, ...
   MISS copies: column[0].u_pe.u_add.order_shift[2][4]$_DFF_P__clone1 of ..., 1 against 0 after edge 8

Three seeds passed at each level. The tile's copies agreed from the first
edge and the top's from the first, second and fourth. The bad case failed at
the held copy. The whole CI was not run, and its time with the tile's
mutants is an estimate: the tile function step now takes about 5 minutes on
3 threads and runs beside the layout chain, which sets the CI time.
