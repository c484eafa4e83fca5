.. ----------------------------------------------------------------------------
.. 30_release.rst
.. Release 1.3 from a clean checkout
.. ----------------------------------------------------------------------------

=================================
Run 30: release 1.3
=================================

1. Run
======

``make signoff`` ran on a clean clone of commit db381e1 with an empty build
folder, beside a CI run on another clone for its first 50 minutes. It
rebuilt both levels to GDS in 688 s, signed off the tile in 915 s and the
top in 2,634 s, built the ECO from the top's final database beside the
tile's sign-off in 279 s, and then signed off the ECO's top and ran the own
checks, equivalence, the routed workload and the hand-off views of the
released levels and of the changed top. It ended with ``signoff: 16 passed, 2 failed`` in 177 minutes. The ECO's top was signed off in 3,180 s.

The tile's final DEF keeps run 27's SHA-256 (4305ed26...). The top's is
that of run 28 (fb1858eb...), the release 1.2 top rebuilt with the SRAM
derates, and the ECO's is 35aee08d..., the same as in the working build.

CI on a clean clone of commit db381e1 passed 37 of 37 steps in 52 minutes,
beside this run (``ci: 37 passed, 0 failed``). That is over the 40 minutes
that CI aims at, with the release run on the same cores.

2. Sign-off of the released levels
==================================

Both levels gave SIGNOFF PASS, the tile with 27 checks passed, the top with
29 (not applicable: frozen, antenna, rebuilt, faults, record). The figures
are given in the following table, the slack as the worst over all modes,
in ps.

================================  ===============  ===============  ===============
Figure                            Run 27           Tile, run 30     Top, run 30
================================  ===============  ===============  ===============
Setup slack at SS                 tile +109.4,     +109.4           +32.9
                                  top +42.2
Hold slack at FF                  tile +14.7,      +14.7            +11.5
                                  top +9.0
Port registers from their mean    top 21.6         15.9             15.9 (SS)
Static IR drop, VDD               tile 0.439%,     0.438%           1.147%
                                  top 1.155%
Static IR drop, VSS               tile 0.437%,     n/a              2.331%
                                  top 2.321%
Power at the workload, TT         top 280.5 mW     18.23 mW         283.0 mW
Cell area                         top 3,378 um2    4,093 um2        3,589 um2
Synthesized cells                 top 12,334       18,774           12,447
Mutants, all and control          top 29/30,       30/30, 20/20     29/30, 17/20
                                  17/20
Coverage, lines and branches      100%             100%             100%
================================  ===============  ===============  ===============

The tile is unchanged. Its bench is now its own testbench (run 29), whose
workload run gives 18.23 mW against 18.04 mW from the top's bench, and
whose draws catch all mutants. The top's setup slack falls from +42.2 to
+32.9 ps and its cell area grows by 6%, from the hold buffers that the
SRAM derates ask (run 28). Power, drop and the paths at SRAM pins rest on
the SRAMs' typical views with the derates of specification section 9.1, and
sign-off adds the locked 4 mW to each SRAM's own power (integration notes,
section 3.3), so those figures are estimates, stricter than the
specification.

The worst paths of the top, from ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``:

.. code-block:: text

   setup, func, SS: +32.9 ps
     Startpoint: e_ready (input port clocked by clk)
     Endpoint: u_block_buffer.gen_element[1].port_element[4]$_DFFE_PP_
   hold, func and shift, FF: +11.5 ps
     Startpoint: u_array_feed.feed_grad_data[18]$_DFF_P_
     Endpoint: u_token_buffer.read_act_q[14]$_DFF_P_

3. ECO
======

The ECO (specification section 11) started from the top's final database.
Its before-and-after figures are given in the following table.

=============================== ============== ==============
Figure                          Top, run 30    With the ECO
=============================== ============== ==============
Verdict                         SIGNOFF PASS   SIGNOFF PASS
Setup slack at SS               +32.9 ps       +32.3 ps
Hold slack at FF                +11.5 ps       +7.7 ps
Static IR drop, VDD / VSS       1.147 / 2.331% 1.146 / 2.331%
Power at the workload, TT       283.0 mW       283.1 mW
Synthesized cells               12,447         12,647
Cells added / removed / moved   n/a            535 / 109 / 0
Nets rerouted                   n/a            1,201
DRC and router violations       0              0
Scan chains 32 to 35            862 862 863    874 873 873
                                1,083          1,091
=============================== ============== ==============

The frozen table passed. The goal of 610 added cells in the configuration
was derived from release 1.2's synthesis pair (305 cells). On the rebuilt
top the patched synthesis adds 200 cells, so twice that is 400, which the
535 added cells miss: the netlist edit copies whole cones of the read data
registers where synthesis adds one input to the read multiplexer. This is
open.

4. Own checks, equivalence and views
====================================

The own checks of the released levels passed (782 s), as did the
floorplan checks, equivalence of the tile and of the top, the routed
workload of both tops, all hand-off views and checks of both tops, and the
comparison of the changed top's abstract with the released one (equal).

Two ECO steps failed, both on a copy map taken from the patched synthesis,
whose copies the changed top does not hold (``u_clock_reset.cfg_reset_n_copy3``):
the ECO's equivalence and the copy check among its own checks. Its other six
own checks passed (fanout, stages, threshold mix, four-state run, scan shift
through every chain and flat timing). With the release's copy map the
equivalence proves the ECO's final netlist equal to the patched synthesis
and that to the patched RTL (four jobs, working build); the copy check was
corrected the same way and has not been rerun.

5. Open
=======

- The ECO's cell goal (535 against 400 by the current derivation).
- The ECO's equivalence and copy check pass only after the fixes that
  followed this run; a release run of the fixed commit is still to be made.
- Hold at FF with the ECO is +7.7 ps, thinner than the top's +11.5 ps.
- Flat skew across the hierarchy is 107.5 ps of 120 ps at SS (run 28).
- CI took 52 minutes beside this run, over its 40 minute aim.
