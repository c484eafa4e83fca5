.. ----------------------------------------------------------------------------
.. 03_tile_route.rst
.. First clock tree, route and ECO of the tile
.. ----------------------------------------------------------------------------

==============================================
Run 03: first clock tree and route of the tile
==============================================

The tile was taken from its placement through the clock tree, global and
detailed routing, the ECO stage and the final database (``make final-tile
gds-tile views-tile``), and timed by the sign-off command on its own
extraction (``signoff run signoff/wgrad_tile.toml --only
slack,electrical,clocks``).

The tree has 307 LVT buffers in five levels over 5,618 sinks, with the 65
clock gates balanced against the free registers. Global routing ended with
no overflow on M2 to M6, and the router left no violation. Every slack, slew
and clock check passed, as in the following lines of the report::

    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        30 of 30 items passed, 232 s
    PASS  clocks       10 of 10 items passed, 719 s
    figures: period_ns=0.833 setup_slack_ns=0.084296 hold_slack_ns=0.004357

The worst hold slack was +4.4 ps at FF, on the drain inputs, and +6.2 ps on
scan paths inside the tile. Timing across the hierarchy reads hold inside a
block 4 to 6 ps worse than the block alone, so the hold margin of the repairs
after the tree and after global routing was raised from 5 to 12 ps. That
gave +9.0 ps at FF for 915 more cells, as the following table shows.

================================== ============ ============
Figure                             Margin 5 ps  Margin 12 ps
================================== ============ ============
Setup slack, func, SS (ps)         +84.3        +83.7
Hold slack, func, FF (ps)          +4.4         +9.0
Hold buffers (tree, global route)  1,342, 233   2,311, 179
Cells without fill and taps        22,330       23,245
Utilization                        74.3%        75.8%
Clock skew, latency at SS (ps)     29.7, 172.0  28.1, 173.0
================================== ============ ============

The first ECO stage took its figures from an extraction that never reached
the timer, so it timed the routed tile without wires. It saw 57 hold misses
(worst -17.3 ps) that the extracted tile does not have, and made a repair
round and a new detailed route for nothing. With the extraction handed to
the timer, the same database showed no miss (setup +80.5 ps, hold +4.4 ps),
against +84.3 ps and +4.4 ps at sign-off. The stage now writes the
extraction as SPEF and reads it back before it counts, and it passes a clean
routed database through unchanged.

The repair branch of the ECO stage was tried once on a copy of the routed
tile, with the hold uncertainty raised to 20 ps so that 21 ends failed
(worst -2.6 ps). One round repaired them (+5.7 ps), and the incremental
route closed with no violation.

The clock tree was first built with a skew bound of 20 ps and a slew aim of
45 ps, which are options of the router alone. The stage now uses only the
tree's buffer list, root buffer and rule setting. The tree then reports
19.5 ps of skew in place of 26.1 ps, and the flow's own timing gives +72.1
ps of setup in place of +79.6 ps, with 340 more hold buffers. Run 04 signs
off that layout.
