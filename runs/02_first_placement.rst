.. ----------------------------------------------------------------------------
.. 02_first_placement.rst
.. First placement of both levels
.. ----------------------------------------------------------------------------

==============================
Run 02: first placement
==============================

Both levels were placed from the first synthesis with ideal clocks, scan
flops swapped in and chains stitched by location (``make place-tile
place-top``), and timed at SS with 5% derates and 25 ps of setup
uncertainty.

The tile met timing with room: WNS +91.1 ps, no violator, hold +11.0 ps, at
70.4% utilization on a core of 31.5 x 157.4 um. Its worst path runs through
the multiplier's reduction register into the product register, a chain of
seven full adders (arrival 687.7 ps against 778.8 ps required). The PE
columns sit south to north in order, with mean heights of their registers
from 17.8 um (column 0) to 143.4 um (column 7).

The top missed by far: WNS -410.3 ps, TNS -8,114.7 ps over 92 endpoints,
hold +5.8 ps. The worst endpoints are listed in the following table.

============================================ ============ =======================
Endpoint                                     Slack (ps)   Cause
============================================ ============ =======================
``u_segment_sequencer.slot_reserve_q``       -410         West to east in one
                                                          cycle
``u_segment_sequencer.slot_desc_q[*]``       -331 to -261 Same
``u_block_buffer`` scan input                -303         Stitch order crosses
                                                          the die
``u_west_ports.desc_valid_q``                -228         Queue write enables
``scan_out[35]``                             -224         Chain end far from its
                                                          port
============================================ ============ =======================

The sequencer in the west and the block buffer in the east exchanged the
slot reservation, the free-slot flag and the block events in one cycle over
about 400 um. Each of these signals now takes a register stage on the way
(``rtl/pipe_register.sv``), which the swap spacing of 32 cycles allows. The
stitch order of the top's chains and the descriptor queue's write path are
taken up in the next placement. A global route of this placement, run apart
from the flow, ended with no overflow after ten extra iterations, with the
channel between the first two SRAM columns the most crowded at 119%.
