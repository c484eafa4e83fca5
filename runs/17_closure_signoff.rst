.. ----------------------------------------------------------------------------
.. 17_closure_signoff.rst
.. Whole sign-off of both levels on the closure build
.. ----------------------------------------------------------------------------

==============================================
Runs 17 and 18: closure sign-off
==============================================

1. Build
========

Both levels were rebuilt from the frozen RTL with the scripts of commit
1e94f7c: the tile pin delays and the constraints read on annotated wires of
run 16, the top's ECO by the routed repair, the copy map of run 15, the
content stamps, and the scan stitching in one procedure. The assertion
arming include leaves both synthesis netlists unchanged. The flow's own
results were as follows (ps).

=========== ============== ============ ============ ==================
Level       Setup, SS      Hold, FF     Router DRC   Slew, load misses
=========== ============== ============ ============ ==================
wgrad_tile  +102.4         +9.6         0            0
wgrad_top   +7.1           +6.2         0            0 (16 and 1 before
                                                     the ECO)
=========== ============== ============ ============ ==================

2. Sign-off
===========

Run 17 (``signoff run signoff/wgrad_tile.toml -j 4 --record``) took 14
minutes and run 18 (``signoff run signoff/wgrad_top.toml -j 8 --record``)
took 19 minutes, one after the other::

    SIGNOFF PASS wgrad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wgrad_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``record`` check was not applicable this time because the run
wrote the figures that it would have compared with. The figures of both runs
are given in the following table, in ps unless marked.

=============================== ============== ============== ==============
Figure                          Tile, run 17   Top, run 14    Top, run 18
=============================== ============== ============== ==============
Setup, func, SS                 +108.1         +25.7          +11.6
Hold, func, FF                  +9.2           +9.2           +11.9
Hold, shift, FF                 +9.2           +8.6           +11.9
Setup, shift, SS                +5,699         +388.5         +376.1
Port registers from their mean  9.0            24.4           20.1
Clock slew at TT                29.6           28.9           23.0
VDD drop                        0.431%         0.860%         0.862%
VSS drop                        0.377%         2.324%         2.327%
Power at TT, workload (mW)      17.5           277.2          277.7
Mutants, all and control        30/30, 15/20   29/30, 17/20   29/30, 17/20
=============================== ============== ============== ==============

The top's worst setup at SS is the west valid input ``w_op_valid`` into
``u_west_ports.op_valid_q``, a port path, 14.1 ps below run 14's worst. Its
worst hold at FF is a scan input inside ``u_array_feed``.

In shift, the worst setup path of the top is ``cfg_rst_n`` to
``u_clock_reset.u_cfg_synchronizer.first_stage``, +376.1 ps. That path is
bounded by ``set_max_delay 833 -ignore_clock_latency``, the same bound in
both modes (specification section 9.2), so it is a reset bound and not a
shift path. The scan paths themselves run on the 10 ns shift clock with
several ns to spare. The tile's own shift figure is of the same kind
(``rst_n`` to ``input_valid``), against its 4.0 ns port budgets.

3. Left open
============

The power figures rest on the SRAMs' typical-only models, and the drop on
the 4 mW taken for each SRAM, so both are estimates. The top's hand-off models miss the 5 ps agreement on the
AXI4-Lite inputs (``signoff/pending``, key ``handoff-check``).
