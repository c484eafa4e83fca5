.. ----------------------------------------------------------------------------
.. 23_flow_extraction.rst
.. Sign-off extraction in the flow, scan_en slew, decaps
.. ----------------------------------------------------------------------------

=====================================================
Run 23: sign-off extraction in the flow, decaps
=====================================================

1. Cause
========

The top's ECO and final stages read the router's own extraction, which gives
5 to 9% more capacitance than the sign-off extraction, so the ECO repaired
on figures that sign-off does not see. The ECO of release 1.1 also mended
16 to 28 slew violations on the ``scan_en`` net. The estimator skips nets
held by case analysis, and the placement and tree stages estimated the wires
before lifting ``scan_en``'s case, so their design repair saw that net at
14.5 fF instead of 113 fF and left it to the routed ECO.

2. Fix
======

Each level's route stage and final DEF are extracted by OpenROAD with the
kit's rules and cut resistances, as sign-off extracts them, and the ECO
stages and final reports read that SPEF at each corner. Each corner reads it
on its own, because a single read for both corners left hold at FF 6 ps off
sign-off's. The case on ``scan_en`` is lifted before the wires are
estimated, in the top's placement and tree stages and in the tile's tree and
route stages. The floorplan stages
give the outline by die and core area, and the tree builder's skew and sink
slew bounds, which are options of the router's own, come from a hook in
``tools/``.

The first ECO on the new extraction ran design repair as before. It works on
estimated wires, so it buffered 592 long nets that break no limit (903
buffers, 2,560 nets routed again) and took setup at SS from +50.7 to
+26.1 ps. Design repair now runs only where the extracted wires break a
limit, and the standing cells are locked while the repair's cells are
legalized. On the same routed database the ECO then mended the FF hold
misses alone (824 nets routed again) and kept setup at +50.7 ps.

Decaps fill every free site within 4 um of the tile's clock gates and east
of the tile row at the top, before detailed routing (specification section
8.5). Both levels routed with no violation.

3. Results
==========

The following table compares the flow's figures with sign-off's, from
``signoff run --only placement,routing,drc,lvs,slack,electrical,clocks`` on
this build. The ECO's figures are on the route stage's extraction, before
repair.

================================  ============  ===========  ==========
Figure                            ECO, before   Flow final   Sign-off
================================  ============  ===========  ==========
Tile setup, func SS               +109.9 ps     +107.2 ps    +110.0 ps
Tile hold, func FF                +8.5 ps       +9.0 ps      +8.5 ps
Top setup, func SS                +50.7 ps      +50.7 ps     +51.4 ps
Top hold, func FF                 -7.8 ps       +12.4 ps     +14.7 ps
Top slew violations, scan_en      0             0            0
================================  ============  ===========  ==========

Release 1.1's ECO began with 28 slew violations in this layout's
predecessor (run 22's build) and spent about 25 ps of setup on them.

The routed clock of this build broke the port-register sub-budget of
section 9.5 in the flow's report (+37.0 ps at SS against 30 ps), although
the tree stage had +13.3 ps, so the clock structure is rebuilt in the next
run.

4. scan_en in shift
===================

Shift now times ``scan_en`` as data (specification section 7.3), and on the
build of run 22 its pin reached the flops nearest it with hold misses at FF
of -15.4 ps at the top and -15.0 ps in the tile (sign-off), and -37.8 ps at
SS in flat timing. The flow timed func alone, where ``scan_en`` is held low,
so it never repaired them. A first fix lifted the case for the whole repair,
which also timed ``scan_en``'s setup at the function clock with the port's
333 ps budget: setup repair strung buffers on its paths to the
configuration registers (-621 ps before the ECO) and the routed setup fell
to +14.8 ps. Repair now lifts the case and sets the setup of ``scan_en``'s
paths false, since shift times it at 10 ns. Flat timing of that build gave
shift hold at SS +33.8 ps, with ``scan_en``'s own worst hold +36.5 ps.

5. Not run
==========

No whole sign-off was run on these builds. The own checks other than flat
timing were not run.
