.. ----------------------------------------------------------------------------
.. 04_top_clock_tree.rst
.. Top clock tree against the skew sub-budgets
.. ----------------------------------------------------------------------------

=============================
Run 04: top clock tree
=============================

The top's tree is built at stage 6 (``make cts-top``) with LVT buffers from
BUFx4 to BUFx16f, a skew bound of 25 ps, 45 ps of slew at the register pins
and wires estimated on M5. The tiles are sinks with the insertion delay of
their Liberty views, so the tree reaches each tile's pin early by the tile's
own latency. The SRAM clock pins are taken off the clock net before the tree
and hung on the register tree after it. The constraints are then read again
with the tree built, and setup and hold are repaired at SS and FF together.
The stage prints the budgets of the specification with
``flow/top/clock_report.tcl``.

Three problems were met on the way.

* The tree builder sized the divider's clock gate up to ICGx8DC_ASAP7_75t_L,
  and the constraints, which find that gate by its cell, then failed to read
  (``expected one divider clock gate, found 0``). The gate is now under
  ``set_dont_touch`` through the tree.
* With each SRAM buffer hung beside the nearest register leaf, the SRAM pins
  were clocked 10 to 32 ps after the register mean at SS, and hold repair
  took 2,648 buffers, most of them on SRAM inputs and in the SRAM channels.
  On that floorplan, hanging the buffer one level higher gave 1,810 and two
  levels higher 1,528, with the SRAM pins clocked before the registers. That
  also eases the SRAM read paths. The write paths, which are short, keep
  their setup slack. Two levels are kept.
* The first report counted the SRAM clock pins as registers, since their
  Liberty views do not mark them as macros, and gave a register skew of
  85 ps. The report now leaves SRAMs and tiles out of the register set.

The budgets at the end of the stage, on placement estimates, are given in
the following table. Tile registers are counted as the tile's pin arrival
plus its own latency from the clock tree path arcs of its Liberty view.

=============================================== =========== ========== ==========
Budget                                          Limit       SS         FF
=============================================== =========== ========== ==========
Skew of the top's registers (clk)               (none)      43.1 ps    37.0 ps
Port registers from the mean of their clock     30 ps       +24.7 ps   +22.6 ps
Adjacent tiles, largest step                    30 ps       4.8 ps     5.3 ps
Skew across the hierarchy                       120 ps      72.6 ps    54.7 ps
SRAM clock pins from the register mean          (on tree)   -85 to -24 -53 to -18
Tile pin arrival                                            151 to 162 95 to 109
=============================================== =========== ========== ==========

Each tile's clock pin has a tap of its own, a leaf buffer of the tree with
that pin as its only load, in the north strip above the tile. The tree has
3,664 sinks, 257 buffers and a depth of 4 to 10. Repair after the tree gave
setup +37.3 ps at SS and hold +26.1 ps at SS and +15.0 ps at FF on the
estimates, with 1,904 hold buffers. These are the figures of the final
floorplan of run 05.

Not checked here: the budgets on extracted wires, which the final stage
reports (run 05), and the flat timing of the top with the tiles' netlists.
