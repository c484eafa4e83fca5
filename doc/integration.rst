.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the engine macro
.. ----------------------------------------------------------------------------

=====================================
Abutment-WGRAD integration notes
=====================================

1 Macro
=======

``wgrad_top`` is a hard macro of 539.082 x 193.050 um (specification, section
8.2) and one of the 64 engines of the accelerator. It has no connection to the
other engines. It holds eight copies of the hardened tile ``wgrad_tile`` and
fourteen SRAMs, and is delivered with the views listed in section 8. The ports
and their protocols are specified in the interface document. Figures below
name their source: the specification, the constraints in ``constraints/``,
the flow settings in ``flow/top/settings.tcl``, or the run that measured
them.

2 Placement
===========

2.1 Orientation and grid
------------------------

The macro is placed in R0 only. A mirror or a rotation would turn its west to
east data flow away from the neighbours of section 2.2, and would move its
supply straps off the bump grid. The origin must lie on the chip's bump grid,
so that VSS bumps fall at multiples of 50 um from it in x and y and VDD bumps
25 um off in both (section 3).

The abstract blocks M1 to M9 over the whole die, so no chip wire crosses the
macro. Its pins sit on the die edge. The top keeps cells 2.16 um from the west
and east edges of its own macros and 1.08 um from their north and south edges
(``flow/top/settings.tcl``), and a halo of the same kind is suggested around
this macro.

2.2 Edges
---------

Each edge faces the neighbour that its budget assumes, as shown in the
following table. Pin counts are those of the abstract, 607 in all (run 27).

====== ======= ======== =====================================================
Edge   Layer   Pins     Ports and neighbour
====== ======= ======== =====================================================
West   M6      228      ``w_*``, the sorter, which abuts the macro
East   M6      195      ``e_*``, the reduction fabric, a cluster away
North  M5      184      ``axi_*``, ``clk``, ``rst_n``, ``cfg_rst_n``,
                        ``cfg_phase``, ``test_mode``, ``scan_en``, ``scan_*``
South  none    0        No pins
====== ======= ======== =====================================================

``clk`` stands at x = 269.580 um, the middle of the north edge. The AXI4-Lite
pins lie between x = 2.7 and 126.1 um, above the north-west region, and the
scan pins are spread along the whole north edge (final DEF of the build named
in section 8).

3 Power
=======

3.1 Grid and bumps
------------------

The macro is fed from bumps at a 50 um pitch for each rail, placed straight
on its M9 straps. M8 and M9 carry power alone. The supply pins of the abstract
are the M9 straps, which run north to south over the full height of the core.
The grid is given in the following table (specification, section 8.4).

======== ================================= ====================================
Layer    Straps                            Role
======== ================================= ====================================
M9       1.5 um, each rail every 5 um,     Supply pins, under the bumps
         VSS at x = 5i um, VDD at
         x = 2.5 + 5i um
M8       1.5 um, each rail every 5 um      Spreads current west to east
M7       0.544 um, every 5.4 um            Joins the tiles' M6 straps
======== ================================= ====================================

VSS bumps stand at (50i, 50j) um from the macro's origin and VDD bumps at
(25 + 50i, 25 + 50j) um, each pad 16 um wide, so that three VSS straps or two
VDD straps lie under each pad. The feed points of the top's sign-off
configuration place 44 VDD bumps (11 columns by 4 rows) and 30 VSS bumps
(10 columns by 3 rows) on the macro.

3.2 Static IR drop
------------------

The static IR-drop budget is 3% of the supply per rail, shared as 0.5%
inside each tile and 2.5% in the top, because the drops add. The grid was
sized for 4 mW in each SRAM. The whole sign-off runs of release 1.4 (run
32) measured 0.438% (VDD and VSS) in the tile and 1.034% (VDD) and 2.327%
(VSS) in the top. The top's figures rest on about twice
the SRAM power of the specification (section 3.3), so they are stricter
than the grid's design point. With each SRAM at 4 mW the top's drop is
estimated at 1.0 to 1.5% on VSS and at most about 0.7% on VDD (section 3.3).
The top's VSS drop is largest at the block SRAMs on the east edge, whose
nearest VSS bump column lies about 30 um west of them, so a bump map that
moves that column needs the drop checked again. The drop in the chip's bumps
and package is not part of these shares.

The macro's decaps hold a small part of the charge that it draws in one
cycle (specification, section 8.5), and the drop within a cycle is not
analysed, so the chip's own decoupling must cover it.

3.3 Power and supply current
----------------------------

The power of the macro is taken from the workload's activity on the routed
netlists (specification, section 10.1) at each corner by ``make
integration-figures``, on the layout of release 1.4 (commit 491dbb4, run
32). Every cell
of the top and of the eight tiles is counted from its own routed netlist and
extraction with its activity in the run, and the SRAMs from their
typical-only views at every corner, so all power and current figures are
estimates. The run has no cell delays, so glitches are not counted. The
current is the power divided by the corner's supply, which is the nominal
voltage of its Liberty files, and the same current flows in VDD and in VSS.
The figures are given in the following table.

======== ======== ========== ========== ========== ========== ==========
Corner   Supply   Top cells  SRAMs      Tiles      Macro      Current
                  (mW)       (mW)       (mW)       (mW)       (mA)
======== ======== ========== ========== ========== ========== ==========
SS       0.63 V   17.27      60.10      121.27     198.63     315.3
TT       0.70 V   20.84      60.10      145.06     226.00     322.9
FF       0.77 V   26.91      60.10      191.01     278.01     361.1
======== ======== ========== ========== ========== ========== ==========

FF is the corner of highest power. Spread evenly over the bumps of section
3.1, its 361.1 mA gives 8.2 mA for each of the 44 VDD bumps and 12.0 mA for
each of the 30 VSS bumps.

The sign-off power check of run 32 gave 283.2 mW at TT, 57.2 mW (25.3%) more
than the TT figure above. The tiles are counted alike (each at its own run's
18.23 mW in the sign-off), and the difference lies in the SRAMs, as in
run 27, whose power check gave 280.5 mW and whose analysis of it follows. The sign-off
configuration's locked limits give each SRAM macro 4 mW
(``power.macro_mw``), and the sign-off command adds that value to the
instance's own power rather than using it in place of it. Each SRAM is
therefore taken at its typical view's power plus 4 mW. In run 27 the
typical views give the fourteen SRAMs 60.49 mW at the workload (6.63 mW for
each block SRAM, 3.38 to 3.42 mW for each buffer SRAM, in the power check's
instance report), and the 14 x 4 mW added make 116.49 mW, the 116.5 mW that
the power check and the drop analysis take (10.63 mW for each block SRAM,
7.38 to 7.42 mW for each buffer SRAM). The 60.10 mW of the table above
comes from the project's own activity run and lies 0.39 mW under the
sign-off's.

The sign-off's power and drop figures of the top therefore rest on 116.5 mW of
SRAM power, about twice the 56 mW of the specification's 4 mW for each SRAM,
and are stricter than the specification. The limits are locked, and a check
stricter than the specification needs no entry in ``signoff/pending``. The
figures with each SRAM at 4 mW are given in the following table. The power is
the sign-off's or the table's above with the SRAM share replaced by 56 mW. The
drop is estimated by hand from the drop maps of run 27 (``ir/VSS.voltage.csv``
and ``ir/VDD.voltage.csv`` of the sign-off run), because the analysis runs
only within the sign-off command and took 26 minutes. The drop at any point is
a sum of the instance currents, each with a weight of zero or more, so it can only
fall when the SRAMs draw less, and no instance's current falls below 0.376 of
its value (a block SRAM's 4 mW against its 10.63 mW), so neither does the
drop. The region east of the tile row draws 46.5 mW in the analysis (42.5 mW
in the block SRAMs, 4.0 mW in cells) and would draw 20.0 mW, 0.430 times as
much. Its drop is taken as the drop at the tile row's east edge beside the
nearest bump row (6.4 mV on VSS at x = 510 um, y = 50 um, and 2.4 mV on VDD at
y = 100 um), kept as it is, plus the rest scaled by 0.430. The lower figure
scales the whole drop by 0.430. The worst drop west of the tile row (7.75 mV
on VSS, 5.07 mV on VDD) would also fall, with the buffer SRAMs.

=============================== ==================== =========================
Figure                          Run 27               Each SRAM at 4 mW
=============================== ==================== =========================
SRAM power                      116.5 mW             56.0 mW
Power at TT, sign-off           280.5 mW             220.0 mW
Power at FF, table above        276.55 mW (SRAMs     272.45 mW (353.8 mA)
                                60.10 mW)
Static drop, VSS                2.321% (16.2 mV)     1.0 to 1.5% (7.0 to
                                                     10.7 mV), estimate
Static drop, VDD                1.155% (8.09 mV)     at most about 0.7%,
                                                     estimate
=============================== ==================== =========================

The estimate with each SRAM at 4 mW rests on the layout and the drop maps of
run 27 and was not made again for release 1.4, whose sign-off drop (2.327%
on VSS, 1.034% on VDD, run 32) lies within 0.01 point of run 27's on VSS and
below it on VDD. With the
sign-off's SRAM figure in place of the typical views' in the corner table,
the macro would draw 334.4 mW at FF (434 mA), with the SRAMs at 116.5 mW
in the sign-off of run 32.

The drop analysis of run 32 gives the current through each bump. It fed every
cell and macro with its power from the sign-off power check at TT, so it
gave each SRAM its typical view's power plus 4 mW. The current of a bump is
the sum over the grid resistors that leave its feed points, and the bumps of
each rail carry 404.6 mA in all, the analysis' whole current. The
highest currents, and those scaled to FF by the ratio of FF's current to TT's
in the table above (1.118), are given in the following table. The scaled
figures keep the sign-off's SRAM power and assume that the distribution over
the die does not change with the corner. The SRAMs' power does not grow with
the corner, so the scaling slightly overstates the bumps next to them.

====== ================ ================= ================ ================
Rail   Bumps            Mean, TT analysis Highest, TT      Highest, scaled
                                          analysis         to FF
====== ================ ================= ================ ================
VDD    44               9.2 mA            20.0 mA at       22.4 mA
                                          (525, 125) um
VSS    30               13.5 mA           28.7 mA at       32.1 mA
                                          (500, 100) um
====== ================ ================= ================ ================

The highest currents lie in the east column of each rail, next to the block
SRAMs, as the drop does (section 3.2).

4 Clocks
========

4.1 Core clock
--------------

``clk`` is the only clock input. It runs at 833 ps in func and 10 ns in shift,
with 25 ps of setup and 8 ps of hold uncertainty in both modes
(``constraints/``). The chip declares ``clk`` at the macro pin. Inside the
macro the registers on port paths lie within 30 ps of their mean arrival, and
all registers within 120 ps of each other (specification, section 9.5). The
port budgets of section 7.2 count from that mean, which the timing models
place behind the clock pin as internal latency.

4.2 Configuration clock
-----------------------

The macro makes ``cfg_clk`` itself, by a clock gate on ``clk`` whose enable is
the divider register, and shows its phase on ``cfg_phase``. ``cfg_clk`` rises
on every second rising edge of ``clk``, at the end of each ``clk`` cycle in
which ``cfg_phase`` is high. The macro's own SDC declares it as a generated
clock on the gate's output. The timing models have no such pin, so their
AXI4-Lite arcs are given against ``clk`` (sections 4.3 and 7.1).

4.3 AXI4-Lite master on clk
---------------------------

The AXI4-Lite port is sampled on ``cfg_clk`` edges only. A master that runs on
``clk`` must change the macro's AXI4-Lite inputs only on a ``clk`` edge that
ends a cycle in which ``cfg_phase`` is high, and must sample the macro's
AXI4-Lite outputs only on such an edge (interface, section 7.2). Under that
rule the paths between the master and the macro are two ``clk`` cycles long,
and the chip's timing may declare a multicycle path of two for setup and one
for hold on them, from the AXI4-Lite inputs and to the AXI4-Lite outputs. The
exception is true only for a master that keeps the rule, which the macro's
testbench asserts for its own master. A master that changes its outputs on
any other edge needs the single-cycle path, which leaves it 84 ps, so it must
not be given the exception.

5 Resets
========

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each
passes a two-stage synchronizer on ``clk`` inside the macro, and ``cfg_rst_n``
also a second one that gates the AXI4-Lite outputs, so ``clk`` must run while
either is asserted. Inside the macro the path from each pin to its
synchronizer is bounded at 833 ps (``constraints/``), and the pins have no
hold requirement. What each reset does alone is given in the following table
(interface, section 5).

============= ==================================== ===============================
Reset         Resets                               Leaves running
============= ==================================== ===============================
``rst_n``     West ports, token buffer, descriptor ``cfg_clk``, ``cfg_phase``,
              queue, sequencer, array, block       the AXI4-Lite port and every
              buffer, ``STALL_COUNT``              configuration register
``cfg_rst_n`` AXI4-Lite port, ``CONTROL``,         The core, whose traffic goes on
              ``BLOCK_COUNT``, ``NAN_COUNT``,
              ``INF_COUNT``, ``cfg_phase``
============= ==================================== ===============================

Counted from the first ``clk`` edge E that samples a reset pin low, its domain
is in reset at edge E+3, and no port of that domain transfers from E+3 on
while the reset is in effect. For the core reset ``w_op_ready``,
``w_desc_ready`` and ``e_valid`` are low from E+3. For the configuration reset
E is the edge at which the configuration reset's synchronizer first samples
the pin low, which the configuration registers and ``cfg_phase`` follow;
``cfg_phase`` is 0 at every edge from E+3 on, so no request is taken and no
response is given from E+3 on. The AXI4-Lite ready and valid outputs are 0
from E+3, or from E+4 where the port's own synchronizer takes the pin one edge
after the configuration reset's. A low level seen at a single edge still holds
its domain in reset for four cycles, at edges E+3 to E+6.
Counted from the first edge R that samples ``rst_n`` high, the core is out of
reset at edge R+3, and ``w_op_ready`` and ``w_desc_ready`` can take a transfer
again from R+4. After ``cfg_rst_n`` the AXI4-Lite port takes a request from
R+4, the first ``cfg_clk`` edge after the reset (interface, section 5.2).
With both asserted the whole macro is reset, and they may be
released in either order.

6 Scan
======

6.1 Chains
----------

The macro is full scan with 36 chains, each from ``scan_in[i]`` to
``scan_out[i]``. In shift mode ``test_mode`` and ``scan_en`` are both 1 and
``clk`` runs at up to 100 MHz. ``test_mode`` holds the divider's clock gate
open, so the configuration registers shift on every ``clk`` edge, and
``scan_en`` holds every bank clock gate open. In capture mode ``test_mode`` is
1 and ``scan_en`` 0, at the shift clock. In func both are 0. ``scan_en`` is
timed as data in shift, with 4.0 ns of the period outside. ASAP7's scan
flip-flop has only an inverted output, so the data inverts along a chain. The
chains of release 1.4 are listed in the following table, as the scan chain
trace (``make check-scan-shift``) gave them on its layout (run 32). The
top's chains are stitched by location, so their lengths change with each
layout of the top. The trace also finds every scan flip-flop of a level on
a chain, 5,660 in each tile and 3,712 in the top.

============ =============== ========== =============================
Chains       Runs through    Stages     Inversions from scan in to
                                        scan out
============ =============== ========== =============================
4k           Tile k          1,415      as many as stages
4k + 1       Tile k          1,415      as many as stages
4k + 2       Tile k          1,415      as many as stages
4k + 3       Tile k          1,415      as many as stages
32           Top             869        as many as stages
33           Top             870        as many as stages
34           Top             870        as many as stages
35           Top             1,103      as many as stages
============ =============== ========== =============================

A full load takes 1,415 shift cycles, the length of the longest chain. In
the top, chain 35 holds the north strip and the east region, and no chain
ends on a synchronizer's first stage.

6.2 Scan enable and capture
---------------------------

``scan_en`` enters on the north edge and drives the scan enable of every
scan flip-flop and the test enable of every bank clock gate through a
buffered tree. Shift times it as data, with 4.0 ns of the 10 ns period
outside, like the other inputs, and function mode holds it low. In flat
timing of release 1.4 (run 32) its worst setup slack in shift was
+4,151.9 ps at SS and its worst hold slack +48.0 ps at FF, with the slowest
transition on its tree 250.0 ps at SS against the 320 ps limit. Changed
4.0 ns after a ``clk`` edge, it therefore settles at every scan flop with
4.15 ns to spare at SS.

Its insertion delay was measured by ``make integration-figures`` in flat
timing of the same layout in shift, on the sign-off runs' netlists and
parasitics of run 32, from the ``scan_en`` pin to the SE pin of every scan
flip-flop and bank clock gate, with the constraints' derates. Each tile
holds 5,725 of these pins, one for each of its 5,660 registers and 65 bank
clock gates, and the top 3,712, one for each of its registers, since it has
no bank clock gate. The delays are given in the following table.

======== ========= ========== ============ ============ ===================
Corner   Part      SE pins    Earliest     Latest       Slowest transition
======== ========= ========== ============ ============ ===================
SS       Top       3,712      159.3 ps     1,726.9 ps   250.0 ps
SS       Tiles     45,800     279.9 ps     1,314.8 ps
FF       Top       3,712      85.9 ps      935.8 ps     137.2 ps
FF       Tiles     45,800     151.7 ps     727.8 ps
======== ========= ========== ============ ============ ===================

``scan_en`` settles at every scan enable 1,726.9 ps after it changes at the
macro's pin at SS, the latest arrival, at a block buffer register of the
top. The slowest transition is that of the whole tree at each corner, at a
sequencer register's SE pin at SS and a descriptor queue register's at FF,
against the 320 ps limit.

Capture (``test_mode`` 1, ``scan_en`` 0) is clocked at the shift clock,
10 ns, and not at speed. With ``test_mode`` high the divider's clock gate is
open, so the configuration registers take every ``clk`` edge. The top's
sign-off times capture as a mode of its own. In flat timing of the same
layout its worst setup slack was +379.6 ps at SS (a reset path bounded
from the pin) and its worst hold slack +11.6 ps at FF.

6.3 After a scan test
---------------------

A scan load leaves every register with a chain's bit, and a register copy
(specification, section 10.3) may then differ from its original. Function
mode must therefore begin as follows.

1. ``test_mode`` and ``scan_en`` are driven low, and ``clk`` runs at its
   function period or slower.
2. ``rst_n`` and ``cfg_rst_n`` are held low together for at least eight
   ``clk`` cycles. They may then be released in either order (section 5).

After these eight cycles every register copy equals its original, as ``make
check-copy-reset`` shows on the final netlists from random start states
(run 29), and the reset registers hold their reset values. The registers
and memories in the following table have no reset and hold undefined data
until the design writes them, a register its bit of the scan load. Each is
written before it is read in normal operation, so none of them needs a value
from the test.

========================================= =========================================
Registers                                 First written after the reset
========================================= =========================================
PE accumulator and shadow banks           By the first and last token of a segment
PE and tile data pipelines, drain lanes   At every edge
Activation words of the tiles             At the next token's first phase
Token buffer and block buffer SRAMs       By the beats and blocks that use them
========================================= =========================================

7 Timing
========

7.1 Corners and derates
-----------------------

The timing models are written for the corners in the following table. The
kit has one set of RC rules, and the sign-off command has no minimum or
maximum RC view for it, so one nominal extraction of the final layout serves
SS, FF and TT, and no corner has an RC corner of its own.

====== ========= ============ ========================================
Corner Supply    Temperature  Use
====== ========= ============ ========================================
SS     0.63 V    100 C        Setup
FF     0.77 V    0 C          Hold
TT     0.70 V    25 C         Power and clock slew
====== ========= ============ ========================================

Hold at FF is timed on nominal wires, with the 5% early net derate and the
8 ps hold uncertainty. The margin left for faster wires is the smallest hold
slack at FF, +11.6 ps in the top's sign-off timing and in flat timing of run
32. A chip that signs off hold with a minimum-RC extraction must time the
macro's port paths on its own extraction.

The models hold the macro's internal clock latency and the clock pin's load,
but neither the uncertainty nor on-chip variation. The chip applies its own
uncertainty, and a derate of 0.95 early and 1.05 late on the macro's cell
delays as on its own cells, which is what the level's own constraints do to
the tile's model. Inside the macro the SRAMs, which have typical views only,
take the derates of specification section 9.1 instead: 1.53 on their late
clock-to-output and on their setup and hold requirements, and 0.70 on their
early clock-to-output. The models of func and shift are separate files,
with the same pins. A shift model is written with ``test_mode`` held at 1
and ``scan_en`` free, so it holds the arcs of capture too, and serves both
modes.

The shift SDC of release 1.1 holds ``test_mode`` and ``scan_en`` at 1. In
OpenSTA with the kit's Liberty, a clock gate (``ICG*``) whose test enable
``SE`` is held at 1 passes no clock edge, so every register behind a bank
clock gate or the divider's clock gate would be unclocked and its paths
untimed. The hand-off shift SDC therefore ends with ``set_case_analysis 0``
on the ``SE`` pin of every clock gate, which leaves each gate to its enable
and lets the clock through on the same arcs. A timer that reads the netlist
with the kit's Liberty must keep those lines. A timer that does propagate
the clock through a gate held open may drop them, and must then show that
no register is left unclocked. In either case the shift run must report no
unclocked register and no unconstrained endpoint before its slack is used.

Every AXI4-Lite arc is given against ``clk`` and is timed with the two-cycle
exception of section 4.3. In func the macro's own run times these ports on
``cfg_clk``, whose port delays count from the clock gate's output. There the
launch and the capture of a port path both pass the gate, and the timer
credits the early and late spread of the gate's latency back as reconvergence
pessimism, so that a port delay counts from the same gate edge as the
register inside. Moved onto ``clk`` with the latencies of the SDC header, an
input's ``-max`` delay takes the early latency and its ``-min`` delay the late
one, and an output's ``-max`` delay loses the late latency and its ``-min``
delay the early one: each counts from the edge that the register inside sees,
as the model's arc does. The models do not carry the 833 ps
bound from ``rst_n`` and ``cfg_rst_n`` to their synchronizers, because that
bound counts from the pin without the clock's latency. The chip times the
reset inputs as asynchronous ones.

7.2 Port budgets
----------------

Each port's budget counts from the mean clock arrival at the macro's
registers, not from the clock pin. The budgets are given in the following
table (specification, section 9.2). Every input is driven by a
BUFx4_ASAP7_75t_L and every output loaded with 10 fF.

==================== =================== =========== ===================
Ports                Func                Clock       Shift
==================== =================== =========== ===================
``w_*``              333 ps              ``clk``     4.0 ns
``e_*``              375 ps              ``clk``     4.0 ns
``axi_*``            917 ps              ``cfg_clk`` 4.0 ns
Other inputs         333 ps              ``clk``     4.0 ns
Other outputs        375 ps              ``clk``     4.0 ns
==================== =================== =========== ===================

The hand-off SDC writes each budget as a plain port delay, which adds the
arrival of a register near the mean to the budget for an input and takes it
off for an output. The arrival differs by corner, so there is one SDC for each
mode and corner, and its header gives the register and the arrival used. A
delay on ``cfg_clk`` counts from the clock gate's output, whose own latency
the header also gives.

8 Views
=======

``make handoff`` writes the views of both levels to ``build/handoff/LEVEL/``
from the final databases of the build, and ``make handoff-check`` checks
them. The views of ``wgrad_top`` are listed in the following table. The tile's
are named alike, and its functional models and abstract are those that the
top was built with.

============================== ==================================================
File                           Contents
============================== ==================================================
``wgrad_top.gds``              Merged layout, with every cell resolved and the
                               SRAMs as empty cells (the kit has no SRAM layout)
``wgrad_top.lef``              Abstract: size, pins, obstructions, supply pins
``wgrad_top.v``                Final netlist, with taps and fillers
``wgrad_top_logic.v``          Final netlist without taps, fillers and decaps
``wgrad_top_ss.spef``          Parasitics of the one nominal extraction, for SS
``wgrad_top_ff.spef``          The same extraction, for FF (the kit has no RC
                               corners)
``wgrad_top_MODE_CORNER.lib``  Timing model, func or shift, at SS, FF or TT
``wgrad_top_MODE_CORNER.sdc``  Stand-alone constraints, func or shift, at SS,
                               FF or TT
============================== ==================================================

The checks are listed in the following table. Each was seen to fail on a bad
input kept in ``tests/cases/handoff/`` (``make handoff-cases``).

================ ================================================================
View             Check
================ ================================================================
GDS              One top cell, no cell referenced and not defined, no empty cell
                 but the SRAMs, every master of the final DEF present
LEF              Size equal to the outline of specification section 8.2, pins
                 equal to the final DEF's in name, direction, layer and edge,
                 supply pins on the level's top supply layer, M1 to the supply
                 layer blocked
SDC              No file sourced and no reference pin. Read with the logic
                 netlist, the parasitics and the models below it, every name
                 matches an object, no endpoint is unconstrained, and every
                 port's slack equals that of the level's own constraints
                 within 0.05 ps
Liberty          In a wrapper with the SDC's drivers and loads, every port's
                 setup and hold slack is within 5 ps of the level's own run,
                 at every mode and corner
================ ================================================================

The clock arrival at the registers on port paths is reported beside the
Liberty check, for the model, the level's own run and the flat design, at
each corner. The level's own run, which the model matches port by port, must
give its port registers the flat design's mean arrival within 5 ps, early and
late, at the top and at each tile instance. The model column gives the
model's internal latency, which a timing model holds as one range for all
its registers, and is not judged.

The views of record and their checks come from release 1.4, as shown in the
following table.

=========================== ==========================================================
Item                        Value
=========================== ==========================================================
Commit                      491dbb4, release 1.4, built from a clean checkout
Tile sign-off run           run 32, SIGNOFF PASS, 27 checks
Top sign-off run            run 32, SIGNOFF PASS, 29 checks
``make handoff``            run 32, 18 views of each level
``make handoff-check``      run 32, 164 items passed; the models within 0.65 ps
                            (tile) and 1.15 ps (top) of each level's own run
=========================== ==========================================================

The tile's views are written on the tile's final extraction, which is the
sign-off run's, and the top was built and signed off with them.
