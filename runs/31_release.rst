.. ----------------------------------------------------------------------------
.. 31_release.rst
.. Release 1.3 from a clean checkout, with the selector form of the ECO
.. ----------------------------------------------------------------------------

=================================
Run 31: release 1.3
=================================

1. Run
======

``make signoff`` ran on a clean clone of commit f1eae8f with an empty build
folder, beside a CI run on another clone for its first 66 minutes. It
rebuilt both levels to GDS in 913 s, signed off the tile in 1,094 s and the
top in 2,975 s, built the ECO in 639 s beside them, signed off the ECO's top
in 2,593 s, and ran the own checks, equivalence, the routed workload and the
hand-off views of the released levels and of the changed top. It ended with
``signoff: 16 passed, 2 failed in 187 minutes``.

The final DEFs keep their SHA-256 sums: tile 4305ed26... (run 27), top
fb1858eb... (run 28), and the ECO's 85706b31..., the same as in the working
build of the same commit.

Two steps failed, neither on a figure of the design:

- The top's sign-off ended ``SIGNOFF FAIL`` with 28 checks passed and one
  error: the mutants check could not start a bench run (``prlimit: failed
  to execute .../mutants/bench0/test=stalls,seed=2.sh: Text file busy``).
  That is the sign-off command starting a script that was still open for
  writing, not a result of the bench. A run of the mutants check alone on
  the same build passed (29 of 30, 17 of 20), and the whole sign-off of the
  top was run again on the same build and commit after the release run
  (section 2).
- The ECO's own checks passed their fanout, stage, threshold, four-state,
  scan shift (all 36 chains), copy and flat timing checks, and then missed
  the floorplan check's utilization on the ECO's final DEF: 91.0%, because
  the fill counts as cells there. Utilization is a target of the placed top;
  run 30 never reached this check, since its copy check stopped the step
  first. Commit a363df7 leaves utilization out of the ECO's floorplan check
  (the routed figure is the sign-off's placement check, 62.4%); the other
  groups and the frozen list check were run again on the release build
  after the run (section 4).

CI on a clean clone of commit f1eae8f passed 37 of 37 steps in 66 minutes
(``ci: 37 passed, 0 failed``), beside this run, over the 40 minutes that CI
aims at. Its longest steps are the routed checks of the top and of the ECO
(about 25 minutes each, one after the other, each behind its layout).

2. Sign-off of the released levels
==================================

The tile gave SIGNOFF PASS with 27 checks. The top's run in the release gave
the figures of the following table with every check but mutants passed; the
whole sign-off run again afterwards on the same build and commit gave
SIGNOFF PASS with 29 checks (not applicable: frozen, antenna, rebuilt,
faults, record) in 44 minutes, and recorded its figures. The figures are
those of run 30, since both final DEFs are unchanged.

================================  ===============  ===============
Figure                            Tile, run 31     Top, run 31
================================  ===============  ===============
Setup slack at SS                 +109.4 ps        +32.9 ps
Hold slack at FF                  +14.7 ps         +11.5 ps
Port registers from their mean    15.9 ps          15.9 ps (SS)
Static IR drop, VDD / VSS         0.438%           1.147% / 2.331%
Power at the workload, TT         18.23 mW         283.0 mW
Cell area                         4,093 um2        3,589 um2
Synthesized cells                 18,774           12,447
Mutants, all and control          30/30, 20/20     29/30, 17/20 (alone)
================================  ===============  ===============

The worst paths of the top are those of run 30: setup +32.9 ps from
``e_ready`` to ``u_block_buffer.gen_element[1].port_element[4]`` (func, SS),
hold +11.5 ps from ``u_array_feed.feed_grad_data[18]`` to
``u_token_buffer.read_act_q[14]`` (FF).

3. ECO
======

The netlist edit keeps the read data and response registers on their old
cones behind a selector (specification section 11.2), so it copies 339
cells where run 30's copied 434. Scan links stay within the new flop's own
clock where a chain allows, and sizing before routing no longer adds the
last-gasp buffers. The ECO's top gave SIGNOFF PASS with 30 checks, the
frozen table and both goals among them. The before-and-after figures, from
the sign-off runs, are given in the following table.

=============================== ============== ============== ==============
Figure                          Top, run 31    ECO, run 30    ECO, run 31
=============================== ============== ============== ==============
Verdict                         see section 2  SIGNOFF PASS   SIGNOFF PASS
Setup slack at SS               +32.9 ps       +32.3 ps       +33.5 ps
Hold slack at FF                +11.5 ps       +7.7 ps        +9.8 ps
Static IR drop, VDD / VSS       1.147 / 2.331% 1.146 / 2.331% 1.146 / 2.331%
Power at the workload, TT       283.0 mW       283.1 mW       283.1 mW
Synthesized cells               12,447         12,647         12,647
Cells added / removed / moved   n/a            535 / 109 / 0  358 / 3 / 0
Cell goal (at most 400)         n/a            missed         met
Nets rerouted                   n/a            1,201          775
DRC and router violations       0              0              0
Port registers from their mean  15.9 ps        19.3 ps        19.3 ps
Mutants, all and control        29/30, 17/20   29/30, 17/20   29/30, 17/20
Scan chains 32 to 35            862 862 863    874 873 873    874 873 873
                                1,083          1,091          1,091
=============================== ============== ============== ==============

The cells added are 339 from the edit, 9 from sizing before routing and 10
hold buffers of the repair on extracted wires (run 30: 434, 64 and 37). The
removed cells are the old gate of ``axi_bresp[1]`` and two hold buffers
behind it. The worst paths of the ECO's top, from
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``:

.. code-block:: text

   setup, func, SS: +33.5 ps
     Startpoint: e_ready (input port clocked by clk)
     Endpoint: u_block_buffer.gen_element[1].port_element[4]$_DFFE_PP_
   hold, func, shift and capture, FF: +9.8 ps
     Startpoint: u_block_buffer.infinity_block$_SDFF_PP0_
     Endpoint: u_block_buffer.infinity_seen[3]$_DFFE_PP_

The thinnest hold is a new path inside the block buffer, between two new
flops 7.1 ps and 6.7 ps behind their clock's mean at FF.

4. Own checks, equivalence and views
====================================

The own checks of the released levels passed (807 s), as did the floorplan
checks, equivalence of the tile, the top and the ECO (its final netlist
equal to the patched synthesis, and that to the patched RTL), the routed
workload of both tops (segment latency 22 cycles), all hand-off views and
checks of both tops, and the changed top's abstract (equal to the released
one).

Flat timing of the changed top with the released tiles passed in func,
shift and capture at SS and FF: func setup +21.8 ps at SS, hold +9.8 ps at
FF, skew across the hierarchy 107.4 ps at SS and 62.0 ps at FF, port
registers within 19.3 ps (``clk``) and 1.4 ps (``cfg_clk``) of their mean,
adjacent tiles within 3.5 ps. The scan shift passed through all 36 chains,
the top's with 874, 873, 873 and 1,091 stages; the copy check passed from
three random starts at both levels.

After the run, on the same build with commit a363df7's ECO floorplan
check: the floorplan check of the changed top passed (11 groups:
settings, tiles, halos, pins, orientation, layers and chains, with 3,711
registers on the top's 4 chains), and the frozen list check passed (3
swept cells as the netlist report lists them).

5. Open
=======

- Flat skew across the hierarchy is 107.4 ps of 120 ps at SS.
- Hold at FF with the ECO is +9.8 ps, on a new path, against the top's
  +11.5 ps.
- CI took 66 minutes beside this run, over its 40 minute aim.
- The integration figures of power and bump current (integration notes
  3.3) were not run again on the changed top.
