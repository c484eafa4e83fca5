.. ----------------------------------------------------------------------------
.. 16_flat_clock_reference.rst
.. Flat hold at FF and the port budgets' reference
.. ----------------------------------------------------------------------------

==============================================
Run 16: flat hold and the clock reference
==============================================

1. Miss
=======

Flat timing across the hierarchy missed hold at FF by 6.5 ps (func) and
5.4 ps (shift) on ``w_desc_data[50]`` to ``u_west_ports.desc_data_q[50]``,
where the top's own sign-off run read +9.2 ps (runs 12 to 14). Run 13's
record put the gap down to the tile's timing view. The view was measured
against the flat design before anything was changed.

2. Measurement
==============

The top of commit d7a7f5a was rebuilt, and both levels' routed netlists and
the flow's extractions were timed in one-corner sessions of the static timer,
once with each tile as its Liberty view and once flat, with the tile's
netlist and extraction on all eight instances. Every rising clock arrival at
the 3,671 register and memory clock pins of the top, and at the 45,288
register clock pins inside the tiles, was written out, early and late.

================================== ============ ============
Figure                             SS           FF
================================== ============ ============
Top clock pins, flat less view     0.00         0.00
Tile view, clock tree path arcs    143.3-171.9  89.4-112.1
Tile registers behind the pin,     140.5-169.1  85.9-108.8
flat, derates taken off
Mean arrival, top's registers      333.9        207.1
Mean arrival, tiles' registers     309.1        195.8
Mean arrival, all registers        311.0        196.7
================================== ============ ============

Figures are in ps, for tile 0, and mean arrivals lie midway between early
and late. The tile's views are right. They give every clock pin of the top
the same arrival as the flat design, and the latency span that they state is
that of the tile's registers within 3.5 ps. The gap lies in the reference of the port budgets, which
count from the mean clock arrival at the registers (specification section
9.2). The top's own run counts the top's registers, since each tile is a
macro there, and flat timing counts every register, nine in ten of which sit
in the tiles. The tree had placed the tiles' registers 24.8 ps (SS) and
11.3 ps (FF) ahead of the top's, so the flat reference came 22.9 ps and
10.4 ps earlier, and every input port's data with it. Hold on the west
ports lost that much flat. The clock load of the tile pin plays no part (its
net carries 12.0 to 13.1 fF in the view and in the extraction alike).

The flow's own report was also optimistic at FF. It read +13.1 ps where the
one-corner session read +4.0 ps on the same path. Each stage read the
constraints before any wire was annotated, and the constraints choose the
reference register nearest the mean when they are read, so the flow's
reference was a register chosen on unloaded wires.

3. Fix
======

- The top's clock tree stage delays each tile pin by one buffer, sized among
  the clock buffers so that the tile's register mean (pin arrival plus the
  midpoint of the view's clock tree path arcs) lands nearest the top's
  register mean at SS. All eight tiles took one buffer (BUFx6f to BUFx16f).
  The two means then agree, and with them the two references.
- The routing, ECO and final stages of both levels read the constraints
  after the wires are annotated, and annotate them again for the ports'
  loads.
- The routed database held 16 slew misses and 1 load miss on one branch of
  the scan enable, which reaches the reset copies across the SRAM columns
  (612 ps against 320 ps, after 62 ps on placement estimates). The ECO's one
  repair round on incremental global routes fixed them, but took setup at SS
  from +19.1 to -19.2 ps: slew buffers that it added on an SRAM address net
  were timed on estimated wires and routed longer. Two further rounds in the
  same session, and a second round in a session of its own, left 133 to 1,367
  router violations in the west SRAM channel. The ECO stage now uses the
  tools' routed repair where one is supplied (``tools/routed_repair.tcl``),
  which repairs on extracted wires and undoes a round that loses slack. On
  the same database it cleared the misses and kept setup at +19.0 ps, with
  no router violation. The OpenROAD round stays as the stage's fallback.

4. Results
==========

The following table gives the figures of the clock reference, in ps, from
the flow's extractions and one-corner sessions. The closure build is that of
commit 1e94f7c.

=============================== ============ ============ ============
Figure                          Before       SS taps      Closure
=============================== ============ ============ ============
Top clock pins, flat less view  0.00         0.00         0.00
Reference shift, SS             -22.9        -7.2         -3.3
Reference shift, FF             -10.4        -1.7         +1.6
Flat hold, func, FF             -3.3         +0.9         +9.6
=============================== ============ ============ ============

The SS taps column is the first tile-tap build, sized for SS alone and with
the constraints read before the wires were annotated. On the closure build,
``make check-flat-timing`` on the routed flow results passed all four
sessions, as shown in the following table (ps).

====== ====== ======= ====== ====== ============= ==============
Mode   Corner Setup   Hold   Skew   Port spread   Adjacent tiles
====== ====== ======= ====== ====== ============= ==============
func   SS     +5.5    +25.9  107.0  22.6          4.2
func   FF     +192.2  +9.6   76.4   18.9          3.6
shift  SS     +377.3  +25.9  107.0  19.0          4.2
shift  FF     +556.4  +9.6   76.4   15.7          3.6
====== ====== ======= ====== ====== ============= ==============

The worst flat hold at FF now lies inside a tile (a scan input of
``column[7].u_pe.u_add``), against +9.2 ps in the tile's own sign-off run
(run 17), and the west port path that missed reads +47.5 ps flat. The skew across the
hierarchy counts the SRAM clock pins, which the tree leads on purpose by two
buffer levels (specification section 9.5), and the early end of its span is
an SRAM pin.

On the netlists and extractions of sign-off runs 17 and 18, with the
cut resistances of sign-off, the check also passed all four sessions
(ps).

====== ====== ======= ====== ====== ============= ==============
Mode   Corner Setup   Hold   Skew   Port spread   Adjacent tiles
====== ====== ======= ====== ====== ============= ==============
func   SS     +14.5   +24.3  105.9  19.9          5.5
func   FF     +193.6  +9.5   78.1   20.2          4.4
shift  SS     +381.4  +25.8  105.9  16.3          5.5
shift  FF     +555.2  +9.5   78.1   17.1          4.4
====== ====== ======= ====== ====== ============= ==============

Left open: the tile pins are matched on placement estimates, with one of
five buffer sizes, so on the routed closure build the flat reference still
lies 3.3 ps (SS) before and 1.6 ps (FF) after the top's own. The clock
arrivals themselves agree exactly.
