.. ----------------------------------------------------------------------------
.. 09_tile_signoff.rst
.. Second whole sign-off of the tile
.. ----------------------------------------------------------------------------

====================================
Run 09: second whole tile sign-off
====================================

The tile was rebuilt with the register cloning of run 06, the VDD straps
centred across the core and the reset stretch of the clock and reset unit,
and signed off whole (``signoff run signoff/wgrad_tile.toml -j 4``, 34
minutes). It ended with 25 checks passed and two failed::

    FAIL  gatesim      0 of 24 items passed, 1910 s
            fail synth/test=workload: fails from seed3: %Error: block_buffer.sv:519:
            Assertion failed in wgrad_top_tb.dut.u_block_buffer.drain_into_reserved_slot
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 1.2769e+05, recorded as 1.3472e+05
    SIGNOFF FAIL wgrad_tile (not signed off): 25 passed; failed: gatesim, record

The static drop of the first run (0.521% on VDD at the east edge, against
0.5%) is gone with the centred straps, and the bench, coverage and mutant
checks pass with the corrected reset stretch. The figures are given in the
following table.

=============================== ============ ============
Figure                          Run 04       Run 09
=============================== ============ ============
Setup slack, func, SS (ps)      +77.3        +85.5
Hold slack, func, FF (ps)       +9.1         +9.1
IR drop, VDD                    0.521%       0.438%
Clock skew, latency at SS (ps)  19.4, 169.7  17.1, 173.7
Clock slew at TT (ps)           27.5         28.6
Power at TT (mW)                17.5         17.4
Coverage, lines and branches    not measured 100%, 100%
Mutants, all and control        not measured 30 of 30, 14 of 20
=============================== ============ ============

Gate simulation failed in the top's block buffer, which runs as RTL around
the tile's netlist. From a random start the reset synchronizers can pass a
stray high in their first edges, and the block buffer's checks had armed on
the first low edge, so they judged a random state. The checks now arm after
four low edges in a row (commit "Arm RTL checks after four edges of reset");
the tile's netlist is unchanged by it, and the next whole run will show the
result. The record check compares with a file recorded from the first run's
layout and will be recorded again on a passing run.

Not covered here: flat timing across the hierarchy, and the stage limit,
which the own check ``make check-stages`` reads as 750.1 ps on this layout
(four endpoints over 750 ps by at most 0.1 ps).
