.. ----------------------------------------------------------------------------
.. 32_release.rst
.. Release 1.4: mended top with INF_COUNT, a new layout run
.. ----------------------------------------------------------------------------

=================================
Run 32: release 1.4
=================================

1. Defects
==========

Two defects of the top's RTL were seen at the ports of ``wgrad_top`` in
release 1.2 and in release 1.3 with the ECO.

- A write whose address and data were offered at different ``cfg_clk``
  edges was lost and never answered. Both readies were high whenever no
  response was waiting, so each channel was handshaken alone, but the write
  needed ``axi_awvalid`` and ``axi_wvalid`` at one edge.
- At reset entry the ports went on transferring for one cycle after the
  logic behind them was in reset. The port registers took their synchronous
  reset from the same registered copy as that logic, so they changed only at
  the first edge at which the copy acted (E+3 from the first edge E that
  samples the pin low). On the configuration side the ready registers took
  ``cfg_port_reset_n`` one cycle earlier but, on ``cfg_clk``, missed that
  cycle where it ended on no ``cfg_clk`` edge.

2. Fix
======

The write channels are held apart (commit bab3d89): a channel that transfers
alone is kept, with its ready low, until the other arrives, and the write
and its response follow the later handshake. The core's port registers
(``op_ready_q``, ``desc_ready_q``, ``port_valid``) also take
``core_port_reset_n``, the input of the core's reset copy, so they clear one
edge before the logic behind them. The AXI4-Lite ready and response
registers take ``cfg_port_reset_n``, and the AXI4-Lite outputs are gated by a
second synchronizer of ``cfg_rst_n`` whose second stage is on ``cfg_clk``
(specification, section 7.2). The output ``cfg_phase`` is a copy of the
divider that also takes ``cfg_port_reset_n``.

Both mends change the RTL of a laid-out top, so the top is laid out anew.
Its RTL now also holds ``INF_COUNT``, which release 1.3 made as an ECO: the
ECO's patches are applied to the tree (commit 0f36da4), and the ECO flow,
which runs at commit 0c05fae, is left out of the build and CI. The top
without ``INF_COUNT`` and the ECO's changed top of release 1.3 are
withdrawn, and release 1.4 has one top.

The bench gained ``test=axi_apart`` (writes of ``CONTROL`` with the address
1, 2 and 5 ``cfg_clk`` cycles before the data and the data 1 and 2 before
the address) and ``test=reset_ports`` (each reset long and low at a single
edge, the configuration reset in both ``cfg_clk`` phases and with responses
waiting, the ports checked at every ``clk`` edge from E+3). On the RTL before
the mends both failed, with lines such as the following.

::

    write of 1 to CONTROL, address 1 cfg_clk cycles ahead of the data: no axi_bvalid within 200 clk cycles, expected one (address handshake at cycle 31, data handshake at cycle 33)
    rst_n low for 20 edges: w_op_ready not low at edge E+3 (1), expected 0 at every edge from E+3 to R+3 (1 of 21 edges not low)
    cfg_rst_n low for 20 edges, E+3 a cfg_clk edge: axi_awready not low at edge E+3 ...

``axi_apart`` ended with 10 errors and ``reset_ports`` with 20, every port
miss at E+3. On the mended RTL every one of the twelve bench runs passes.

3. Run
======

``make signoff`` ran alone on a clean clone of commit 491dbb4 with an empty
build folder and ended with ``signoff: 10 passed, 0 failed in 52 minutes``:
layout of both levels in 262 s, the tile's sign-off in 428 s, the top's in
1,480 s, the floorplan checks, the own checks (361 s), equivalence of both
levels, the routed workload, and the hand-off views and their checks
(429 s). The tile's final DEF keeps its SHA-256 sum (4305ed26..., run 27);
the top's is 6a7152b7..., the same as in the working build of the same
commit.

CI on a clean clone of commit 491dbb4, run alone before the release, passed
30 of 30 steps in 1,166 s (``ci: 30 passed, 0 failed``). Its longest chain
is the top's layout and its routed checks (621 s).

4. Sign-off
===========

Both levels gave SIGNOFF PASS: the tile with 27 checks, the top with 29
(not applicable: frozen, antenna, rebuilt, faults, record). The figures of
the top are compared with those of release 1.3 in the following table.

================================  ====================  ====================  ======================
Figure                            Top, run 31           Changed top, run 31   Top, run 32
================================  ====================  ====================  ======================
``INF_COUNT``                     no                    yes (ECO)             yes (RTL)
Setup slack at SS                 +32.9 ps              +33.5 ps              +28.1 ps
Hold slack at FF                  +11.5 ps              +9.8 ps               +11.6 ps
Port registers from their mean    15.9 ps               19.3 ps               16.9 ps (SS)
Static IR drop, VDD / VSS         1.147% / 2.331%       1.146% / 2.331%       1.034% / 2.327%
Power at the workload, TT         283.0 mW              283.1 mW              283.2 mW
Cell area                         3,589 um2             3,634 um2             3,623 um2
Synthesized cells                 12,447                12,647                12,681
Utilization, routed               62.4%                 62.4%                 62.4%
Mutants, all and control          29/30, 17/20          29/30, 17/20          29/30, 19/20
Latency, MACs per cycle           22, 64                22, 64                22, 64
================================  ====================  ====================  ======================

The worst setup path at SS is from ``w_op_valid`` to
``u_west_ports.op_ready_q``, whose next state now also takes
``core_port_reset_n`` (+28.1 ps, func). The worst hold path at FF is from
``u_array_feed.feed_grad_data[46]`` to the scan input of
``feed_grad_data[35]`` (+11.6 ps). The layout's own report gives +20.6 ps at
SS from ``e_ready`` to ``u_block_buffer.gen_desc_group[0].port_group[6]``
and +10.0 ps at FF. Global routing ended with an overflow of 6 tracks on 6
gcell edges (4 in run 31), and detailed routing with no violation.

Two mutants of the control draw were proved equivalent by the check, among
them ``rst_n`` stuck at 1 in the logic of ``u_west_ports.op_valid_q``, which
survived in run 31 (specification, section 10.2, argument C). The two
survivors are resets of PE columns (argument A).

5. Own checks
=============

Flat timing of the top with the released tiles passed in func, shift and
capture at SS and FF: setup +23.8 ps (func, SS, at
``u_west_ports.op_ready_q``), hold +11.6 ps (FF), skew across the hierarchy
108.4 ps at SS and 67.6 ps at FF (limit 120 ps), port registers within
20.8 ps of their mean, adjacent tiles within 3.0 ps. The scan shift passed
through all 36 chains (top chains of 869, 870, 870 and 1,103 stages), the
four-state check found all 10 control outputs known after reset, and the
copy check passed from three random starts at each level (645, 630 and 651
of the top's 1,275 pairs apart at the start, all equal from the first
edge). The hand-off checks passed 164 items, with the timing models within
0.65 ps (tile) and 1.15 ps (top) of each level's own run.

6. Bench of the readies
=======================

After the release run the bench's monitor was made to check every AXI4-Lite
ready at every ``cfg_clk`` edge against the rules of interface section 7.2
(commit ed302d1): a held channel's ready low, both write readies low while a
write response waits, ``axi_arready`` low while a read response waits, and
each ready high once the slave is idle. Six copies of the RTL with one ready
defect each passed all twelve runs of the release's bench and fail the new
checks, for example::

    axi_awready 1 at cycle 10192, expected 0 while the address taken at cycle 10190 waits for its data
    axi_arready 0 at cycle 31, expected 1 with no read response waiting (last response taken at cycle 29)

The held-channel checks are reached only in ``test=axi_apart`` (8 edges with
an address held and 3 with data held in the whole bench), and the master
never offers a request while a channel is held or a response waits, so a
slave that takes one there is caught by the level of its ready alone.

The whole sign-off of the top was then run again in the working build, on
the same final DEF (6a7152b7...), with the bench of commit ed302d1. Its first
attempt ended ``SIGNOFF FAIL`` on the levels check alone (``wgrad_tile: no
run of its own has judged this GDS``) with 28 checks passed, because that
build folder held no sign-off run of the tile, and its power counted the
tiles at 0 mW (137.4 mW). After the tile's sign-off (SIGNOFF PASS, 27
checks) the top's gave SIGNOFF PASS with 29 checks, the figures of section 4
and the same two survivors.

CI on a clean clone of commit 25a6c08 passed 30 of 30 steps in 2,362 s
with 7 threads, beside those sign-off runs.

7. Not checked
==============

The two synchronizers of ``cfg_rst_n`` sample the pin on their own, through
two paths that differ, so their first stages can take a change at different
edges. Where the port synchronizer takes it one edge late, the AXI4-Lite
outputs can still be high at the third edge after the configuration
reset's synchronizer first samples the pin low, where ``cfg_phase`` is
already 0, so a master that keeps interface section 7.2 transfers nothing there
(specification section 7.2). No simulation covers that case, since the bench
drives the pin away from the clock edges and both synchronizers then take it
at the same edge.

The bench does not check that the AXI4-Lite readies stay high during a core
reset, through which interface section 5.1 keeps the port running, and it
skips the ready checks from a configuration reset's first edge to the first
``cfg_clk`` edge after it, which the reset checks cover.
