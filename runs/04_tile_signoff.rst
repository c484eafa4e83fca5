.. ----------------------------------------------------------------------------
.. 04_tile_signoff.rst
.. First whole sign-off of the tile
.. ----------------------------------------------------------------------------

===================================
Run 04: first whole tile sign-off
===================================

The routed tile of run 03 went through every check of the sign-off command
(``signoff run signoff/wgrad_tile.toml -j 4``). Layout, timing, logic and the
decks passed. The checks that run the top-level testbench, and the static IR
drop, did not.

The first whole run, on the layout of run 03 with the 12 ps hold margin,
failed the structure check::

    FAIL  structure    5 of 6 items passed, 43 s
            fail drivers: 4 nets with drivers that can fight not listed under
            [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The port buffer that placement puts on each tied scan output was left behind
by the scan stitch, on a net of the port's name. The stitch now removes that
dead cone, and the check passes.

A second run, on the tree built without the router's own skew and slew
options, failed the slew limit at SS on the scan enable tree::

    FAIL  electrical   11 of 13 items passed, 674 s
            fail slew/func/SS: 36 pins over; worst rebuffer1289/A 0.3401 ns (at most 0.32)

scan_en is held by case analysis in both modes, so the repairs of the flow
left its net alone and the flow's own checks did not see it, while sign-off
holds every net to Liberty's limit. The repairs after the tree and after
global routing now run with the case analysis on scan_en lifted, and the ECO
stage counts limits the same way. The worst pin of that tree then read
262.2 ps at SS.

The figures of the last run are given in the following table, beside those
of the first whole run.

=========================================== ============== ==============
Figure                                      First run      Last run
=========================================== ============== ==============
Setup slack, func, SS / TT / FF (ps)        +83.7 / +299.7 +77.3 / +295.3
                                            / +373.0       / +378.1
Hold slack, func, SS / TT / FF (ps)         +22.2 / +14.4  +26.0 / +16.6
                                            / +9.0         / +9.1
Setup slack, shift, SS (ps)                 +5,626.5       +5,630.3
Clock skew (ps)                             28.1           19.4
Mean clock arrival, SS / TT / FF (ps)       173.0 / 129.0  169.7 / 127.3
                                            / 104.4        / 103.6
Port register spread at SS (ps)             10.3           8.5
Clock slew at TT (ps)                       24.9           27.5
Cells placed, without fill and taps         23,245         23,523
Utilization                                 75.8%          76.4%
Router violations, DRC markers judged       0, 0           0, 0
Power at TT, workload (mW)                  17.3           17.5
Static IR drop, VDD / VSS                   0.37% / 0.41%  0.52% / 0.41%
=========================================== ============== ==============

The worst register-to-register path at SS runs in the adder of PE column 7,
from ``align_subtract`` to ``sum_leading_zeros``, with 676 ps of data path
and 27 ps of setup time, 703 ps of the 750 ps that a tile stage may take.
Its capture clock arrives 42 ps before its launch clock, which leaves +77.3
ps of slack. No register drives more than 29 loads, and every cell is LVT.

The IR drop on VDD missed its 0.5% limit by 0.02 points, at the east edge
beside the column of output port buffers, 4.3 um beyond the last upright M5
strap. The first layout drew less current there (0.37%). The tile's grid
needs a strap pair at each edge, and the row stands in the pending list.

The bench, coverage, mutant and gate-level checks all run the top-level
testbench. The bench fails the runs ``test=short_reset`` and
``test=count_edge``, which the testbench's pending list holds, and coverage
and mutants cannot be measured while ``test=short_reset`` fails. Every
gate-level run from three of the four start states stops in its first cycle
on an assertion of ``token_buffer``, a top unit, before the reset reaches
it. None of these is a fault of the tile's layout. Each stands in the
pending list with its figure.
