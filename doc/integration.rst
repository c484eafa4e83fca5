.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the engine macro
.. ----------------------------------------------------------------------------

=====================================
Abutment-WGRAD integration notes
=====================================

1 Macro
=======

``wgrad_top`` is delivered as a hard macro with its GDS, abstract LEF, netlist,
SDC for each mode, and Liberty views at SS and FF. It is one of 64 engines of
the accelerator and has no connection to the others. The ports and their
protocols are specified in the interface document, and the timing budgets in
the specification, section 9.

2 Clocks and resets
===================

``clk`` is the only clock input. The macro makes ``cfg_clk`` internally and
gives its phase on ``cfg_phase``. The chip's constraints should declare
``clk`` at the macro pin and leave ``cfg_clk`` to the macro's own SDC, which
declares it as a generated clock on the divider's clock gate.

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs with their own
synchronizers. ``clk`` must run while either reset is asserted, and each reset
must be held for at least four ``clk`` cycles so that every distribution copy
takes it.

3 AXI4-Lite master on clk
=========================

The AXI4-Lite port is timed on ``cfg_clk``, with 917 ps of each 1,666 ps
period given to the outside in each direction. A master that runs on
``clk`` must change the AXI4-Lite inputs of the macro only on the ``clk``
edge that ends a cycle in which ``cfg_phase`` is high, and must sample the
macro's AXI4-Lite outputs only on such an edge (interface section 7.2). Under
that rule the paths between the master and the macro are two ``clk`` cycles
long, and the chip's timing may declare a multicycle path of two for setup
(and one for hold) on them. The exception is true only for a master that keeps
the rule, which the macro's testbench asserts for its own master. A master
that changes its outputs on any other edge needs the single-cycle path, which
leaves it only 84 ps, so it must not be given the exception.

4 Scan
======

The macro has 36 scan chains. Chain 4k to 4k+3 run through tile k, chains 32
to 35 through the top's own flip-flops. In shift mode ``test_mode`` and
``scan_en`` are 1 and ``clk`` runs at up to 100 MHz. ASAP7's scan flip-flop has
only an inverted output, so the data inverts at every other stage of a chain.
The chain lengths and the inversion parity of each chain are given by the
scan shift check (``make check-scan-shift``).

5 Power
=======

The supply is fed from bumps at a 50 um pitch onto the M9 straps. The
static IR-drop budget of 3% per rail is shared as 2.5% in the top and 0.5% in
each tile, with each SRAM taken as 4 mW. The grid assumes VSS bumps at
multiples of 50 um from the die origin and VDD bumps 25 um off in x and y
(specification section 8.4). The VSS drop of the block SRAMs on the east
edge, 2.32% at sign-off, is the top's largest, so a bump map that moves the
VSS column nearest the east edge needs the drop checked again.
