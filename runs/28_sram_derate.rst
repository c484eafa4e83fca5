.. ----------------------------------------------------------------------------
.. 28_sram_derate.rst
.. SRAM derates from the kit's corner ratios
.. ----------------------------------------------------------------------------

=================================================
Run 28: SRAM derates from the kit's corner ratios
=================================================

1. Cause
========

The SRAMs have typical timing views only, and the top's constraints gave
them a flat 10% on their clock-to-output and on their setup and hold
requirements. The kit's own cells at the SRAM pins slow by 1.31 to 1.45
times from TT to SS and speed up to 0.74 to 0.80 times at FF, so the 10%
covered neither corner.

2. Fix
======

The derates are now taken from those ratios (specification section 9.1).
``make sram-derate`` lists the cells that drive the SRAM inputs and take the
SRAM outputs in the routed top, 3,236 pins of the release 1.2 layout, and
looks each up in the kit's Liberty at TT, SS and FF at the slew and load
that it sees at TT.

::

    drives   BUFx2_ASAP7_75t_L       1238   22.0    8.0    31.2  1.335-1.452  0.738-0.769
    takes    AO332x2_ASAP7_75t_L       76   12.8    7.8    42.5  1.376-1.424  0.761-0.789
    Rows 3236: SS/TT 1.309 to 1.452, FF/TT 0.738 to 0.796
    Late factor  1.5249, rounded up to 1.53
    Early factor 0.7009, rounded down to 0.70

The late factor, 1.53, is set on the late clock-to-output and on both the
setup and the hold requirement, and the early factor, 0.70, on the early
clock-to-output, in func, shift and capture and at every corner. The setup
and hold requirements thus become 76.5 ps, and the clock-to-output lies
between 152.6 and 333.5 ps.

3. Release layout re-timed
==========================

The release 1.2 layout was timed with the old and the new derates in the
way that sign-off times it: one corner a session, the top's final database
and sign-off parasitics of run 27, the tiles by their views, and the SRAM
pins' worst setup and hold taken in each mode at SS and FF. The results are
given in the following table, in ps. Shift and capture give the same hold
figures as func, and setup at the SRAM pins above 9.2 ns in both.

========================================= ============= =============
Figure                                    Old derates   New derates
========================================= ============= =============
SRAM inputs, setup, func SS               +114.3        +92.8
SRAM inputs, setup, func FF               +404.9        +383.4
SRAM inputs, hold, SS, every mode         +79.5         +58.0
SRAM inputs, hold, FF, every mode         +17.8         -3.7
Paths from SRAM outputs, setup, func SS   +167.2        +73.5
Paths from SRAM outputs, setup, func FF   +352.1        +258.3
Paths from SRAM outputs, hold, SS         +122.3        +78.7
Paths from SRAM outputs, hold, FF         +139.0        +95.4
Design setup, func SS                     +42.2         +42.2
Design hold, FF, every mode               +9.0          -3.7
========================================= ============= =============

Nine SRAM inputs missed hold at FF with the new derates, the worst
``u_token_buffer.gen_column[2].gen_bank[1].u_sram.u_memory/addr_in[2]``
by 3.7 ps. The layout had been repaired for a 55 ps hold requirement, and
the new one is 76.5 ps. The flow's hold repair after the clock tree and on
the global routes reads the same constraints, so the top was rebuilt from
placement (``make final-top gds-top``, about 7 minutes) rather than patched.

4. Rebuilt top
==============

The rebuild added 1,889 hold buffers at the tree stage and 829 at routing,
against 1,637 and 680 in run 27, and the design area grew from 62,766 to
62,978 um2. The first global route left one track of overflow, as in run 27,
and the incremental route after the repair 4 tracks over the adjusted
capacity (10 in run 27), each with free tracks. The router reported no
violations. The SHA-256 of the final DEF is
``fb1858ebe9f145e6f0e450c4bbdd0fc03c6e347566be24d340bdbd11b2312f5a``.

``signoff run signoff/wgrad_top.toml --only timing`` passed its eight
groups (parasitics, electrical, corners, slack, exceptions, constrained,
clocks and sdc), the sdc check with the new factors among them::

    PASS  slack        54 of 54 items passed, 589 s
    PASS  sdc          32 of 32 items passed, 1064 s
    figures: period_ns=0.833 setup_slack_ns=0.032912 hold_slack_ns=0.011491 ...

Its slack in each mode and corner is given in the following table, in ps,
beside run 27's.

======== ======= ============ ============ ============ ============
Mode     Corner  Setup,       Hold,        Setup,       Hold,
                 run 27       run 27       run 28       run 28
======== ======= ============ ============ ============ ============
func     SS      +42.2        +28.6        +32.9        +34.1
func     FF      +223.8       +9.3         +211.6       +11.5
func     TT      n/a          n/a          +149.6       +19.5
shift    SS      +396.7       +28.6        +397.8       +34.1
shift    FF      +557.1       +9.0         +562.2       +11.5
shift    TT      n/a          n/a          +503.8       +19.5
capture  SS      +396.7       +28.6        +397.8       +34.1
capture  FF      +557.1       +9.0         +562.2       +11.5
capture  TT      n/a          n/a          +503.8       +19.5
======== ======= ============ ============ ============ ============

The run 27 figures are read from the worst paths of its sign-off reports.
At the SRAM pins of the rebuilt top the inputs keep +65.9 ps of setup at SS
(``ce_in`` of column 2, bank 1) and +19.8 ps of hold at FF, and the paths
from the outputs +71.4 ps of setup at SS and +76.7 ps of hold at SS
(+102.9 ps at FF).

The worst setup path is not an SRAM path. It enters at ``e_ready``, on the
east link's 375 ps budget, and ends in the block buffer's port registers::

    Startpoint: e_ready (input port clocked by clk)
    Endpoint: u_block_buffer.gen_element[1].port_element[4]$_DFFE_PP_
        0.3750    0.7250 v input external delay
                  1.0760   data arrival time
                  0.0329   slack (MET)

The worst hold path at FF is the scan input of ``u_token_buffer.read_act_q[14]``
from ``u_array_feed.feed_grad_data[18]``, at +11.5 ps in every mode.

``make check-flat-timing`` passed every group in func, shift and capture at
SS and FF. No sign-off run of both levels lies in this build, so it read the
routed flow results, one extraction for both corners. Its figures are given
in the following table, in ps.

=================================== ========== ========== ========== ========== ======
Flat figure                         Run 27, SS Run 27, FF Run 28, SS Run 28, FF Limit
=================================== ========== ========== ========== ========== ======
Skew across the hierarchy           95.0       55.2       107.5      62.1       120
clk port registers from their mean  20.0       16.9       18.6       15.2       30
Adjacent tiles                      2.1        1.3        3.5        2.1        30
Setup slack, func                   +42.2      +226.7     +21.4      +207.5     0
Hold slack, all modes               +28.6      +5.4       +34.1      +11.5      0
=================================== ========== ========== ========== ========== ======

The skew across the hierarchy at SS rose by 12.5 ps, from the earliest SRAM
clock pin at 276.8 ps (run 27, 288.6 ps), and leaves 12.5 ps to the limit.

5. Reset bound
==============

The reason of the reset exception said that the 833 ps bound counts from the
pin. The timer counts it from the clock edge, and the reset's arrival at its
pin is its input delay after the reference register's clock arrival, which
``-ignore_clock_latency`` does not remove. In func at SS on the release
layout the pin of ``rst_n`` arrives at 685.7 ps (352.7 ps of register
arrival and 333 ps of input delay), so the path from the pin to the first
synchronizer stage has 147 ps less the 23 ps setup time. It takes 23.4 ps,
with +100.9 ps of slack. In shift and capture the input delay is 0, and the
path has 480 ps less the setup time at SS. The reasons in the three constraint files now say so, and
no constraint changed.

6. Not covered
==============

Only the timing groups of sign-off were run on the rebuilt top, without
``--record``. Its layout, power, drop, DRC and LVS checks, equivalence, the
bench on the routed netlist, the hand-off views and the other own checks
were not run. The final DEF differs from run 27's, so the rebuilt top must
be signed off in full before it is released.

The derates rest on the logic cells at the SRAM pins. The kit's
SRAM-threshold cells spread further and would give 1.63 and 0.65 by the
same rule (specification section 9.1).
