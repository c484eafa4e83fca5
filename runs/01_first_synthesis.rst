.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst
.. First synthesis of both levels at C = 8
.. ----------------------------------------------------------------------------

=========================================
Run 01: first synthesis and the size of C
=========================================

The first full-size synthesis of both levels (``make synth-tile synth-top``,
slow corner, LVT, registers kept, copies at 31 readers) gave the cell counts
in the following table, against the plan's estimates.

============== ============ ========== ============== ===================
Level          Planned      Cells      Registers      Cell area (um2)
============== ============ ========== ============== ===================
``wgrad_tile`` 38,000       18,468     5,562          2,924
``wgrad_top``  30,000       12,173     3,554          (with 8 tiles and
                                                      14 SRAMs as macros)
============== ============ ========== ============== ===================

Both levels come out at about half the plan. A PE column is about 2,300
cells, against the 4,700 that the plan allowed. The sizing parameter C may
be 4 or 8. At C = 4 the tile would hold four PE columns and fall further
below 38,000 cells, so C = 8 comes nearest the plan and stays. Nothing was
added to reach a size. The estimates of the plan are recorded as missed by
about a factor of two, and the floorplan follows the synthesized areas at
the starting utilizations, which gives a tile of about 31.5 x 157 um in place
of 36 x 180 um.

The locked limit ``cells`` bounds the synthesized netlist from above (1.5
times the planned size), so the smaller count passes it. Note that the
sign-off command's size check counts the synthesized netlist of each level
on its own.
