.. ----------------------------------------------------------------------------
.. design_review.rst
.. Failing cases found against the plan
.. ----------------------------------------------------------------------------

=====================================
Abutment-WGRAD design review
=====================================

1 Result
========

The plan was worked through case by case against the requirements, with its
budgets recomputed, before the RTL was written. A second reading of the plan
found four further cases (S1 to S4), and a reading of the landed design three
more that concern the plan (F1 to F3). The register ``INF_COUNT`` brings five
hazards of its own (E1 to E5), and the ports of the landed top two defects
(D1 and D2), each answered in the RTL. Each case that failed, its severity,
the fix now in the specification and the test or run that covers it are
listed in the following table. Bench tests are named by their ``+test=``
argument.

==== ======== ========================================= ========================================== ==========================================
ID   Severity Failing case                              Fix                                        Covered by
==== ======== ========================================= ========================================== ==========================================
R1   high     Tiles, SRAMs and top cells make           Utilization counted as the flow counts it, Floorplan check at placement of both
              69,805 um2. A 490 x 175 um die gives 81%  cells and macros over the core. Core of    levels (``make check-floorplan``)
              over the core, leaves no room for seven   about 112,600 um2, 580 x 194 um, with
              channels and 7 um above the SRAM stacks.  12 um channels.
R2   high     Ten SRAMs at 4 mW put 1.76 W/mm2 on the   IR budget split 0.5% in the tile and 2.5%  Sign-off ``ir`` at both levels with the
              west region. One feed point a bump read   in the top. Bumps fed as points along the  feed points of the specification
              2.7% against a 2% top share.              M9 straps under each 16 um pad.
R3   medium   One multiply stage met 800 ps only with   Two multiply stages. First east beat at    Tile timing at placement (``runs/``) and
              16% SLVT and 715 ps only with 36% SLVT,   c22 of 27. Accumulate loop unchanged.      the stage and threshold checks
              against 750 ps and a 28% cap.
R4   medium   Port registers 470 um apart can sit       Sub-budgets: port registers within 30 ps,  Sign-off ``clocks`` check, the top's
              60 ps from their mean. Adjacent tiles     adjacent tiles within 30 ps, SRAM clock    clock report and the flat timing script
              120 ps apart need about 20,000 hold       pins on the register tree.                 (``make check-flat-timing``)
              buffers.
R5   medium   Tile 0's row reaches tile 7's east edge   Tile k owns row k. The activation bus      ``rowmap``
              in lane 7. Stored as lane order, row 0    rotates, and ``block_buffer`` stores
              leaves as row 7.                          lane l as row 7 - l.
R6   high     A segment longer than 512 tokens whose    The source offers descriptors without      ``late_desc``
              descriptor follows its operands fills the waiting on ``w_op_ready``, and operands
              buffer and deadlocks.                     lead their descriptor by fewer than 512
                                                        tokens.
R7   medium   The held-open divider gives two           ``cfg_phase`` is the divider register,     ``cfg_reset``, with the bench's assertion
              configuration edges 833 ps apart at reset reset by the configuration reset alone to  on the spacing of configuration edges
              exit, and short periods to live           the blocking value. The gate is held open
              registers at entry.                       only from the registers' own reset copy.
R8   medium   A one-cycle core event between two        Events held until ``cfg_phase`` is high.   ``axi`` (events in both phases, exact
              configuration edges is lost, and a        Strobes into the core qualified with       counts, clear acting once)
              configuration strobe acts twice in the    ``cfg_phase``.
              core.
S1   high     After a core reset alone the west         A core reset discards every segment and    ``core_reset``
              streams lose beat and segment alignment,  block. The source withdraws its offers and
              and a cut block runs into the next one.   restarts at a segment start, the east
                                                        receiver discards a partial block.
S2   medium   A master on ``clk`` may change AXI        AXI inputs change, and outputs are         Bench assertion on its own AXI master;
              inputs in the cycle before a              sampled, only on ``cfg_clk`` edges. The    integration note on the exception
              configuration edge, leaving it 84 ps.     integration exception depends on it.
S3   medium   Underflow after rounding has two          Rounding is to 24 bits with unbounded      ``fp`` (directed pair and its negative
              readings when A = 2^-126 and              exponent, and the underflow test follows   in ``tests/cases/fp_cases.txt``)
              P = -2^-150.                              it. +0.0 is written.
S4   medium   Blocks sent during a configuration reset  Event holders cleared and new events       ``cfg_reset``
              are merged and counted after it.          dropped while the configuration reset is
                                                        in effect.
F1   low      Section 8.3 gave the plan's regions (tile Regions taken from the floorplan scripts'  Specification section 8.3; floorplan check
              row about 140 to 520 um, tiles about 36 x own figures and the placed database.       of both levels
              180 um), not the built 539 x 193 um
              outline with 34 x 161 um tiles.
F2   low      Tile utilization read 70.7% at placement  Counting defined for the floorplan and     Specification section 8.1; floorplan check
              against a starting 68%, with no rule for  after placement (cells, taps and macros
              how either is counted.                    over the whole core).
F3   high     Port budgets count from the mean clock    A spine with equal tile taps, and local    Run 16; ``make check-flat-timing`` in
              arrival at the registers. The top alone   taps and tile pins delayed until the       every release since 1.0 (run 19); run 26
              counts its own registers, flat timing all tiles' and the top's register means meet
              of them, nine in ten in the tiles, which  (section 9.5); constraints read on
              sat 25 ps (SS) ahead, so flat hold missed annotated wires.
              at FF.
E1   medium   An infinity block event that arrives in   The event takes the path of the NaN event: ``axi`` (infinity blocks taken on and off
              the clk cycle before a cfg_clk edge, or   two register stages from the block buffer, a configuration edge, exact counts) and
              in the one after it, is lost or counted   then held until a cycle with ``cfg_phase`` ``stalls`` (reads of 0x020 during random
              twice.                                    high.                                      traffic)
E2   medium   A clear and an infinity event at one      The clear loads the held event, so         ``count_edge``, which fails unless a clear
              cfg_clk edge lose the block.              ``INF_COUNT`` reads 1 after it (interface  meets an infinity event at its counting
                                                        section 6.3).                              edge, and ``axi``
E3   high     An infinity event held or in its stages   The holder is cleared and the stages and   ``cfg_reset`` (infinity blocks sent inside
              when the configuration reset acts is      ``INF_COUNT`` are reset by the             the reset) and ``infinity`` (cfg_rst_n
              counted after the reset.                  configuration reset.                       sampled low from one edge before to five
                                                                                                   edges after an infinity block's last
                                                                                                   beat). A holder without the reset is the
                                                                                                   bad case of ``make eco-bench-cases`` at
                                                                                                   commit 0c05fae.
E4   medium   The first access after a reset reads      ``INF_COUNT`` is reset by the              ``infinity``: 0x020 read at the first
              ``INF_COUNT`` stale or unknown, or a core configuration reset alone. The event       access after a configuration reset, after
              reset drops an infinity block whose last  stages take the configuration reset, as    both resets, and after a core reset
              beat has left.                            the NaN event's do.                        sampled one edge after an infinity block's
                                                                                                   last beat. The stages' reset is not seen
                                                                                                   at the ports, because the core reset acts
                                                                                                   after the event has left them.
E5   low      The register decode grows from three to   Words above 8 are unlisted, in reads and   ``axi`` (0x024, 0x028, 0x03C and 0x040
              four word bits, so 0x024 to 0x03C could   in writes.                                 read 0 with SLVERR, and writes to them and
              alias listed registers.                                                              to 0x020 change nothing)
D1   high     A write whose address and data are        Each channel's transfer is held, with its  ``axi_apart`` (address 1, 2 and 5
              offered at different cfg_clk edges is     ready low, until the other arrives; the    cfg_clk cycles ahead of the data, data 1
              handshaken channel by channel, never      write and its response follow the later    and 2 ahead), and the readies checked at
              done and never answered, and the master   handshake (interface section 7.2).         every cfg_clk edge in every run
              waits until a reset.
D2   medium   At reset entry the ports transfer one     The core's port registers take the reset   ``reset_ports`` (each reset long and at a
              more cycle, at E+3, while the logic       copy's input, one edge early; the AXI4-    single edge, the configuration reset in
              behind them is already in reset, and the  Lite outputs are gated by a synchronizer   both cfg_clk phases, the ports checked at
              beat, block or request is dropped.        ending on cfg_clk (specification section   every clk edge from E+3)
                                                        7.2).
==== ======== ========================================= ========================================== ==========================================

The review also worked through, and found consistent, back-to-back 16-token
segments, the single-port buffer schedule, the accumulate loop and the segment
handoff, drain alignment at the east edge, the east link across block
boundaries, segments of 0 to 16 tokens against swap spacing and output slots,
a long east stall, the arithmetic rule, the SRAM read path, pins per tile edge
and the port budgets.

``INF_COUNT`` wraps at 2^32 by its 32-bit adder, as ``BLOCK_COUNT`` does. No
bench run reaches the wrap, so it is left untested.
