.. ----------------------------------------------------------------------------
.. 08_equivalence.rst
.. Equivalence of the final netlists with the RTL
.. ----------------------------------------------------------------------------

=========================================
Run 08: equivalence of the final netlists
=========================================

1. Cause
========

CI must prove the last netlist of the flow at each level equal to the RTL. The
first attempt compared the reference of the tile's RTL with the tile's final
netlist in one job, as the reference writer suggests (a sequential claim that
leaves registers unpaired, with the stages and hints of synthesis). It ended
undecided after 289 s. The checker found no partner for two registers of the
candidate (``u_drain.reset_select_n_copy1$_DFF_P_`` and
``u_drain.reset_walk_n_copy1$_DFF_P_``) and no relation between the
registers. The log excerpt is in ``tools/log_excerpts.rst``, section Run 08.

The synthesis netlist was left undecided in the same way after 420 s. With the
reset named (``rst_n`` low for eight clocks) the search used its whole budget
of 900 s. A job that pairs registers one to one ended undecided with its
registers unmatched, because the reference names its registers by cell.
Synthesis copies registers with more than 31 readers (90 copies in the tile,
171 at the top), and the checker pairs no register with its copies within one
job.

2. Fix
======

The proof is split in two jobs around the synthesis netlist without register
copies, which synthesis writes beside its copy hints. The first job proves
that netlist against the reference of the RTL. The second takes the final
netlist as the golden and the netlist without copies as the candidate, with
the hints that pair each copy with its source. Fill and tap cells, which have
no pins, leave the copy of the final netlist, and ``scan_out`` leaves both
sides. The make targets are ``equiv-tile``, ``equiv-top`` and ``equiv-case``.

3. Results
==========

The figures below come from ``make -o build/LEVEL/final.v -o build/LEVEL/synth.v
equiv-LEVEL`` and from the same jobs run by hand on inputs of one synthesis
run, each with four threads but the run with the reset named, which had two.

==========  ===========================================  =========  ========
Level       Job and inputs                               Result     Time
==========  ===========================================  =========  ========
Tile        One job, RTL against final netlist           undecided  289 s
Tile        One job, reset named                         undecided  900 s
Tile        rtl                                          proved     12 s
Tile        layout                                       proved     11 s
Tile        ``make equiv-tile``, whole target            proved     25 s
Tile        ``make equiv-case``, layout job              differs    34 s
Tile        ``make equiv-tile``, rtl job, 43 placement   proved     10 s
            copies
Tile        ``make equiv-tile``, layout job, 43          undecided  317 s
            placement copies
Top         rtl, synthesis after the last RTL change     proved     7 s
Top         layout, final netlist of an earlier          differs    83 s
            synthesis
Top         layout, final netlist and synthesis of one   proved     3 s
            run, before placement copies
Top         ``make equiv-top``, rtl job                  proved     4 s
Top         ``make equiv-top``, layout job, with 222     undecided  173 s
            placement copies
==========  ===========================================  =========  ========

The top's final netlist in the build folder was written before the last
change of the clock and reset RTL and before the synthesis that followed it.
Against that synthesis the layout job reports a difference at the output
``axi_arready``, in the configuration reset logic that the change touched
(``tools/log_excerpts.rst``, section Run 08).

The step now refuses a final netlist that is older than the synthesis netlist
of its level. The next final netlist of the top, built from the present
synthesis, holds 222 registers that placement copied (``NAME_clone<N>``), and
its layout job ended undecided. The checker found no partner for
``u_block_buffer.queue_filled[0]$_DFF_P__clone1`` and 218 more registers of
the golden, and no relation between the registers, and proposed naming the
reset (``rst_n`` at 0). The log excerpt is in ``tools/log_excerpts.rst``,
section Run 08.

So ``make equiv-top`` fails, and the top's final netlist is not proved. The
tile's final netlist, rebuilt with 43 placement copies, ends the same way
(undecided after 317 s), so ``make equiv-tile`` fails too. The first rows of
the table were taken on the tile's final netlist before placement copies.

The broken case inverts the gate that drives the data pin of
``u_drain.drain_out_valid`` (NOR2x1 to OR2x2) in a copy of the tile's final
netlist. The rtl job passes and the layout job fails with a difference at the
output ``drain_out_valid`` (``tools/log_excerpts.rst``, section Run 08).

4. What is not proved
=====================

The following table lists what the two jobs leave unchecked.

==========================================  ===================================
Setting or input                            Unchecked
==========================================  ===================================
``scan_en`` and ``test_mode`` held at 0     Scan shift and test clocking
``scan_out`` removed                        Scan outputs and chain order
Glitch and crossing checks off (top)        Glitches on clocks and resets, and
                                            crossings between clk and cfg_clk
Sequential claim, registers unpaired        Power-up states that the golden
                                            cannot take
Registers without reset chosen after reset  Their power-up values
Final netlist as golden of the layout job   Copies that power up unlike their
                                            source
Tile and SRAMs as black boxes (top)         Their contents, compared at pins
==========================================  ===================================

Registers that placement copies (``NAME_clone<N>``) are not covered by the
copy hints of synthesis. A copy of the tile's final netlist with one such
register added by hand left the layout job undecided after 289 s, and a hint
for it written in the form of the copy hints did not change that (undecided
after 192 s). With the reset named as well (``rst_n`` and ``cfg_rst_n`` low
for four clocks, two threads), neither that tile netlist nor the top's final
netlist was decided after 8 minutes, and both runs were stopped. Final
netlists with placement copies are therefore not proved. The layout job with
the roles swapped (a claim from reset, ``rst_n`` low for two clocks) had not
finished after 9 minutes and was stopped.
