.. ----------------------------------------------------------------------------
.. 10_top_signoff.rst
.. Second whole sign-off of the top
.. ----------------------------------------------------------------------------

==================================
Run 10: second whole top sign-off
==================================

The top was rebuilt with the register cloning of run 06, the kept port
buffers and the bump feed points of the specification, on the tile of run 09,
and signed off whole (``signoff run signoff/wgrad_top.toml -j 4``). The checks
that had finished when this record was written are listed in the following
table.

============= ======== ==========================================================
Check         Result   Figure or cause
============= ======== ==========================================================
lock          pass
size          pass     cells inside the tiles are not counted
structure     pass     38 unread AXI inputs listed, with their reason
design        pass
crossings     pass     both resets into their synchronizers
placement     pass
equiv         pass     with scan_en and test_mode at 0
rtl           pass
bench         pass     12 runs
coverage      pass     100% of lines and branches
gatesim       pass     24 runs, synthesized and final netlists
power         pass     each tile counted with its own run's 17.44 mW
grid          pass
macros        pass
routing       pass     no router violation, open or short
lvs           pass     SRAMs as black boxes, tiles traced to their pins
parasitics    pass
corners       pass
slack         pass     setup +1.9 ps (func, SS), hold +11.9 ps (FF, both modes)
clocks        pass
sdc           pass
constrained   pass
exceptions    pass
electrical    fail     21 pins over the 320 ps slew limit at SS, worst 523.7 ps
                       at the scan enable pin of ``core_copy_n``'s clones
ir            fail     VSS drop 4.31% (30.1 mV) at the east block SRAM column
                       (532.7, 25.5 um), against 2.5%; VDD within
============= ======== ==========================================================

The slack by mode and corner is given in the following table, in ps.

====== ====== ====== ======
Mode   Corner Setup  Hold
====== ====== ====== ======
func   SS     +1.9   +29.7
func   TT     +127.3 +19.4
func   FF     +195.1 +11.9
shift  SS     +356.0 +29.7
shift  TT     +479.7 +19.4
shift  FF     +546.8 +11.9
====== ====== ====== ======

The electrical miss comes from the cloning of run 06. The copies of the core
reset register are made after the scan swap, so their scan enable pins join
the ``scan_en`` net late. The repairs of the top's later stages leave that
net alone, since the constraints hold it constant in both modes, while the
sign-off check holds every net to Liberty's slew limit. The tile's flow
already repairs with that constant lifted; the top's stages need the same.

The VSS miss sits at the east edge, where the bump map of the specification
(VSS bumps at multiples of 50 um) leaves the nearest VSS bump about 33 um
west of the block SRAMs, and the M8 and M9 straps carry the current of the
whole east column there. The grid needs denser straps near the east edge, or
the feed points a review of their map against the die.

The run then finished with drc and mutants passing (the deck on 216 of the
die's 1,080 windows, with markers of the rules that stock blocks break too
left out), goals passing (64 MACs per cycle, no idle cycle, latency 22), and
two further misses::

    FAIL  levels       fail wgrad_tile: build/signoff/wgrad_tile/report.json says FAIL,
                       but changed since: rtl/tile_drain.sv, ...
    ERROR record       runs/signoff.csv has no row for wgrad_top
    SIGNOFF FAIL wgrad_top (not signed off): 26 passed; failed: ir, electrical, levels, record

Other figures: 62.4% utilization, 276.8 mW at TT, clock skew 46.9 ps over the
top's registers, port registers within 28.5 ps of their mean. The setup
margin at SS is thin (+1.9 ps, func), so the next layout change must be
timed again before it lands.
