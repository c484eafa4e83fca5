.. ----------------------------------------------------------------------------
.. 27_release.rst
.. Release 1.2 from a clean checkout
.. ----------------------------------------------------------------------------

=================================
Run 27: release 1.2
=================================

1. Run
======

``make signoff`` ran on a clean clone of commit 0d05302 with an empty build
folder, beside a CI run on another clone, and took 97 minutes. It rebuilt
both levels to GDS in 574 s, signed off the tile in 1,042 s and the top in
2,627 s, and ran the floorplan checks, the own checks (549 s), equivalence
at both levels, the workload on the routed netlists and the hand-off views
and their checks. It ended with ``signoff: 10 passed, 0 failed``, and
``--record`` wrote the figures to ``runs/signoff.csv``. The layout is the
one of run 26: both levels' final DEFs have the same SHA-256 sums in the
two builds.

CI on clean clones passed 29 of 29 steps for commit 0d05302 (32 minutes)
and for commit 9fe6311 (39 minutes), both beside this run.

2. Sign-off
===========

Both levels gave SIGNOFF PASS, the tile with 27 checks passed (seven not
applicable), the top with 29 (five not applicable). The tile is unchanged
from run 24. The figures are given in the following table, the slack as the
worst over all modes, in ps.

================================  ===============  ===============  ===============
Figure                            Run 24           Tile, run 27     Top, run 27
================================  ===============  ===============  ===============
Setup slack at SS                 tile +109.4,     +109.4           +42.2
                                  top +39.3
Hold slack at FF                  tile +14.7,      +14.7            +9.0 (shift)
                                  top +9.4
Port registers from their mean    top 20.8         n/a              21.6 (SS)
Static IR drop, VDD               tile 0.439%,     0.439%           1.155%
                                  top 1.131%
Static IR drop, VSS               tile 0.437%,     0.437%           2.321%
                                  top 2.321%
Power at the workload, TT         top 280.5 mW     18.04 mW         280.5 mW
Cell area                         top 3,376 um2    4,093 um2        3,378 um2
Mutants, all and control          top 29/30,       30/30, 16/20     29/30, 17/20
                                  17/20
Coverage, lines and branches      100%             100%             100%
================================  ===============  ===============  ===============

The top's power counts each tile at its own run's power, and the paths,
power and drop that touch the SRAMs rest on their typical-only views, so
those figures are estimates. The power and the drop also take each SRAM at
its typical view's power plus the 4 mW of the locked ``power.macro_mw``,
which the sign-off command adds to the instance's own power: 116.5 mW for
the fourteen SRAMs, about twice the specification's 56 mW. With each SRAM
at 4 mW the top draws 220.0 mW at TT, and its drop is estimated at 1.0 to
1.5% (VSS) and at most about 0.7% (VDD) (integration notes, section 3.3).
The tile's control mutants by the design's own bench alone, which binds at
a release, stand at 15 of 20 as in run 24 (specification section 10.2).

The worst paths of the two sign-off runs are given in the following table,
from the timing reports of each level's sign-off folder.

========== =================== ========= ======================================================
Level      Check               Slack     Path
========== =================== ========= ======================================================
wgrad_top  Setup, func, SS     +42.2 ps  ``u_clock_reset.core_copy_n`` (copy 1) to
                                         ``u_west_ports.beats_held_q[5]``
wgrad_top  Hold, shift, FF     +9.0 ps   ``w_desc_data[55]`` to ``u_west_ports.desc_data_q[55]``
                                         (+9.3 ps in func)
wgrad_tile Setup, func, SS     +109.4 ps ``column[3].u_pe.u_multiply.reduce_low[4]`` to
                                         ``column[3].u_pe.u_multiply.product[23]``
wgrad_tile Hold, func, FF      +14.7 ps  ``column[4].u_pe.bank[3].u_shadow.value[25]`` to the
                                         scan input of ``u_accumulator.value[21]`` (shift alike)
========== =================== ========= ======================================================

The top's setup path is the core reset copy's net to the west ports, 20
buffers and 714 ps from the copy's clock pin to the D pin. Its lines from
``timing/func/SS/setup.rpt`` read::

    Startpoint: u_clock_reset.core_copy_n$_DFF_P__clone1
    Endpoint: u_west_ports.beats_held_q[5]$_DFF_P_
                        0.0312    0.0011    0.3607 ^ u_clock_reset.core_copy_n$_DFF_P__clone1/CLK (SDFHx4_ASAP7_75t_L)
                        0.0119    0.0000    1.0742 v u_west_ports.beats_held_q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        0.0236    0.0014    1.1346 ^ u_west_ports.beats_held_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0422   slack (MET)

The top's hold path is a west input whose port delay counts from the
reference register on the east local tree (clock at 199.6 ps at FF), while
the capturing register on the west local tree sees its clock at 225.9 ps.
Its lines from ``timing/shift/FF/hold.rpt`` read::

    Startpoint: w_desc_data[55] (input port clocked by clk)
    Endpoint: u_west_ports.desc_data_q[55]$_DFF_P_
                        0.0150    0.0004    0.1996 ^ u_block_buffer.queue_filled[1]$_DFF_P__clone1/CLK (SDFHx3_ASAP7_75t_L)
                        0.0056    0.0001    0.2491 v u_west_ports.desc_data_q[55]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        0.0169    0.0025    0.2259 ^ u_west_ports.desc_data_q[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0090   slack (MET)

In the tile the worst setup path runs inside a PE's multiplier, and the
worst hold path is a chain neighbour's QN wired straight to a scan input
in the same bank. Their last lines read::

    Endpoint: column[3].u_pe.u_multiply.product[23]$_DFF_P_
                                            0.1094   slack (MET)
    Endpoint: column[4].u_pe.bank[3].u_accumulator.value[21]$_DFF_P_
                        0.0359    0.0005    0.1415 v column[4].u_pe.bank[3].u_accumulator.value[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.0147   slack (MET)

3. Own checks
=============

Flat timing passed every group in func, shift and capture at SS and FF. Its
figures are given in the following table, in ps.

=================================== ========== ========== ======
Flat figure                         SS         FF         Limit
=================================== ========== ========== ======
Skew across the hierarchy           95.0       55.2       120
clk port registers from their mean  20.0       16.9       30
Adjacent tiles                      2.1        1.3        30
Setup slack, func                   +42.2      +226.7     0
Hold slack, all modes               +28.6      +5.4       0
=================================== ========== ========== ======

The hand-off checks passed 164 items: every timing model within 1.13 ps of
its level's own run (limit 5 ps), the port registers' clock arrivals of
both levels within 0.80 ps of the flat design, and every hand-off SDC's port
table within 0.01 ps of its source. The scan chain trace found every scan
flop on a chain (5,660 in each tile, 3,659 in the top), and the shift run
passed all 36 chains.

4. Smallest margins
===================

The smallest margins of the release and what has been tried on each are
given here.

- The top's VSS drop, 2.321% of 2.5% at block SRAM 0. Run 25 tried wider
  M8 straps (2.082%), whose new placement missed setup, so nothing was kept.
  The figure rests on the SRAM power of the sign-off configuration (section
  2).
- The tile's VDD drop, 0.439% of 0.5%, at the port buffer ``input441`` on
  the west edge (1.323, 64.53 um). Run 09 centred the tile's VDD straps
  across the core, which took the drop from 0.521% to 0.438%. Nothing has
  been tried on it since, and the tile's grid stage is as run 09 left it.
  The drop has stayed between 0.431% and 0.443% in the tile's sign-off runs
  since then.
- Hold at FF, +9.0 ps in the top's sign-off and +5.4 ps flat, on the west
  port input ``w_desc_data[55]`` in every mode. Run 13 tried lowering the
  input ports' minimum delays by 20 ps in the ECO stage, which moved the
  worst flat hold at FF to -5.0 ps on a scan input of ``u_array_feed`` and
  was not kept. Run 16 delayed the tile pins so that the tiles' register
  mean meets the top's, which took flat hold at FF from -3.3 to +9.6 ps.
- Hold at FF on scan inputs. The tile repairs hold 18 ps above its limit
  since run 24, because flat timing read hold inside a tile worse than the
  tile's own run, and its worst hold at FF rose from +9.0 ps (run 22) to
  +14.7 ps, which is a scan input (see above). The top's worst scan input
  hold at FF is +9.7 ps in its sign-off (``u_array_feed.feed_grad_data[21]``
  to the scan input of ``u_array_feed.feed_act_data[11]``). Nothing else is
  recorded for scan inputs. The top's chains are stitched by location alone
  (integration notes, section 6.1), and the top repairs hold with a 15 ps
  margin at the tree stage and 5 ps after routing, as for any other path.

5. Not covered
==============

The scan flop count of the chain trace was added after the release commit
(commit 02453d9); its figures above come from the same layout in the build
of run 26. The integration figures (integration notes, sections 3.3 and
6.2) were made by ``make integration-figures`` on this run's layout and
sign-off folder, also after the release commit.
