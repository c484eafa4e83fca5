.. ----------------------------------------------------------------------------
.. 07_top_signoff.rst
.. First whole sign-off run of the top
.. ----------------------------------------------------------------------------

==================================
Run 07: first whole top sign-off
==================================

The first whole sign-off of the top (``signoff run signoff/wgrad_top.toml
--out build/signoff/wgrad_top -j 4``) ran on the routed top of run 05 before
its last change, that is before the port buffers were kept and before the
register copies, with the tile's views and GDS of its own run of the same
hour. Two timing-only runs (``--only slack,electrical,clocks``) on earlier
routed tops passed all three checks, with setup +24.0 and +52.2 ps and hold
+9.7 and +11.2 ps over both modes and corners.

The results of the whole run are given in the following table. The run did
had not reached its verdict when this was written: drc had checked 38 of
its 216 windows after 44 minutes, and levels, goals, faults and record had
not run.

============= ======== ==========================================================
Check         Result   Cause or note
============= ======== ==========================================================
lock          pass
size          pass     cells inside the tile not counted
design        pass
equiv         pass     scan_en and test_mode at 0
rtl           pass
structure     fail     34 unread inputs: axi_wdata[31:1], axi_wstrb[3:1]
crossings     fail     the shift-mode entry for rst_n and cfg_rst_n matches
                       nothing, since shift mode is not searched
placement     pass
grid          pass
macros        pass
routing       pass     no router violation, open or short
lvs           pass     SRAMs as black boxes, the tile traced to its pins
parasitics    pass
corners       pass
slack         pass     36 items, both modes, SS, TT and FF
clocks        pass
electrical    fail     ``w_op_valid`` without a port buffer
sdc           pass
constrained   pass
exceptions    pass
bench         fail     every run fails at cycle 18 to 21 (``cfg_phase`` first high
                       at the edge 7 after the first that samples ``cfg_rst_n``
                       high, expected 3 to 4), on the RTL
coverage      error    the workload run fails, as under bench
mutants       error    the workload run fails, as under bench
gatesim       fail     all 24 runs, as under bench
power         error    the workload run fails on the final netlist
ir            error    no power; feed points not yet given
drc           (open)   not finished
antenna       n/a      the kit has no antenna rules
============= ======== ==========================================================

The electrical miss was mended in the flow: timing repair had taken out the
buffer that placement put on ``w_op_valid``, and the port buffers are now kept
from the scan stitch on. The routed top of run 05 has its buffer
(``input288``). The bench-based checks wait for the testbench's build. The
structure and crossings misses are in the sign-off configuration and the RTL,
not in the layout.

Not run or not finished: drc, levels, goals, faults and record on this
layout, and every check on the final layout of run 05.
