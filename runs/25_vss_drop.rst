.. ----------------------------------------------------------------------------
.. 25_vss_drop.rst
.. The top's VSS drop at the block SRAMs
.. ----------------------------------------------------------------------------

================================================
Run 25: the top's VSS drop at the block SRAMs
================================================

1. Cause
========

Run 24 measured a static VSS drop of 2.321% (16.2 mV) in the top against
the 2.5% limit, worst at block SRAM 0 (532.732, 25.488 um). The voltage
maps of that run (``ir/VSS.voltage.csv``) give the drop in the following
table, as the largest value in each band.

=============================== ===========================
Place                           VSS drop (mV)
=============================== ===========================
Tile channel at x = 470 um      1.2 to 2.2
East channel at x = 509 um      6.3 to 10.0
Block SRAMs, at their centres   14.3, 14.8, 14.3 and 16.2
=============================== ===========================

The drop therefore rises east of the VSS bump column at x = 500 um and not
west of it. The east region draws about 65 mA on VSS: the four block SRAMs
take their Liberty power (26.5 mW at the workload) and 4 mW each on top of
it, and the cells of the east channel about 4 mW. The current map
(``ir/VSS.current.csv``) carries 65 mA on M8 across x = 507 um, so nearly
all of it runs west on the M8 VSS straps for about 30 um and then along the
M9 straps to the bump rows at y = 50, 100 and 150 um. Block SRAM 0 lies
25 um south of the first row, so its drop is the largest.

The 4 mW on top of each SRAM's Liberty power comes from the locked limits of
the top's sign-off configuration, which set ``power.macro_mw`` to 4 mW for
each SRAM macro. The sign-off command adds that value to each instance's
own power rather than putting it in its place, so every SRAM is taken at
its typical view's power plus 4 mW: 10.6 mW for a block SRAM and 7.4 mW for
a buffer SRAM, 116.5 mW for the fourteen against the 56 mW of the
specification's 4 mW each (run 27, integration notes section 3.3). The drop
measured here therefore rests on about twice the specification's SRAM power
and is stricter than it. The limit is locked, and a stricter check needs no
entry in ``signoff/pending``. With each SRAM at 4 mW the east region would
draw 20.0 mW in place of 46.5 mW, and scaling the drop east of the tile row
by that ratio gives an estimated VSS drop of 1.0 to 1.5% on the layout of
run 27 (integration notes, section 3.3). No drop analysis was run at that
power.

A static model of the grid stage, with the macros' power alone and the same
feed points, ranked the ideas before any rebuild. It gave 14.9 mV at block
SRAM 0 against sign-off's 16.2 mV. It was run beside the flow and is not
part of the project, so its figures are estimates. With M8 taken as ideal
the drop at the block SRAMs fell to 4.4 mV, with M9 ideal to 9.2 mV, and
with the M8 to M9 cuts ideal to 13.4 mV, so the M8 run from the bump column
is the cause.

2. Ideas
========

- A VSS bump column over the block SRAMs. The next column, at x = 550 um,
  feeds the macro only when its pad lies on the die, which needs a die at
  least 558.0 um wide, 18.9 um more. The core then grows by 3.5%, and the
  placed utilization of 62.0% falls to about 59.9%, under the floorplan
  check's lower bound of 60%. In the model, even a feed column straight
  over the SRAMs left 9.4 mV, because block SRAM 0 stays 25 um from the
  bump row. Not built.
- Wider VSS than VDD straps on M8 (2.0 and 1.0 um). The grid generator
  drops the second net's straps where the gap to the first is under 1.5 um,
  so the two nets cannot be drawn at different widths within the 1 um
  spacing. Not built.
- The M8 phase. In the model it moved the drop by 0.2 mV. Not built.
- Denser M7 over the block SRAMs (every 1.35 um). In the model, 0.5 mV
  below the M8 change alone, at the cost of the tracks over the SRAMs that
  the east ports cross. Not built.
- M8 straps 2.0 um wide at a 6 um pitch. M8 carries power alone and is not
  tied to the bumps, which sit on M9, so it can take the deck's widest
  strap with the 1 um spacing to long wires. Each rail then has 33% of the
  layer in place of 30%. Built as attempt A.

3. Results
==========

Attempt A changed ``m8_width`` to 2.0 and ``m8_pitch`` to 6.0 in the top's
settings, and the top was rebuilt with ``make final-top gds-top``. The drop
comes from ``signoff run --only ir`` (build folder ``signoff/ir_m8_wide``),
and the timing from the top's flow report. The figures are given in the
following table.

================================  ====================  ====================
Figure                            Run 24                Attempt A
================================  ====================  ====================
M8 straps                         1.5 um, 5 um pitch    2.0 um, 6 um pitch
VSS drop                          2.321%, 16.2 mV       2.082%, 14.6 mV
VSS worst point                   block SRAM 0          block SRAM 0
                                  (532.732, 25.488)     (532.732, 25.488)
VDD drop                          1.131%, 7.92 mV       0.992%, 6.94 mV
VDD worst point                   ``output339``         ``rebuffer18316``
                                  (536.436, 102.33)     (36.99, 102.33)
Setup at SS, flow report          +39.3 ps              -13.8 ps
Hold at FF, flow report           +9.8 ps               +12.0 ps
DRC                               pass                  not run
LVS                               pass                  not run
================================  ====================  ====================

The lines of the sign-off run were::

    PASS  ir           2 of 2 items passed, 1143 s
    0.99157 % (at most 2.5), 6.94 mV at rebuffer18316 (36.99, 102.33)
    2.0821 % (at most 2.5), 14.6 mV at u_block_buffer.gen_sram[0].u_sram.u_regfile (532.732, 25.488)

The block SRAMs measured 14.6, 13.2, 12.8 and 13.2 mV, from south to north.

Setup at SS missed by 13.8 ps, on the path from the reset copy
``u_clock_reset.core_copy_n$_DFF_P__clone4`` to
``u_reserve_pipe.stage[0][64]`` in the north strip. The grid is an input of
the placement stage, and global placement left run 24's course from its 160th
iteration, so every stage from placement on is a new draw. M8 carries no
signal, so the miss is the new placement's and not an effect of the wider
straps, but the layout misses timing all the same.

4. Kept
=======

Nothing is kept. Attempt A lowers the VSS drop by 0.24 points and the VDD
drop by 0.14 points, and its layout misses setup at SS, so the grid stays as
in run 24. The change can be taken up again with a placement that meets
timing, followed by DRC and LVS.

5. Not run
==========

DRC and LVS were not run on attempt A, since it missed timing. Sign-off's timing checks were not run, and the
timing figures are the flow's. The east edge of the drop map was not
pictured. The model's figures in sections 1 and 2 come from the grid stage
without placed cells, and only attempt A was measured by sign-off.
