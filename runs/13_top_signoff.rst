.. ----------------------------------------------------------------------------
.. 13_top_signoff.rst
.. Top sign-off, new grid and the scan enable repair
.. ----------------------------------------------------------------------------

==================================
Runs 13 and 14: top sign-off
==================================

Run 10 left three misses at the top: the slew of the scan enable net at the
core reset register's placement copies, the VSS drop at the block SRAMs on
the east edge, and the levels check, which waited for a passing tile. The
top was rebuilt on the tile of runs 11 and 12 with three changes.

- The repair after the tree and the ECO stage lift the constant on
  ``scan_en`` around ``repair_design``, as the tile's flow does.
- M8 and M9 carry 1.5 um straps of each rail every 5 um, with VSS centred
  under its pads, and the block SRAMs take M5 to M7 straps at twice the
  core's density.
- The west ports' credit compares are formed from the count register alone.
  On the new tile's views the flow had placed the 12-bit credit count as a
  ripple of nine full adders split across the west channel's join band, and
  the ECO stage ended at -163.3 ps of setup at SS on
  ``u_west_ports.beats_held_q[0]`` to ``u_west_ports.busy_q``. The new module
  is proved equal to the old one register by register.

The grid change was judged before the flow ran: the grid of run 10's routed
database was rebuilt with each candidate and solved with sign-off's own
script and feed points (single thread, no current-density output), as shown
in the following table.

================================================= ==============
Grid                                              VSS drop (mV)
================================================= ==============
Run 10 (M8 and M9 1.6 um every 10 um)             30.15
M8 and M9 1.5 um every 5 um                       19.30
and M6 every 2.7 um over the block SRAMs          17.55
and M5 every 1.35 um over them                    16.70
and M7 every 2.7 um over them                     16.23
================================================= ==============

The flow's results were setup +19.4 ps at SS and hold +12.8 ps at FF after
the ECO stage, which repaired 70 slew misses on the scan enable net, with no
router violation. Run 13 (``signoff run signoff/wgrad_top.toml --record -j 4``,
89 minutes beside a CI run) passed 28 checks and failed ir::

    ERROR drop/VDD: power.sources: ['M9', 20.0, 19.0] lies on no wire of VDD
    PASS  drop/VSS: 2.349 % (at most 2.5), 16.4 mV at u_block_buffer.gen_sram[0].u_sram.u_regfile

The configuration still held the feed points of the old grid. It now holds
the list that the grid stage writes, and make ci compares the two. Run 14
(``signoff run signoff/wgrad_top.toml -j 4``) was made on the same layout
with the new list.

Run 14 passed every check, in 84 minutes beside a CI run::

    PASS  ir           2 of 2 items passed
            drop/VDD: 0.86029 % (at most 2.5), 6.02 mV at u_block_buffer.gen_sram[3].u_sram.u_regfile (532.732, 167.376)
            drop/VSS: 2.3237 % (at most 2.5), 16.3 mV at u_block_buffer.gen_sram[0].u_sram.u_regfile (532.732, 25.488)
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS wgrad_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its timing figures equal run 13's, on the same layout.

The figures of run 13 are given in the following table, in ps unless marked.

=============================== ============ ============
Figure                          Run 10       Run 13
=============================== ============ ============
Setup, func, SS                 +1.9         +25.7
Hold, func, FF                  +11.9        +9.2
Hold, shift, FF                 +11.9        +8.6
Setup, shift, SS                +356.0       +388.5
Port registers from their mean  28.5         24.4
Clock slew at TT                33.9         28.9
Slew misses                     21           0
VSS drop                        4.31%        2.35% (old points)
Power at TT (mW)                276.8        277.2
=============================== ============ ============

Flat timing across the hierarchy (``make check-flat-timing``, on the
netlists and extractions of runs 12 and 13) gives the results in the
following table, in ps.

====== ====== ======= ====== ====== ============= ==============
Mode   Corner Setup   Hold   Skew   Port spread   Adjacent tiles
====== ====== ======= ====== ====== ============= ==============
func   SS     +25.7   +5.8   96.6   29.3          6.7
func   FF     +222.5  -6.5   64.5   16.3          8.6
shift  SS     +414.8  +7.5   96.6   25.3          6.7
shift  FF     +572.5  -5.4   64.5   15.4          8.6
====== ====== ======= ====== ====== ============= ==============

Both hold misses lie on ``w_desc_data[50]`` to
``u_west_ports.desc_data_q[50]``, which the top's own run reads at +9.2 ps.
Flat, the top's port registers arrive 15.3 ps later at FF (226.8 against
211.5 ps mean) and 26.6 ps later at SS than against the tile's timing view,
whose clock pin is modelled as 12.7 fF, so the hold margins that the top's
flow sets on that view do not cover the flat design. A trial ECO, not kept,
lowered the input ports' minimum delays by 20 ps in the ECO stage: it added
276 hold buffers, took the flow's setup at SS from +30.8 to +12.8 ps, and
moved the worst flat hold at FF to -5.0 ps on an internal scan input
(``u_array_feed.feed_grad_data[117]``). The miss stays open; the next step is
to test the tile view's clock load against the tile's clock net, and to
rebuild the top on a corrected view.

In shift mode the check first read 17,514 gated registers as unclocked,
since the timer passes no rising edge through a clock gate whose test
enable is held at 1; it now gives those pins 0 for the timer.
