.. ----------------------------------------------------------------------------
.. 05_top_routing.rst
.. Top routing, ECO stage, final views and GDS
.. ----------------------------------------------------------------------------

=====================================
Run 05: top routing and final views
=====================================

The top was routed from the clock tree database (``make final-top``):
global routing on M2 to M7, repair of setup and hold on the global routes,
detailed routing, fill, an ECO stage on the routed database with extracted
wires, and the final database, netlist and parasitics. The GDS merges the
kit's cells, the tile's own GDS and the SRAMs as empty cells (``make
gds-top``).

The first attempts did not route. With SRAM channels of 15.1 um the global
router's first routes overflowed by 2,634 tracks, all in the channel between
SRAM columns 2 and 3, and after repair on the global routes by 13,083. The
router reported that 2050 nets must cross the edge of the area from (67.8,
85.5) to (83.8, 106.6) um, across which it counts 1574 tracks at those
settings, and stopped on routing congestion. The log excerpt is in
``tools/log_excerpts.rst``, section Run 05.

Every write and read bit of the gradient columns joins a pin of the lower
bank to the same pin of the upper one, and the second channel also carries
the write data to columns 2 to 4 and the read data of columns 0 and 1 across
it. The select logic gathered at the join of the banks. Design repair on the
global routes made it worse: it found no slew or load violation, but added
4,161 buffers for long wires and for wires over the SRAMs, which no limit
asks for, and placed them in the channels. The fixes, in order:

* Both SRAM channels are 20.5 um wide (core 534.8 x 188.7 um, 61.8%
  utilization by the floorplan check).
* The macros are placed by the macro placer, which puts their pins on the
  routing tracks. Before that, 917 pins of the block SRAMs and the tiles' north
  pins had no access point (DRT-0073).
* The two SRAMs of a column stand two rows apart. Abutted, the top pin of the
  lower one gave an M4 spacing violation against the upper one in every
  column.
* A band of 12 um at the join of the banks in both SRAM channels is kept free
  of cells, and the taps and end caps that fell in it are removed.
* M6 and M7 lose a tenth of their tracks to the router's reserve instead of
  a quarter.
* A start region for the token buffer's read registers in the feed channel
  was tried first and did not help (2,634 tracks against 2,791 before), so it
  was dropped.
* Only timing is repaired on the global routes. Slew, load and fanout were
  repaired after placement and after the tree, and the ECO stage checks them
  again on extracted wires.
* The fill includes the RVT fillers, since the divider's clock gate is an RVT
  cell (``DPL-0050 No fillers found for RVTN``).

The figures of the final run are given in the following table. Timing is on
the extracted wires of the final database, with 5% derates, at SS for setup
and at SS and FF for hold.

============================================== ==================================
Figure                                         Value
============================================== ==================================
Placement, WNS func SS (estimate)              -7.0 ps, one violator
Clock tree, setup SS / hold SS / hold FF       +37.3 / +26.1 / +15.0 ps (estimate)
Global route, first routes                     9 tracks over the reserve, none
                                               over the real capacity
Global route, after repair                     34 tracks over the reserve, none
                                               over the real capacity
Router violations                              0, after one detailed route call
Antenna violations                             0
ECO round                                      none needed: no end missed, no
                                               slew, load or fanout violation
Setup, func, SS / FF                           +47.0 / +230.5 ps
Hold, func, SS / FF                            +26.6 / +10.9 ps
Skew of the top's registers, SS / FF           57.9 / 40.0 ps
Port registers from their clock's mean, SS/FF  +25.2 / +22.8 ps (limit 30)
Adjacent tiles, SS / FF                        4.9 / 5.8 ps (limit 30)
Skew across the hierarchy, SS / FF             76.2 / 53.2 ps (limit 120)
SRAM clock pins from the register mean, SS     -86.3 to -28.6 ps
Cell area (cells and macros)                   62,899 um2
Signal wire                                    481,999 um
Hold buffers (tree / global routes)            1,904 / 937
Detailed route run time                        236 s on 4 threads
Whole flow from the floorplan                  about 10 minutes
============================================== ==================================

The global router reports its overflow against a capacity from which the
reserve has been taken, so the 34 tracks over it are not tracks beyond the
layer's real capacity. They are listed as they stand.

On the layout before the port buffers were kept, the sub-budget for port
registers was missed on the extracted wires: ``u_event_pipe.stage[1][0]``,
the first flop of chain 35 and so on the path from ``scan_in[35]``, was
clocked 40.6 ps before the mean at SS, against the specification's 30 ps.
On the final layout the farthest port register is 25.2 ps from the mean, so
the margin is small and depends on the draw of the tree.

Sign-off on the layout before that showed ``w_op_valid`` without a port
buffer (electrical, port_buffers): timing repair had taken out the buffer
that placement put there. The port buffers, the scan ports' included, are
now kept from the scan stitch on.

The top's own stitch also dropped the dead cone behind each scan output:
the port buffer that placement puts on a tied scan output stayed with a net
of the port's name, and the written netlist gave the port two drivers. The
shared stitch had been mended the same way.

Two things stay open. On the placements between the wider channels and the
register copies, the floorplan check missed one item, the orientation of the
upper SRAM of column 1 (130 of the 266 cells on its nets beyond its pin
edge, since part of its read select stood in the second channel). On the
final placement it passes all 12 items, but the margin there was not looked
at. The top's timing in shift mode was not looked at in the flow, and is left
to sign-off.
