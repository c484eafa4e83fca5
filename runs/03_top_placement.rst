.. ----------------------------------------------------------------------------
.. 03_top_placement.rst
.. Top placement with register stages across the die
.. ----------------------------------------------------------------------------

===========================================
Run 03: top placement after the pipe stages
===========================================

The RTL now sends the slot reservation, the free-slot flag and the block
events across the die through register stages (``u_reserve_pipe``,
``u_slot_free_pipe``, ``u_event_pipe``). The top was synthesized and placed
again (``make synth-top place-top``, tile views held) and timed at SS in func
with placement estimates and ideal clocks.

With the flow of run 02 the placement was worse than before: WNS -566.5 ps,
TNS -8,905.1 ps over 78 endpoints. The worst paths were not the crossings
themselves, as the following lines from the report show.

.. code-block:: text

   -566.5  u_clock_reset.core_copy_n (139,136) -> u_segment_sequencer.slot_free_q
   -315.4  u_clock_reset.core_copy_n (139,136) -> u_reserve_pipe.stage[0][38] (270,159)
           u_reserve_pipe.stage[0][25] (178,129) -> u_block_buffer.reserve_descriptor[25] (453,138)
           scan_in[35] -> u_block_buffer.reserve_descriptor[56]/SI (501,39)
           u_block_buffer.block_sent (503,151) -> u_event_pipe.stage[0][1] (72,187)

The soft blockage over the north strip kept global placement out of the
middle of the die, so the pipe stages, the core reset copy and the reset
synchronizers were pushed to the west or east end. A stage that stands next
to one end leaves the whole 370 um in the other cycle. The core reset copy
stood in the feed channel and reached the block buffer through 13 small
buffers in series (about 600 ps). The shared stitch order ran each 2 um strip
of a chain's band from west to east, so chains jumped between the feed
channel and the east region, and chain 35 started 380 um from its port.

Four changes were made in the top's own stages.

* The north strip is open to placement. The tile channels keep their soft
  blockages.
* The pipe stages stand in the north strip at even steps between the regions
  that they join (one stage halfway, two stages at one and two thirds), and
  the core reset copy halfway between the west ports and the block buffer.
  They are held there through global placement, so that the reset gates and
  drivers around them follow.
* The top's chains are stitched by a top-only order. The west region is cut
  into three bands of equal count from west to east, and chain 35 takes the
  north strip and the east region, with its input at the west end of the
  north strip and its output above the east region. Within a chain the flops
  follow a Hilbert curve over the chain's bounding box, from its north-west to
  its north-east corner, so both ends lie near the ports.
* Placement repairs setup after design repair (``repair_timing -setup
  -skip_pin_swap``, which keeps the logic as synthesized).

The results are given in the following table. The last column is the
placement that the later stages start from, with the wider SRAM channels of
run 05.

================================== ============ ============= =============
Figure                             Run 02 flow  New flow      Final
================================== ============ ============= =============
WNS, func, SS (ps)                 -566.5       +44.5         -7.0
TNS (ps)                           -8,905.1     0             -7.0
Setup violators                    78           0             1
Longest hop of a top chain (um)    about 380    336           328
Chain lengths (flops)              889 x 4      837 to 1,088  858 to 1,081
================================== ============ ============= =============

The final placement also copies registers with far loads (a shared step of
the flow) and keeps the port buffers. Its one violator is the SRAM input
path from ``u_segment_sequencer.issue_valid_q`` to the lower SRAM of column
4, timed with ideal clocks, which the repair after the tree closes. In the
new flow before those two steps, the worst placed path was inside the west
ports, from
``u_west_ports.beats_held_q[0]`` to ``u_west_ports.busy_q`` (the credit count
and its compare), with 44.5 ps of slack. Before setup repair, the flow
changes alone gave -49.8 ps over 26 endpoints.

On the placement of the new flow the floorplan check (``make
check-floorplan-top``) passed all 12 items, with every register on exactly
one of the four top chains and no chain ending on a synchronizer's first
stage. It passes all 12 on the final placement too, with 3,656 registers on
the four chains.

Not checked here: hold, which is repaired after the clock tree, and timing
in shift mode.
