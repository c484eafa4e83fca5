.. ----------------------------------------------------------------------------
.. specification.rst
.. Abutment-WGRAD design specification
.. ----------------------------------------------------------------------------

=====================================
Abutment-WGRAD specification
=====================================

1 Design
========

Abutment-WGRAD is a per-expert weight-gradient engine for a mixture-of-experts
training accelerator, delivered as an ASAP7 hard macro that closes at 1.2 GHz
(833 ps) at SS, 0.63 V, 100 C. Tokens arrive on the west edge already sorted
into expert segments, with one descriptor per segment. For each segment the
engine sums the outer products of a token's eight activations and 32 output
gradients into one 8 x 32 block of FP32 partial weight gradients, and sends the
block east. The ports, formats, registers and reset behaviour are specified in
the interface document. This document specifies the arithmetic, the
architecture, the clocking, the floorplan and the budgets.

The macro has two levels. ``wgrad_tile`` is a logic-only MAC tile, hardened
once and placed eight times in a west-to-east row. ``wgrad_top`` holds the
eight tiles, the fourteen SRAMs and the rest of the logic. Tiles pass all
horizontal traffic to each other through their own west and east edges, so the
tile row is built by abutment across narrow channels.

2 Sizes
=======

The PE column count C is the sizing parameter. It may be 4 or 8, the values in
the accepted range of 4 to 8 for which 32/C is whole, and it is 8. A token then
takes P = 32/C = 4 cycles, one for each column phase. The main sizes follow
from the requirements as shown in the following table.

===================== ================================== ======================
Item                  Derivation                         Value
===================== ================================== ======================
Array rate            8 tiles x C PE columns             64 MAC per cycle
Token rate            256 products / 64                  1 token per 4 cycles
West operand rate     4 beats per token                  1 beat per cycle
Token buffer          512 tokens x 640 bits              10 x 256 x 128 SRAM
Block                 8 x 32 x 32 bits                   64 east beats
Block buffer          4 blocks of 8,192 bits             4 x 128 x 64 SRAM
East load at 16       64 beats per 64 cycles             100% of the link
tokens a segment
Planned cells         8 x 38,000 + 30,000                334,000
===================== ================================== ======================

3 Arithmetic
============

3.1 Inputs
----------

Activations and output gradients are BF16 (sign, 8-bit exponent, 7-bit
fraction). An input with exponent 0, zero or subnormal, is read as a zero of
its sign. An input with exponent 255 is an infinity if its fraction is 0 and a
NaN otherwise.

3.2 Product
-----------

Each product of an activation and an output gradient is exact. It has the sign
of the exclusive OR of the input signs, an exponent that may lie outside the
FP32 range, and a 16-bit significand. It is never rounded or flushed. A zero
input times a finite value gives a zero. A NaN input, or a zero times an
infinity, gives a NaN. An infinity times a nonzero value gives an infinity.

3.3 Accumulation
----------------

Each block element is an FP32 accumulator A that starts from +0.0 at the first
token of a segment and takes one product P per token, in token order. An
accumulator is always a normal number, a zero, an infinity or 0x7FC00000. The
new value is found as follows.

1. If A or P is a NaN, or A and P are infinities of opposite sign, the result
   is 0x7FC00000. A NaN accumulator therefore stays 0x7FC00000.
2. Otherwise, if A or P is an infinity, the result is that infinity.
3. Otherwise the exact sum S = A + P is formed. If S is exactly zero, the
   result is -0.0 when A and P are both -0.0, and +0.0 in every other case.
4. Otherwise S is rounded once to 24 significant bits, to nearest with ties to
   even, with an unbounded exponent. The rounding grid is that of S's own
   binade, never the FP32 subnormal grid. Call the rounded value R.
5. If the magnitude of R is 2^128 or more, the result is an infinity with the
   sign of S. If it is below 2^-126, the result is a zero with the sign of S.
   Otherwise the result is R.

Note that rule 4 decides the underflow case exactly. For A = 2^-126 and
P = -2^-150 (an activation of 2^-75 times a gradient of -2^-75), S rounds to
the 24-bit value 2^-126 - 2^-150, which is below 2^-126, so +0.0 is written. A
reference that rounded to the FP32 subnormal grid first would see a tie there
and keep 2^-126.

The directed cases in ``tests/cases/fp_cases.txt`` cover every rule above, and
the reference model in ``model/`` follows these rules bit for bit.

4 Architecture
==============

4.1 Units
---------

The data flow runs west to east. The units of ``wgrad_top`` are listed in the
following table.

===================== ========================================================
Unit                  Contents
===================== ========================================================
``west_ports``        Port registers for both west streams
``token_buffer``      Ten SRAMs in five columns (gradient beats 0 to 3 and the
                      activation word) and two banks (token index bit 0),
                      token staging, and the single-port read and write
                      schedule
``desc_fifo``         Descriptor queue of 16 entries
``segment_sequencer`` Matches descriptors to tokens, issues tokens phase by
                      phase with first and last flags, reserves shadows and
                      output slots, and holds issue when a swap cannot be taken
``array_feed``        Issue registers that drive the gradient and activation
                      buses into tile 0
``wgrad_tile`` x 8    The MAC array
``block_buffer``      Four 1R1W SRAMs with four block slots, cut-through for
                      the first beats, east port registers
``cfg_regs``          AXI4-Lite slave with the mode and status registers,
                      core-side event holders and ``STALL_COUNT``
``clock_reset``       Configuration clock divider, reset synchronizers and
                      reset distribution
===================== ========================================================

Each column of the token buffer is written once and read once per token, so a
single-port SRAM is busy at most two cycles in four. A write and a read that
meet on one SRAM in one cycle are both served, because the write waits one
cycle in a per-column register and a token is issued only once all its beats
are in the SRAMs.

4.2 Tile
--------

A tile contains C PE columns and its feed-through registers. Each PE column
has a BF16 multiplier in two stages, a four-stage FP32 adder, P accumulators
and P shadows, each a 32-bit bank behind its own clock gate. The tile's ports
are grouped as shown in the following table.

=================== ================================= ==========================
Group               West input                        East output
=================== ================================= ==========================
Gradient            ``grad_in_valid``,                ``grad_out_*``, registered
                    ``grad_in_phase[1:0]``,           copy
                    ``grad_in_first``,
                    ``grad_in_last``,
                    ``grad_in_data[16C-1:0]``
Activation          ``act_in_load``,                  ``act_out_load``,
                    ``act_in_data[127:0]``            ``act_out_data[127:0]``
Drain               ``drain_in_data[223:0]``          ``drain_out_valid``,
                                                      ``drain_out_data[255:0]``
Clock and test      ``clk``, ``rst_n``, ``scan_en``,  ``scan_out[3:0]``
(north)             ``scan_in[3:0]``
=================== ================================= ==========================

Tile k owns row k of the block, which is activation k. The activation bus
carries the token's eight activations, with activation l in lane l at tile 0.
A tile takes lane 0 and passes the word on with lane l+1 moved into lane l and
lane 0 into lane 7, so the tiles stay identical without a tile index. PE
column j multiplies the activation by gradient lane j, and in phase p it
accumulates element (k, 8p + j).

The drain bus has eight 32-bit lanes. A tile puts its own value in lane 0 and
moves lanes 0 to 6 from the west into lanes 1 to 7, so at tile 7's east edge
lane l carries row 7 - l. Outside its 32 drain cycles a tile puts zero in
lane 0. Tile 0's ``drain_in_data`` is tied low in the top.

5 Pipeline and latency
======================

A tile registers the gradient bus, its controls and the activation word once
at its west edge. That register also drives the east outputs, so tile k sees
each phase k cycles after tile 0. The last-token flag travels with the
gradient, so tile k also swaps k cycles after tile 0 and starts its drain k
cycles later. Its lane then passes 7 - k further drain registers, and all
eight lanes reach the east edge of tile 7 in the same cycle. The top receives
one block column (eight rows) per cycle for 32 cycles.

The budget from the west port to the first east beat is given in the following
table. Edge c0 captures the segment's last beat in the west port register. T0
is the edge at which tile 0's input register takes phase 0 of the last token.

=============================================================== ============
Step                                                            Edge
=============================================================== ============
West port register                                              c0
Last beat and activation word written to the buffer             c1
Buffer read of phase 0 (column 0 and activation column)         c2
Read data register                                              c3
Issue register in ``array_feed``                                c4
Tile 0 input register (T0)                                      c5
PE operand register (cloned activation and gradient lane)       T0+1
Partial product reduction register                              T0+2
Product register (final add, exponent, special cases)           T0+3
Accumulator read in cycle T0+3, write-back to the shadow        T0+7
Tile 0 drain register, column 0                                 T0+8
All lanes at tile 7's east edge                                 T0+15
``block_buffer`` cut-through register                           T0+16
East port register, first beat valid                            T0+17 = c22
=============================================================== ============

The latency is therefore 22 cycles against a limit of 27. The accumulator
read-to-write-back of four cycles equals the revisit interval P = 4, so no
bypass is needed and no stage can be added to the adder. Stages can be moved
between the multiplier and the adder, but not added.

6 Sequencing, swap and stalls
=============================

The sequencer issues a token as four phases in four consecutive cycles, in the
order 0 to 3, and may leave idle cycles only between tokens. At the first
token of a segment the adder reads +0.0 in place of the accumulator. At the
last token it writes the result to the shadow in place of the accumulator. A
one-token segment does both, so there is no bubble between segments. A
descriptor with a token count of zero yields an all-zero block through one
issued slot with both flags and zero operands, so every descriptor produces
exactly one block.

A swap can be taken only when the shadows have finished the previous drain and
an output slot is free. The drain takes 32 cycles, so the last tokens of two
segments are issued at least 32 cycles apart. A slot is reserved when the last
token issues and freed when its 64th beat leaves. Otherwise the sequencer holds
issue, counts the cycle in ``STALL_COUNT``, the token buffer fills, and
``w_op_ready`` falls when 512 tokens are held.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

``clk`` enters at the middle of the north edge and clocks every register but
the configuration domain. ``cfg_clk`` (600 MHz) is made in ``clock_reset`` by a
clock gate on ``clk`` whose enable is the divider register ``cfg_phase``. It is
declared as a generated clock on the gate's output with ``-source`` at the
``clk`` port and ``-edges {1 2 5}``, following the reference document "Clock
networks, global buffers and skew budgets" on generated clocks, so that its
latency is traced through the gate. The two clocks are synchronous and timed
together, with no synchronizers between them. ``cfg_clk`` samples the core only
on every other edge, so a one-cycle core event is held until a cycle in which
``cfg_phase`` is high, and a strobe from the configuration registers into the
core is qualified with ``cfg_phase``.

In each tile, ``clk`` enters at the middle of the north edge by one buffer
beside the pin, which drives the root of the tile's tree 70 um further south.
The top's driver of a tile pin thus sees one buffer input and a few microns of
wire, which the tile's timing view gives exactly as the pin's capacitance.
Every other switching port of the tile keeps the buffer beside its pin that
placement gives it: repair after the tree takes out no buffer.

7.2 Resets
----------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Each is asynchronous at its pin and passes a two-stage synchronizer on
``clk`` built from plain flip-flops, followed by distribution registers: one
copy for each tile, one for the top's core units and one for the configuration
domain. Every other register has a synchronous reset or none. The divider
register ``cfg_phase`` is reset by the configuration reset alone, never by the
core reset, to 0, the value that blocks the next edge. The divider's clock
gate is held open during a configuration reset so that every configuration
register takes its reset, from the same reset copy that those registers use,
so it opens only once they are all in reset. A configuration register holding
live state therefore never sees a period below 1,666 ps. The effect of each
reset on the ports is specified in the interface document, section 5.

No port may transfer at an edge at which the logic behind it is in reset.
The port registers of the core (``op_ready_q`` and ``desc_ready_q`` in
``west_ports``, ``port_valid`` in ``block_buffer``) therefore also take
``core_port_reset_n``, the input of the core's distribution register, so they
clear one edge before the logic behind them. The AXI4-Lite ready and response
registers take ``cfg_port_reset_n`` in the same way, but they are clocked by
``cfg_clk`` and miss that edge where it falls between two ``cfg_clk`` edges.
The AXI4-Lite outputs are therefore also gated by ``cfg_port_open``, the
output of a second synchronizer of ``cfg_rst_n`` (``port_synchronizer``) whose
first stage is on ``clk`` and whose second is on ``cfg_clk``. It closes at the
first ``cfg_clk`` edge after the first stage samples the pin low, so a ``cfg_clk``
edge that falls in the first cycle of the reset already sees the outputs low,
and the gate keeps the port's ``cfg_clk`` timing. The output ``cfg_phase`` is
a copy of the divider register that also takes ``cfg_port_reset_n``. The two
synchronizers of ``cfg_rst_n`` sample the pin on their own, through two paths
that differ, so their first stages can take a change at different edges. Where
the port synchronizer takes it one edge after ``u_cfg_synchronizer``, with E
the edge at which ``u_cfg_synchronizer`` first samples it low, the AXI4-Lite
outputs can still be high at E+3, where ``cfg_phase`` is already 0,
so nothing is transferred there (interface, sections 5.2 and 7.2); they are 0
from E+4.

7.3 Modes
---------

The design has three modes, listed in the following table. Capture runs at
the shift clock, not at speed.

======== ============= =========== ========== ================================
Mode     ``test_mode`` ``scan_en`` ``clk``    Notes
======== ============= =========== ========== ================================
func     0             0           833 ps     ``cfg_clk`` at 1,666 ps
shift    1             1           10 ns      Divider gate passes every edge
capture  1             0           10 ns      Divider gate passes every edge
======== ============= =========== ========== ================================

In shift, ``scan_en`` is not held by case analysis but timed as data, with
4.0 ns of the 10 ns period outside like every other port, to each scan
flop's SE pin and each bank gate's test enable, for setup and hold. The
tile's own sign-off times it inside the tile. The tile's timing view is
written in func and has no arcs on ``scan_en``, so the top's sign-off cannot
time it into the tiles, and the flat timing check times it from the top's pin
to every flop. The tile has no ``test_mode`` and no capture mode of its own,
because its capture is func at a slower clock, which func at 833 ps covers.

Scan is full, with four chains in each tile and four in the top (36 chains,
``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for tile k, chains 32 to 35 in the
top). Chains are stitched in layout by location, and no chain ends on a
synchronizer's first stage. ASAP7's scan flip-flop has only an inverted output,
so a chain inverts the data at every other stage, which the shift test allows
for. Each accumulator and shadow bank has a clock gate whose test enable is
``scan_en``, and the divider's clock gate has ``test_mode`` as its test enable.
SRAMs, clock gates and synchronizers sit behind wrappers (``sram_token``,
``sram_block``, ``clock_gate``, ``reset_synchronizer``, ``port_synchronizer``).

8 Floorplan
===========

8.1 Utilization
---------------

Utilization is the area of the cells and macros in the core divided by the
whole core area. Every standard cell counts, whichever step placed it: logic,
flops, buffers and inverters (port buffers, register copies and repair
buffers included), tie cells, and the well taps and end caps. Tiles and SRAMs
count by their full footprint. Filler cells are inserted only after routing,
so they never count. The core area is taken whole, with nothing deducted for
macros, halos or placement blockages.

The floorplan stage sizes the core before any cell is placed. It counts the
synthesized netlist with each flop taken as the scan flop that replaces it
before placement, and it estimates the taps from a trial tap placement on the
outline. After placement the floorplan check (``make check-floorplan-tile
check-floorplan-top``) counts the placed DEF in the same way, now with the
port buffers, register copies, repair buffers and tie cells of the placement
stage and the real taps. The two figures therefore differ only by what
placement adds and by the estimate of the taps. The check passes a placed
figure from 2 points under to 4 points over the starting utilization, which
is 66% to 72% in the tile and 60% to 66% at the top.

The build of commit d7a7f5a gives the figures in the following table, taken
from the floorplan stage logs and from the floorplan check on the placed
DEFs.

======= ========== ============ ========== ============ ============ ===========
Level   Stage      Cells (um2)  Taps (um2) Macros (um2) Core (um2)   Utilization
======= ========== ============ ========== ============ ============ ===========
Tile    Floorplan       3,397.6       43.0          0.0      5,058.1       68.0%
Tile    Placement       3,532.3       43.0          0.0      5,058.1       70.7%
Top     Floorplan       2,172.2      426.1     58,968.2    100,925.6       61.0%
Top     Placement       3,221.4      420.1     58,968.2    100,925.6       62.0%
======= ========== ============ ========== ============ ============ ===========

In the tile, placement adds 134.7 um2 of cells, or 2.7 points: 1,006 port
buffers (73.4 um2), 43 register copies (16.5 um2), and the buffers and sizing
of timing-driven placement and repair (44.8 um2). At the top it adds
1,049 um2, or 1.0 point, nearly all of it buffers (984 um2 with the port
buffers), besides 54 register copies and 478 tie cells. The top's floorplan
figure lies under 62% because its core is set by the regions rather than by
the area (section 8.2). Note that the legalizer reports 62.2% for the placed
top, because it counts each macro by the whole sites and rows that it touches
(59,092.5 um2 in place of 58,968.2 um2).

8.2 Outline at RTL freeze
-------------------------

The RTL is frozen, and a change after the freeze needs a reason from a
report, a review or a failing test and keeps the outline. At the freeze the
synthesized netlists held 18,919 cells
in a tile (recorded by run 11) and 12,367 at the top (run 13), against the
plan's estimates of 38,000 and 30,000. The top's synthesis reads the tile's
slow timing model, so its count follows the tile's views (12,467 in runs 20
and 21), while the tile's stays at 18,919. From
those estimates, at 0.1145 um2 a cell, the plan had sized tiles of about
36 x 180 um and a top core of about 580 x 194 um (112,600 um2). The outline
is instead derived from the synthesized areas, and later changes keep it.

The tile's core is sized for 68% at a height of five times its width. Cells
of 3,397.6 um2 and taps of 43.0 um2 need 5,059.7 um2, which is 589 sites by
589 rows, or 31.806 x 159.030 um.

At 62% the top's core would need about 99,300 um2. The least width of its
regions holds the SRAM columns with their channels, the feed channel, the
tile row, the east channel of 20 um and the block SRAMs (534.742 um). The
least height holds the SRAM stacks and 20 um above them (188.540 um). No
outline of 99,300 um2 has both, so the core takes both and is 9,903 sites by
699 rows, 534.762 x 188.730 um, and 2.83 times as wide as it is tall. The
tile row with the least north strip of 8 um would need only 169.19 um, so the
north strip is 27.54 um tall.

A die margin of 1.08 um in the tile and 2.16 um at the top keeps edge pins
clear of the supply straps that end at the core. The outline is given in the
following table.

=========== ======================= ======================= ================
Level       Die (um)                Core (um)               Die area (um2)
=========== ======================= ======================= ================
Tile        33.966 x 161.190        31.806 x 159.030        5,475
Top         539.082 x 193.050       534.762 x 188.730       104,070
=========== ======================= ======================= ================

8.3 Regions
-----------

The regions of the top are listed from west to east in the following table,
in die coordinates with the origin at the south-west corner. The core spans
x = 2.160 to 536.922 um and y = 2.160 to 190.890 um.

================= ================== ================== ========================
Region            x (um)             y (um)             Contents
================= ================== ================== ========================
SRAM column 0     2.160 to 18.880    2.160 to 170.736   Two buffer SRAMs, pins
                                                        facing east
West channel      18.880 to 39.420   2.160 to 170.736   ``west_ports``, part of
                                                        the ``token_buffer``
                                                        registers
SRAM columns 1, 2 39.420 to 56.140,  2.160 to 170.736   Four buffer SRAMs back
                  57.240 to 73.960                      to back, pins facing
                                                        west and east
Second channel    73.960 to 94.500   2.160 to 170.736   ``token_buffer``
                                                        registers
SRAM columns 3, 4 94.500 to 111.220, 2.160 to 170.736   Four buffer SRAMs back
                  112.320 to 129.040                    to back, pins facing
                                                        west and east
Feed channel      129.040 to 153.360 2.160 to 190.890   ``desc_fifo``,
                                                        ``segment_sequencer``,
                                                        ``array_feed``, read
                                                        side of column 4
Tile row          153.360 to 508.542 2.160 to 163.350   Tiles 0 to 7
East channel      508.542 to 528.552 2.160 to 190.890   ``block_buffer``
Block SRAM column 528.552 to 536.912 8.928 to 184.032   Four block SRAMs, pins
                                                        facing west
North strip       153.360 to 508.542 163.350 to 190.890 ``clock_reset``
                                                        registers at ``clk``,
                                                        core reset copy, stages
                                                        that cross the die
                                                        (``u_reserve_pipe``,
                                                        ``u_slot_free_pipe``,
                                                        ``u_event_pipe``)
North-west        2.160 to 129.040   170.736 to 190.890 ``cfg_regs``
================= ================== ================== ========================

Each SRAM column holds two buffer SRAMs of 16.72 x 84.0 um at y = 2.160 and
86.736 um. They stand 0.576 um apart, because the top pin of the lower one
cannot be reached beside the upper one's obstruction. The channels between
facing columns are 20.54 um wide, and columns that stand back to back are
1.10 um apart. Each channel has a placement keep-out band 12 um tall at the
join of the banks (y = 80.448 to 92.448 um), where every write and read bit
joins a pin of the lower bank to the same pin of the upper one, so that
those wires have the tracks. The tiles stand on the south edge of the core at
a pitch of 45.888 um, so each channel between tiles is 11.922 um wide. These
channels are soft placement blockages, kept for the straight wires across and
their hold buffers. The four block SRAMs (8.36 x 33.6 um) stand at y = 8.928,
56.160, 103.440 and 150.432 um, spread evenly over the core height. Cells
stay 2.16 um from the west and east edges of every macro and 1.08 um from
its north and south edges. The wider halo faces the SRAMs' pins and the
tiles' west and east pins, while the tiles' north pins have the narrower
one.

The west and east pins are on M6, spread evenly over the core height. The
north pins are on M5. The AXI4-Lite and configuration pins stand above the
north-west region (x = 2.748 to 128.460 um), and ``clk`` at the middle of
the edge (x = 269.580 um) with ``rst_n``, ``scan_en`` and ``test_mode``
beside it. A scan port wired to a tile stands above that tile's pin. The
top's own chains start and end west of the tile row, except the last, which
starts at the west end of the north strip and ends above the east region.

The tile's core spans x = 1.080 to 32.886 um and y = 1.080 to 160.110 um.
Its west and east pins on M4 share 519 slots of 0.306 um, and their bands
are listed from south to north in the following table.

================== ===================== =====================================
Band               y (um)                Pins
================== ===================== =====================================
Lanes 0 to 3       1.212 to 79.356       Gradient, activation and drain lanes
                                         0 to 3, 64 slots each
Controls           79.692 to 81.516      ``grad_*_valid``, ``grad_*_phase``,
                                         ``grad_*_first``, ``grad_*_last``,
                                         ``act_*_load``, ``drain_out_valid``
Lanes 4 to 7       81.804 to 159.948     Gradient, activation and drain lanes
                                         4 to 7, 64 slots each
================== ===================== =====================================

PE column j starts placement in the eighth of the core height that holds lane
j, so that it starts next to its gradient lane's pins. Gradient, activation
and drain pins of the west and east edges sit at the same heights, so each
connection runs straight across a channel. The north pins (``clk``,
``rst_n``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``) stand on M5
from x = 11.964 to 22.044 um, with ``clk`` at the middle of the edge.

8.4 Layers and power
--------------------

Tiles route on M1 to M6, with supply straps up to M6. The top routes signals
on M1 to M7, and M8 and M9 carry power only. Static IR drop is 3% per rail,
shared as 0.5% inside a tile and 2.5% in the top, because the drops add. The
grid was sized for 4 mW in each SRAM. The sign-off drop analysis feeds every
instance with the power of the sign-off power check, which adds the 4 mW of
the locked limits (``power.macro_mw``) to each SRAM's typical-view power. In
run 27 that gave 10.63 mW for each block SRAM and 7.38 to 7.42 mW for each
buffer SRAM, 116.5 mW in all against the 56 mW of 4 mW each, so the
sign-off drop is stricter than the grid's design point (integration notes,
section 3.3). The top is fed by bumps at a 50 um pitch, each taken as feed
points along the M9 straps under its 16 um pad.

The bumps of each rail lie on a 50 um grid from the die origin, VSS at
multiples of 50 um and VDD 25 um off in x and y. The top's grid is given in
the following table.

======== =============================== =====================================
Layer    Straps                          Purpose
======== =============================== =====================================
M9       1.5 um, VDD and VSS each 5 um   Supply pins under the bumps, three
         (VSS at multiples of 5 um)      VSS or two VDD straps under a pad
M8       1.5 um, each rail every 5 um    Spreads bump current west to east
M7       0.544 um, each rail every       Joins the tiles' M6 straps
         5.4 um (2.7 um over the block
         SRAMs)
M5, M6   0.12 and 0.288 um, every 2.7    Feed the cell rails and the SRAMs'
         and 5.4 um (halved over the     M4 pins
         block SRAMs)
======== =============================== =====================================

The nearest VSS bump column lies about 30 um west of the block SRAMs on the
east edge, whose four SRAMs draw 16 mW at 4 mW each, so that column is the
worst point of the VSS grid, and the straps over it are twice as dense.

8.5 Decoupling
--------------

Decap cells are placed before detailed routing, so that the router sees
their M1 shapes, and only where the current is concentrated. Every free site
within 4 um of a bank clock gate in the tile takes a decap, as does every
free site of the top east of the tile row, around the block SRAM column.
Elsewhere the free sites stay empty for the hold buffers of the routed
repair, and plain fillers take them after routing.

The kit's decap cells have no Liberty view. In the kit's transistor netlist
a DECAPxN cell is one NMOS and one PMOS gate of 3N fins, N times the gates
of INVx1 (one NMOS and one PMOS gate of three fins), whose input loads
0.643 fF in the typical LVT Liberty view. A DECAPxN cell is therefore taken
as 0.643N fF, which is how the 49 pF given for the build of run 23 was
found. The decaps of release 1.2 were counted by cell in the final DEFs of
run 27, as shown in the following table.

========== ======================= ============ ========== ========= =============
Level      Region                  Decap cells  N summed   Area      Capacitance
                                                           (um2)     (pF)
========== ======================= ============ ========== ========= =============
wgrad_tile Within 4 um of the 65   872          2,152      88.2      1.38 per tile
           bank clock gates
wgrad_top  East of the tile row    9,869        78,646     2,581.1   50.6
========== ======================= ============ ========== ========= =============

Each region's need is the charge that it draws in one cycle, Q = I / f at
1.2 GHz, taken from the decaps alone with a droop of at most 5% of the
0.7 V supply (35 mV), so C = Q / 35 mV. The power basis is that of the
sign-off power check of run 27 at TT, which the drop analysis also takes:
each block SRAM at its typical view's power plus 4 mW (10.63 mW), the cells
by their workload activity, and the tile at its own run's 18.04 mW. The
bank clock gates start the tile's gated clock trees, so the tile's region
is given the clock network's power (2.81 mW in the tile's sign-off), and the
whole tile is shown beside it. The need and what is placed against it are
given in the following table.

======================== ========= ======== ========== ========== ========== ===========
Region                   Power     Current  Charge a   Need       Placed     Most that
                         (mW)      (mA)     cycle (pC) (pF)       (pF)       fits (pF)
======================== ========= ======== ========== ========== ========== ===========
Top, east of the tile    46.5      66.5     55.4       1,580      50.6       50.6
row (block SRAMs 42.5,
cells 4.0)
Tile, clock network      2.81      4.0      3.35       96         1.38       18
Whole tile               18.04     25.8     21.5       614        1.38       18
======================== ========= ======== ========== ========== ========== ===========

The placed decaps hold about 3% of the east region's need and 1.4% of the
tile clock network's need, and the free sites cannot hold either. The east
region has no room left: its remaining 72.5 um2 of fill lies in gaps of one
to three sites, narrower than DECAPx1. The tile's free sites, all 833.5 um2
of its fill taken as DECAPx10 (20 fF for each um2), would add at most about
16.7 pF. The top's 26,381 um2 of fill outside the east region would hold at
most about 530 pF, a third of the east region's need, and lies up to 500 um
from it. With each SRAM at 4 mW (20.0 mW in the east region) the east
region's need is still 680 pF. The droop within a cycle therefore rests on
the grid and on the chip's decoupling (integration notes, section 3.2). The
sign-off analyses static drop only, so the droop is not measured.

9 Budgets
=========

9.1 Clocks and derates
----------------------

Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode. On-chip
variation is 5% early and late on cells and nets. Timing is signed off at SS
(0.63 V, 100 C) for setup and at FF (0.77 V, 0 C) for hold, on one extraction
of the final layout. The kit has one set of RC rules, and the sign-off command
has no minimum or maximum RC view for it, so neither corner has an RC corner
of its own. Hold at FF is therefore timed on nominal wires with the 5% early
net derate and the 8 ps hold uncertainty, and what covers faster wires is the
smallest hold slack at FF, +11.5 ps in the top's sign-off timing and in flat
timing of run 28.

The SRAMs (``fakeram_256x128`` and ``fakeregfile_128x64``) have typical
views only, with a clock-to-output of 218 ps and setup and hold requirements
of 50 ps at every pin. Their derates are taken from the kit's own corner
ratios for the cells at their pins. Each cell that drives an SRAM input or
takes an SRAM output in the routed top is looked up in the kit's LVT Liberty
at TT, SS and FF at the input slew and the load that it sees at TT, so that
each ratio is the cell's own and not one of the slew that it inherits. The
ratios for the release 1.2 layout (``make sram-derate``, 3,236 cell pins at
the 14 SRAMs) are given in the following table, with the median slew and
load of each group and the range of the ratio over its pins.

======== ==================== ====== ====== ====== ============= =============
Place    Cell                 Pins   Slew   Load   SS/TT         FF/TT
                                     (ps)   (fF)
======== ==================== ====== ====== ====== ============= =============
Drives   BUFx2_ASAP7_75t_L    1,238  22.0   8.0    1.335-1.452   0.738-0.769
Drives   BUFx3_ASAP7_75t_L    336    29.7   9.8    1.318-1.432   0.749-0.777
Drives   BUFx4_ASAP7_75t_L    65     29.5   13.1   1.326-1.377   0.773-0.789
Drives   Nine other cells     61     44.8   6.4    1.330-1.419   0.756-0.789
Takes    BUFx2_ASAP7_75t_L    743    12.8   5.7    1.309-1.441   0.741-0.787
Takes    AO332x1_ASAP7_75t_L  291    14.2   2.0    1.367-1.408   0.749-0.788
Takes    BUFx3_ASAP7_75t_L    206    10.5   8.8    1.326-1.421   0.752-0.796
Takes    AO32x1_ASAP7_75t_L   181    11.1   1.9    1.367-1.414   0.744-0.776
Takes    Four other cells     115    12.4   7.8    1.354-1.425   0.747-0.789
Register DFFHQNx1_ASAP7_75t_L        20.0   2.0    1.409         0.749
======== ==================== ====== ====== ====== ============= =============

The late factor is the highest SS/TT ratio, 1.452 (a BUFx2 with a 6.4 ps
input slew and 25.1 fF of load), with the 5% on-chip variation, 1.525, and
is rounded up to 1.53. The early factor is the lowest FF/TT ratio, 0.738,
less 5%, 0.701, and is rounded down to 0.70. The flop's setup and hold are a
few ps (setup 4.3 ps at TT, 7.0 ps at SS and 2.5 ps at FF, hold 6.0, 8.5 and
6.7 ps), too small to give a ratio, but they show that a hold requirement
grows at SS and does not shrink at FF.

A derate has no corner in the constraints, and the flow's sessions load SS and
FF together, so each factor holds at every corner, in the flow, in sign-off
(one corner a session) and in flat timing alike. Each factor is taken where it
is the pessimistic one: the late factor on the late clock-to-output and on the
setup and hold requirements, and the early factor on the early
clock-to-output. A hold requirement therefore never falls below the typical
view's, and it is about 25 ps pessimistic at FF. Every factor lies outside the
10% that sign-off asks of a view without corners. The routed top of run 28
gives ratios up to 1.433 and down to 0.746 at its own SRAM pins, within these
factors. The factors are set in func, shift and capture as given in the
following table.

=========================== ========================= ======= ========
Item                        Derate                    Factor  Value
=========================== ========================= ======= ========
Clock-to-output, late       ``-late -cell_delay``     1.53    333.5 ps
Clock-to-output, early      ``-early -cell_delay``    0.70    152.6 ps
Setup requirement           ``-late -cell_check``     1.53    76.5 ps
Hold requirement            ``-early -cell_check``    1.53    76.5 ps
=========================== ========================= ======= ========

The factors stand only as far as the macros' own paths follow the logic
cells at their pins. The kit's SRAM-threshold cells spread further (BUFx4
1.48 and 0.73, DFFHQNx1 1.55 and 0.69 at the register's slew and load),
which by the same rule would give 1.63 and 0.65. SRAM views at SS and FF
must replace these derates.

9.2 Ports of wgrad_top
----------------------

Port delays count from the mean clock arrival at the registers. Timed on its
own, with each tile as a macro, the top counts its own registers, and timed
flat it counts the tiles' registers too, which are nine in ten. The clock
tree therefore brings the tiles' registers to the same mean as the top's
(section 9.5), so that both give the same reference. Each interface's budget
holds in both directions, as shown in the following table.
Every port is driven by a BUFx4_ASAP7_75t_L and loaded with 10 fF.

================== ======================== =========== ======================
Ports              Budget in func           Clock       Shift and capture
================== ======================== =========== ======================
``w_*``            333 ps                   ``clk``     4.0 ns
``e_*``            375 ps                   ``clk``     4.0 ns
``axi_*``          917 ps                   ``cfg_clk`` 4.0 ns
Other ports        333 ps in, 375 ps out    ``clk``     4.0 ns
================== ======================== =========== ======================

``rst_n`` and ``cfg_rst_n`` are asynchronous. Their paths to the first
synchronizer stage are bounded at 833 ps.

9.3 Ports of wgrad_tile
-----------------------

Every tile input goes into a register (or, for ``scan_en``, to scan and clock
gate enables), and every tile output leaves from a register. Between two
abutted tiles a path is the sending register's clock-to-output and port
buffer, the wire across a channel of at most 12 um, and the receiving port
buffer and register setup. Both tiles' shares, the channel and the 30 ps
adjacent-tile skew must fit in one period less the 25 ps setup uncertainty,
808 ps. The func budgets in the following table are chosen so.

=================================  ==========  ======================
Item                               Budget      Inside share (833 - 25
                                   (ps)        - budget), ps
=================================  ==========  ======================
Input delay, max                   450         358
Output delay, max                  410         398
Adjacent-tile skew                 30
Channel wire and slack             22
Total                                          808
Input delay, min                   0
Output delay, min                  -25
=================================  ==========  ======================

The output budget's maximum left 207.9 ps of slack at 250 ps and the input's
301.1 ps (release 1.1 layout, SS), so the shares were set about 40 ps and
90 ps above what the tile needs. For hold, an output with a minimum delay of
-25 ps must change at least 33 ps (25 ps plus the 8 ps hold uncertainty) after
the mean clock edge. A receiving tile whose clock is up to 30 ps later than
the sender's then still sees the change after its own edge, which is what its
input minimum of 0 ps assumes. In shift every tile port has 4.0 ns.

9.4 Stage, fanout and threshold limits
--------------------------------------

No register-to-register path inside a tile uses more than 90% of the period
(750 ps). No register drives more than 32 sinks after placement-driven
cloning. SLVT cells are at most 28% of the cells of each level.

9.5 Skew
--------

Skew across the hierarchy is at most 120 ps. Within it, the registers on
port paths lie within 30 ps of the mean arrival of their clock, and
adjacent tiles lie within 30 ps of each other. The top's clock tree stage
holds its tree to tighter limits, which leave room for what routing adds
(derived at the end of this section). It stops, and writes nothing, when its
tree breaks one of them at SS or FF, after the tree is built and again after
repair.

``clk`` drives one root buffer below its pin, which feeds a spine of
BUFx16f buffers in the north strip, 2.16 um above the tile row. The spine is
a balanced binary tree over the eight tile clock pins. Each node stands at
the middle of the pins below it, and its last level is one tap for each tile
pin, so every tile sees the same buffers and the same lengths of wire.

The top's own registers are grouped by the side of the tile row that they
lie on (west, north strip and east), and the divider's clock gate forms a
group of its own. Each group has a tap at the point of the strip nearest to
it, on the net of the nearest spine node, and the tree builder builds the
tree below each tap alone, with the tree of ``cfg_clk`` behind the gate. A
tap whose registers come later than the tiles' mean moves up the spine
towards the root until they do not, and stands beside each node that it
tries, so that the node gains one pin at its own point and its two sides
stay equal. The SRAM clock pins hang on the register tree, two buffer levels
above the nearest register leaf, and not on a tree of their own.

Each SRAM's buffer is then delayed, by up to four buffers in front of it,
until its clock pins lead the mean of the top's registers by at most 50 ps
at SS, and by the same share of the mean at FF. Two levels above the leaves
they led by up to 80 ps at the tree stage and by up to 107 ps once routed,
which broke the skew across the hierarchy. The lead that remains still
covers most of the SRAMs' hold checks (50 ps, or 76.5 ps with the check
derate of section 9.1), and the read paths from the SRAMs keep more than
70 ps of setup slack at SS with their derated clock-to-output (+71.4 ps
in run 28).

The tree stage measures the skew across the hierarchy as flat timing does,
from the late arrivals at the top's registers, at the SRAM clock pins and at
the tiles' registers (the pin's late arrival plus the clock tree latency of
the tile's timing view). Routing sped the top's local trees by about 20 ps
more than the spine, so the flat skew came out 17 to 22 ps above the tree
stage's estimate in the three builds of run 26.

Each local tap is then delayed to the later of the tiles' mean and the
mean of the deepest local group, and each tile pin to the mean of the top's
registers, by up to four buffers in front of the tap or pin. The west group
is the deepest: with its tap on the root its registers' mean lay 32 ps
after the tiles' at SS, so the other groups wait for it rather than leave
the west port registers late. Each buffer is sized, from BUFx4 to BUFx16f, so that the group lands
nearest its target at SS and FF, and a group that leads its target by 8 ps
or less at SS gets none. A tile's registers are counted at the pin's arrival
plus the midpoint of the clock tree latency that the tile's timing view
states. In the comparison below, where the taps were still delayed to the
tiles' mean, the west tap hung on the root and the others on their nearest
nodes, every local tap took one or two buffers, and no tile pin needed
one.

The spine replaced the tree builder's own tree over the whole design, in
which the tile pins were sinks with their views' insertion delay and each
tile pin took one delay buffer (commit 3b7788c). Both were built on the same
placement and routed through the same later stages, the spine at commit
ed4680a, which gave the figures in the following table. The tree stage is
timed on placement estimates, and the routed design on its final
extraction. Hold buffers are counted up to the stage of the column.

=============================== ============ ============ ============ ============
Figure                          Tree builder Spine, tree  Tree builder Spine,
                                tree stage   stage        routed       routed
=============================== ============ ============ ============ ============
Skew across the hierarchy, SS   43.2 ps      42.6 ps      76.9 ps      54.6 ps
Skew across the hierarchy, FF   35.7 ps      31.6 ps      55.1 ps      33.5 ps
Port registers from mean, SS    +13.3 ps     +17.4 ps     +41.5 ps     -19.9 ps
Port registers from mean, FF    +14.8 ps     +13.1 ps     +34.7 ps     -11.5 ps
Adjacent tiles, SS              2.9 ps       2.2 ps       3.5 ps       2.4 ps
Setup slack, SS                 +5.3 ps      +16.2 ps     +4.2 ps      +49.1 ps
Hold slack, FF                  +15.0 ps     +15.0 ps     +12.7 ps     +9.5 ps
Hold buffers                    1,647        1,571        3,298        2,041
Clock buffers                   305          223          305          223
=============================== ============ ============ ============ ============

After routing, the tree builder's tree broke the port register budget at
both corners, and its ECO stage added 428 hold buffers. The spine met every
budget in the stage's report, and its ECO stage found nothing to repair.
The routed spine holds 3.2 ps less hold slack at FF than the tree builder's
tree.

Flat timing of the routed spine build (``make check-flat-timing``) is given
in the following table for the layout of run 24, with the SRAM clock pins
two levels above the leaves, and of run 26, with the SRAMs delayed to their
lead. In run 24 the skew across the hierarchy at SS missed by 3.4 ps, from a
token buffer SRAM at 260.4 ps to a tile register at 383.7 ps. In run 26 the
earliest SRAM clock pin lies at 288.6 ps and the skew is 95.0 ps. A trial
with the SRAM clock pins one level above the leaves made the tree stage stop
on the port register budget (32.0 ps against 30 ps), because the SRAM
buffers then load the leaves' own nets, so the SRAMs are delayed instead.

==================================== ========== ========== ========== ========
Flat figure                          Run 24, SS Run 26, SS Run 26, FF Limit
==================================== ========== ========== ========== ========
Skew across the hierarchy            123.4 ps   95.0 ps    55.2 ps    120 ps
clk port registers from their mean   18.4 ps    20.0 ps    16.9 ps    30 ps
Setup slack, func                    +39.3 ps   +42.2 ps   +226.7 ps  0
Hold slack, all modes                +26.9 ps   +28.6 ps   +5.4 ps    0
==================================== ========== ========== ========== ========

The tree stage times its tree on placement estimates, so each of its limits
is the budget less the largest change that routing has made to the figure in
the recorded builds of the spine, rounded down to a whole picosecond. The
skew across the hierarchy grew by 16.7 to 22.2 ps from the tree stage to
flat timing in the three builds of run 26 (88.6 to 110.8 ps, 83.2 to 99.9 ps
and 76.0 to 95.0 ps at SS), and by 27.5 ps in the build of run 28 with the
SRAM derates (80.0 to 107.5 ps). At FF it fell, from 59.9 ps at the tree stage to
55.2 ps in run 27. The port register farthest from its mean moved from
+17.4 ps at the tree stage to -19.9 ps routed in the spine build of the
comparison above (2.5 ps), and from +8.1 ps to 21.6 ps at SS (13.5 ps) and
from +14.1 ps to 16.9 ps at FF (2.8 ps) in run 27. The largest step between
adjacent tiles changed by 0.2 ps at most. The limits are given in the
following table, beside the figures of the released tree (run 27) at the
end of the stage.

=============================== ======= ================= =========== ==============
Figure                          Budget  Largest change by Stage limit Run 27, tree
                                        routing                       stage, SS / FF
=============================== ======= ================= =========== ==============
Skew across the hierarchy       120 ps  +27.5 ps (run 28) 92 ps       76.0 / 59.9 ps
Port registers from their mean  30 ps   +13.5 ps (run 27) 16 ps       8.1 / 14.1 ps
Adjacent tiles                  30 ps   +0.2 ps (ed4680a) 29 ps       2.1 / 1.4 ps
=============================== ======= ================= =========== ==============

The tree builder's tree over the whole design moved its port registers much
further once routed, from +13.3 to +37.0 ps at SS in run 23 (23.7 ps), and to
+41.5 ps in the comparison above (28.2 ps). That tree is no longer built,
and its figures are left out of the limits. A port limit drawn from them
would be 6 ps, which the released tree (+14.1 ps at FF) does not meet,
although its routed port registers lie within 21.6 ps of their mean. The
limits rest on four routed builds of the spine for the skew and two for the
port registers, so they are derived again whenever the clock structure
changes. The bad case of the hierarchy limit leaves the SRAM clock pins two
levels above their leaves, as in run 24. On the placement of run 28 the
stage then measures 94.4 ps across the hierarchy at SS, within the budget
but over the stage limit, and stops.


10 Verification
===============

The self-checking testbench ``tb/wgrad_top_tb.sv`` drives the ports of
``wgrad_top`` and checks every east beat and register read against the
reference model ``model/wgrad_model_pkg.sv``, which follows section 3 and the
interface document. Its runs are named by their ``+test=`` argument. The
workload run measures ``macs_per_cycle``, ``array_idle_cycles`` and
``segment_latency_cycles`` at the ports, over back-to-back segments of 16
tokens.

The self-checking testbench ``tb/wgrad_tile_tb.sv`` drives the ports of one
``wgrad_tile``, because the top leaves some tile outputs open (tile 7's
``act_out_load`` and ``act_out_data``). It is the bench of the tile's
sign-off configuration. Its runs are listed in the following table. Segments
have normal, wide-range, special, cancelling or zero values, chosen for each
segment. A cancelling segment repeats a normal token, a token whose gradients
are 2^-8 to 2^-14 of the first one's, and the first token negated, so that
the sum loses most of its leading bits. A zero segment gives products below
the normal range and signed zeros. Last tokens come at least 32 cycles apart
(section 6).

================== ============================================================
Run                Traffic
================== ============================================================
``test=workload``  72 back-to-back segments of 16 tokens of normal values, with
                   the idle buses held and ``drain_in_data`` low as at tile 0.
                   It prints ``macs_per_cycle`` (8) and gives the activity of
                   the tile's power check.
``test=segments``  70 segments of one to eight tokens with random gaps between
                   tokens (seeds 1 and 2)
``test=resets``    40 resets of one, two, four and six edges at random points
                   of the traffic, with random ``grad_in_valid`` and
                   ``act_in_load`` while ``rst_n`` is low (seeds 1 and 2)
``test=resume``    60 resets of one to six edges inside segments of four to
                   eight tokens. Once the segment's first token is in every
                   bank, the segment goes on after the reset with the first
                   flag clear (seeds 1 and 2).
================== ============================================================

A phase taken by the input register at edge T is written to its bank at
T + 7 only if ``rst_n`` is high at edges T to T + 5, because the registered
reset copy ``reset_n`` clears the PE column's valid pipeline and write
enables. The bench drops the accumulator writes of the phases taken in the
five edges before a reset, and the run ``test=resume`` reads the banks
after such resets. The outputs are checked at every edge as listed in the
following table, and the drained blocks against the reference model.

=============================== =============================================
Output                          Value after each edge
=============================== =============================================
``grad_out_valid``              ``grad_in_valid`` at that edge, low after an
                                edge with ``rst_n`` low
``grad_out_phase``, ``_first``, The inputs at that edge
``_last`` and ``_data``
``act_out_load``                ``act_in_load`` at that edge, low after an
                                edge with ``rst_n`` low
``act_out_data``                The word taken at the last edge with
                                ``act_in_load`` high, in reset or not, with
                                its lanes moved as in section 4.2
``drain_out_data``, lanes 1     ``drain_in_data`` at that edge
to 7
``drain_out_valid`` and lane 0  High with column n of the block at edge
                                T0 + 8 + n, for n = 0 to 31 (section 5),
                                else low with zero in lane 0
=============================== =============================================

A reset drops the token in progress and any drain. The drain outputs are
judged again from the second edge after the reset's last edge, once the
tile's registered reset copies have acted.

10.1 Workload on the routed netlists
------------------------------------

The workload run is repeated on the top's routed netlist, with each tile
instance as the tile's routed netlist, the kit's cell models and the SRAM
models, by ``make workload-routed``. It must give the figures of the RTL
(64 MAC per cycle, no idle cycle, a latency of at most 27 cycles), and the
target fails on a failed run or on a figure beyond its limit. The clock trees
carry no delay in this run, and every sequential cell switches 10 ps after
its clock edge, so the run checks the function and the cycle counts of the
netlists, while their timing is signed off by static analysis.

The same run dumps the nets of the top's own module in the workload window,
from the start of the segments' traffic to their last block, for the power
estimate of ``make workload-routed-power`` (the top at SS, with its routed
extraction). The tile's timing view carries no power data, so that estimate
holds the top's cells, nets and SRAMs and leaves out the tiles' own power.

10.2 Surviving mutants
----------------------

The sign-off mutants check inverts or sticks one bit of the RTL at a time and
counts a mutant as caught when a bench run fails. The mutants in the
following table survive every run of the top's bench, and each is shown below
to change no port of ``wgrad_top``, for any traffic that keeps to the
interface document. They are the survivors of the draws of
``signoff/wgrad_top.toml`` (the tile's draw mutates all eight tiles at once),
named by place and change as the check names them. The tile's bench catches
every mutant of the tile's own draws, 30 of 30 and 20 of 20 (run 29).

======= ======= ============================ =====================================================  ========
Level   Draw    Place                        Change                                                 Argument
======= ======= ============================ =====================================================  ========
top     all     ``rtl/pe_column.sv:27``      ``gen_tile[5].u_tile.column[0].u_pe.reset_n`` stuck    A
                                             at 1
top     control ``rtl/pe_column.sv:27``      ``gen_tile[2].u_tile.column[2].u_pe.reset_n`` stuck    A
                                             at 1
======= ======= ============================ =====================================================  ========

The check also proves two mutants of the control draw equivalent (run 32):
``rst_n`` stuck at 1 in the logic of ``u_west_ports.op_valid_q``
(``rtl/west_ports.sv:87``, argument C) and ``control_q[s] <= '0`` stuck at 1
in ``array_feed`` (``rtl/array_feed.sv:50``).

The arguments rest on these facts of the reset and the pipeline.

- A core reset holds every tile's ``rst_n`` low for at least four cycles,
  because ``clock_reset`` holds any reset for four cycles from the cycle in
  which it is first seen (section 7.2), and every tile takes its copy at the
  same edge as the top's core units.
- A tile's input register clears ``input_valid`` and ``input_load`` with
  ``rst_n`` itself, so from the first edge of a reset no PE column sees a
  valid phase. A tile's gradient and activation controls come from the
  previous tile's input register, or from the issue register in
  ``array_feed`` for tile 0, which are cleared at the same edges.
- The first phase after a reset reaches tile 0's input register no earlier
  than the tenth edge after the reset ends (port register, credit, token
  write, sequencer start, SRAM read, read data register, issue register,
  tile input), and its first bank write comes seven edges after that
  (section 5). A PE column's valid input is therefore low for at least
  thirteen cycles around every reset.
- The tile's drain and the block buffer are reset with the PE columns, so no
  block whose drain has started leaves after a reset.
- An accumulator bank is read only by a token whose first flag is clear, and
  the first token of every segment writes each of its phase's banks before
  such a read. A shadow bank is read only by a drain, which starts with the
  last token of a segment, and that token writes every shadow bank of the
  tile before the drain reads it (section 5).

A. The reset copy ``reset_n`` of a PE column clears the valid pipeline
``valid_stage`` and the two bank write enables. Stuck at 1, or lost as the
condition of ``valid_stage`` alone, it lets the phases that were in the
column's pipeline when the reset began go on to write their accumulator or
shadow banks, where the design drops them. These are up to five writes, the
last at the seventh edge from the reset's first. With the write enables still
reset, at most one write is left, at that edge and only after a reset of four
cycles. After that the valid pipeline holds only zeros, as in the design,
because its input has been low since the reset's first edge. A bank written
in this way is written again by the first (accumulator) or last (shadow)
token of the next segment before anything reads it, and the blocks that were
in drain are discarded, so no port can show the difference.

B. ``input_load`` registers ``act_in_load`` and drives only ``act_out_load``,
the activation load of the next tile. Tile 7's ``act_out_load`` is open in
the top. Stuck at 1, it makes tile k + 1 load its activation word at every
edge from tile k's register. Outside a reset, tile k's word changes only at
an edge where its ``act_in_load`` was high, and its ``input_load`` is then
high in the next cycle, so tile k + 1 takes the new word at the same edge in
both designs, and at every other edge the mutant reloads the word that it
already holds. In the first cycle of a reset tile k can still load a new
word while its ``input_load`` is cleared, and only the mutant passes that
word on. It then differs until tile k + 1's next load, which comes with
phase 0 of the next token, in the same cycle as that token's first use of
the word, while every phase in flight at the reset is dropped (argument A's
facts). At the tile's own ports the mutant shows on ``act_out_load``,
which it holds high, but no port of the top follows tile 7's
``act_out_load``.

The tile's bench checks ``act_out_load`` at every edge and catches the
mutant. Argument A rests on the top's sequencer, which starts every segment
after a reset with a first token. At the tile's own ports a segment can go
on after a reset, and the run ``test=resume`` then reads the banks that a
stale write changes, so the tile's bench catches the mutants of argument A
in the tile's draws too. Run 27 judged the tile's draws by the top's bench,
with the tile's bench as an extra one, at 30 of 30 and 16 of 20 (15 of 20
by the top's bench alone). With the tile's bench as its own, run 29 caught
30 of 30 and 20 of 20, and the top's bench added no mutant and no line or
branch of coverage.

C. ``op_valid_q`` in ``west_ports`` marks a beat taken at the last edge. Its
reset would matter only if a beat were taken at an edge of a core reset.
``op_ready_q`` also takes ``core_port_reset_n`` and is cleared one edge
before the core's reset begins (section 7.2), so no beat is taken at the
first edge of the reset or while it lasts, and ``op_valid_q`` takes 0 at
every edge of the reset with or without its reset. The mutant changes no
register.

The run ``test=short_reset,reset_flight`` drives the pattern that arguments
A and B turn on: a core reset with the tokens of a segment in the tiles, at
each of 20 offsets from the segment's first beat and with ``rst_n`` low for
one, two, four and six edges, and the source offering again before the
core's reset ends, so that its first beat is taken in the first cycle after
it. The mutants of the table, and the five of the tile's draw that survived
the top's bench in run 27, pass that run, as the arguments say.

10.3 Register copies
--------------------

Synthesis and placement copy a register whose output has more than 32
readers (section 9.4), and each copy drives a group of those readers. A copy
has its original's data, clock and scan enable, but a scan input of its own,
because the chains are stitched by location (section 7.3) and the copy takes
its own place in a chain. The equivalence of each level's final netlist with
the RTL merges every copy into its original, which is sound when a copy takes
its original's value at every edge in function mode. For every copy the
properties in the following table are proved, with every other register,
clock gate and macro cut to free inputs and each copy reading its original's
state.

========================================= ============== ====================
Property                                  Inputs held    Proved by
========================================= ============== ====================
Data, clock and scan enable cones equal   none           copies job
to the original's
Scan enable of the copy and of the        ``scan_en``    select job
original low                              low
Scan flop takes its scan input only while none           next state in the
its scan enable is high                                  cell library
========================================= ============== ====================

With ``scan_en`` low, in function and in capture, a copy that holds its
original's value therefore keeps it at every edge, and no copy reads its
scan input. In the equivalence runs on a build before run 24 the top held
227 copies (454 scan enable pins proved low) and the tile 132 (264), and all
jobs were proved at both levels. In shift a copy takes the bit of its own
chain, as the scan shift check of all 36 chains covers, so after a scan load
it may differ from its original.

These proofs carry agreement from one edge to the next but cannot start
it, and a scan load leaves each copy with its own chain's bit. The copied
registers without a reset are listed in the following table, from the copy
maps of the placement stage and of synthesis for the layout of release 1.2.
Each is a plain flip-flop that takes new data at every ``clk`` edge, with no
enable and no clock gate. Every other copied register is cleared by a reset.

============ =============================================== ========== ====== =================================
Level        Register                                        Originals  Copies Data
============ =============================================== ========== ====== =================================
Tile         ``column[j].u_pe.read_select``                  32         32     phase and first flag, stage 2
Tile         ``column[j].u_pe.u_add.order_shift[k][4]``      23         23     alignment shift
Tile         ``column[j].u_pe.u_add.sum_leading_zeros[2]``   16         16     leading zero count
Tile         ``column[j].u_pe.u_multiply.reduce_zero``       8          8      zero operand flag
Tile         ``u_drain.reset_walk_n``, ``reset_select_n``    2          2      ``rst_n``
Top          ``u_clock_reset.core_copy_n``                   1          9      held core reset
Top          ``u_clock_reset.cfg_reset_n``                   1          2      held configuration reset
Top          ``u_block_buffer.stage_cut``                    4          5      cut-through issue, which reads
                                                                                ``stage_valid`` (copied, reset)
============ =============================================== ========== ====== =================================

``make check-copy-reset`` shows that every copy equals its original once
both resets have been held, whatever the registers held before. It runs
each level's final netlist with the kit's cell functions from three random
start states, one value drawn for every register as a scan load may leave
it, with ``scan_en`` and ``test_mode`` low. ``rst_n`` and ``cfg_rst_n`` are
held low for eight ``clk`` edges and then released, the other inputs take
random values at every edge, and each copy is compared with its original
after every edge from the eighth reset edge through 2,000 further edges. The
top runs with the tile's netlist in all eight tile instances and checks
their copies too. On the layout of release 1.2 (run 29), 61 to 65 of the
tile's 132 pairs and 633 to 653 of the top's 1,281 differed at the start,
and all were equal from the first edge (tile) and from the fourth edge at
the latest (top). A tile copy whose data input was replaced by its own
output failed the check (``tests/cases/checks/copy_reset_hold``). The check
samples three start states and does not prove the others. That all agree
rests on the structure above, which a copy that is not written at every
edge, or that holds its value without a reset, would break.

The scan input cone of a copy is not compared with its original's, because
the chains are stitched by location and a copy's scan input is the previous
stage of its own chain. What is proved is that the scan input goes unread
with ``scan_en`` low (select job), and the shift through every chain is
covered by the scan shift check. The scan enable cone of every copy is
compared with its original's in the copies job.

11 Functional ECO
=================

A functional change to a top that is laid out and released is made either
by a new layout run of the top or as an ECO on its routed database. The ECO
flow edits the released netlist by the cones that a synthesis of the changed
RTL gives, places the new cells in free sites, routes them incrementally, and
signs off the changed top with a frozen list of the released cells. It made
``INF_COUNT`` on the top of release 1.3. Its scripts, patches and bad cases
(``eco/``, ``flow/eco/``, ``scripts/eco_patch.py``, ``scripts/eco_frozen.py``,
``signoff/wgrad_top_eco.toml`` and ``tests/cases/eco_*``) run at commit
0c05fae and are kept outside the build and CI. The top's RTL now holds
``INF_COUNT``, and its layout is a new run of the whole flow.
