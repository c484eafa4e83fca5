.. ----------------------------------------------------------------------------
.. 26_sram_clock_lead.rst
.. SRAM clock pins delayed to a bounded lead
.. ----------------------------------------------------------------------------

==============================================
Run 26: SRAM clock pins delayed to their lead
==============================================

1. Cause
========

Run 24 missed the skew across the hierarchy in flat timing at SS by 3.4 ps
(123.4 ps against 120 ps), from a token buffer SRAM clock pin at 260.4 ps to
a tile register at 383.7 ps. The SRAM clock pins hang two buffer levels
above the register leaves. The tree stage saw them 37 to 80 ps ahead of the
top's register mean at SS, but left them out of its skew figure, which it
took from midpoint arrivals at the registers alone (46.4 ps). Once routed the
top's local trees came out about 20 ps faster than the placement estimate,
and the spine and the tiles less so, and the SRAMs led by up to 107 ps.

A trial with the SRAM clock pins one level above the leaves stopped the tree
stage on the port register budget (32.0 ps against 30 ps), because the SRAM
buffers then load the leaves' own nets.

2. Fix
======

The tree stage now delays each SRAM buffer, with up to four buffers in
front of it, until the SRAM leads the top's register mean by at most
``sram_clock_lead_most`` (50 ps) at SS and the same share of the mean at FF.
Its skew across the hierarchy counts late arrivals at the top's registers,
at the SRAM clock pins and at the tiles' registers, as flat timing does.
Specification section 9.5 gives the rule.

The first builds took the SRAM pins at a fixed lag behind the SRAM buffer's
input. The delay buffer sharpens the slew at the SRAM buffer, whose delay
then fell by up to 20 ps, so the SRAMs landed about 15 ps ahead of the
target. The final build measures the SRAM pins themselves.

3. Results
==========

Three builds of the top were routed on the same placement and checked by
``make check-flat-timing``. The flow figures are from the top's final report
(tile views, extracted wires), the flat figures from the flat check, in ps.

=================================== ========= ============ ============ ==========
Figure                              Run 24    Lead 50,     Lead 40,     Lead 50,
                                              fixed lag    fixed lag    measured
=================================== ========= ============ ============ ==========
Tree stage skew across hierarchy,   n/a       88.6         83.2         76.0
SS (late, SRAMs counted)
Flat skew across hierarchy, SS      123.4     110.8        99.9         95.0
Flat skew across hierarchy, FF      69.1      63.5         58.7         55.2
Earliest SRAM clock pin, SS (flat)  260.4     273.1        283.6        288.6
Flat setup slack, SS                +39.3     +16.8        +47.9        +42.2
Flat hold slack, FF                 +4.7      +6.7         +9.2         +5.4
Flow setup slack, SS                +39.3     +30.1        +48.0        +42.2
Flow hold slack, FF                 +9.8      +10.0        +10.1        +9.1
Hold buffers of the tree stage      1,673     1,618        1,652        1,637
=================================== ========= ============ ============ ==========

The last column is the layout of this commit. The flat skew lay 17 to 22 ps
above the tree stage's figure in all three builds. The setup slack of the
first build (+16.8 ps, on the ``e_ready`` input path into the block buffer)
came from a longer route of that net, not from the clock: its cells were 3
to 7 ps slower each. The SRAM write paths gained setup slack in every build,
the worst SRAM input from +39.3 to more than +94 ps in the first.

The lowest hold slack on an SRAM input at FF was +24.4 ps in the first
build. The sign-off run of the top's timing on the first build passed
(setup +28.0 ps, hold +9.4 ps). The final build's sign-off is the release
run's.

4. Lead kept
============

The layout kept is the last build, with a 50 ps lead and the SRAM pins
measured, although the 40 ps build had more slack (+47.9 ps setup and
+9.2 ps flat hold, against +42.2 and +5.4 ps). No reason for the choice was
written down when the run was made. The facts that bear on it are these.

- The 40 ps build took the SRAM pins at a fixed lag behind the SRAM
  buffer's input, the method that section 2 found to land the SRAMs about
  15 ps ahead of their target, and which the tree stage no longer has. Its
  earliest SRAM clock pin (283.6 ps flat at SS) came 5 ps before the kept
  build's (288.6 ps), so it gives no evidence that a 40 ps lead was
  reached, and its higher slack cannot be credited to a smaller lead.
- The kept build is the one that the committed tree stage makes, with the
  lead that specification section 9.5 states. That lead still covers most
  of the SRAMs' hold checks (50 ps, or 55 ps with the 10% check derate).
- No build with the SRAM pins measured and a 40 ps lead was made, so the
  slack of such a layout is not known.
