.. ----------------------------------------------------------------------------
.. 15_register_copies.rst
.. Equivalence of final netlists that hold register copies
.. ----------------------------------------------------------------------------

=============================================
Run 15: equivalence with register copies
=============================================

1. Cause
========

The proof of the top's final netlist against its synthesis netlist ended
undecided, which left ``make equiv-top`` failing. On the layout built from
commit d7a7f5a the layout job ran for 59 s and found no partner for the
placement copies and their originals
(``u_block_buffer.queue_filled[1]$_DFF_P__clone1`` and 219 more registers of
the golden). It found no run in which the designs part, and 195 registers of
the golden stayed unknown. The log excerpt is in ``tools/log_excerpts.rst``,
section Run 15.

The placement copies are not the only cause. With the 54 placement copies
merged into their originals the job still ended undecided, now on the 169
copies that synthesis makes, and so did the netlist before placement and the
synthesis netlist itself. Where registers need not pair by name, the checker
matches neither kind of copy with its source at the top, and the copy hints of
synthesis do not change that.

2. Fix
======

The copies are proved apart from the rest, by a combinational argument, and
the rest is proved register by register.

The placement stage now writes the map of its copies to
``build/LEVEL/clones.txt``, and the synthesis copies are read from the copy
hints of synthesis. The layout does not change. With the new stage script the
placed DEF of both levels, and their final DEFs and netlists, are byte for
byte those built without it (top ``5_place.def`` sha256 4d630ff3...).

The copies job compares two cone netlists made from the final netlist. Every
register, clock gate and macro is cut out, a net left without a driver
becomes an input, and every copy reads its original's state point. Each output
is the clock, data or scan enable pin of a copy on one side and of its
original on the other, and no input is held. Where these pins agree, a copy
that holds its original's value keeps it on every clock. The layout job then
takes the final netlist with every copy merged into its original, whose
registers are those of the synthesis netlist without copies, and compares the
two register by register. The rtl job is unchanged.

3. Results
==========

The figures below were taken at three threads on the layouts built from
commit d7a7f5a. The rows marked earlier were run with the earlier layout job,
whose claim lets the designs agree only after a few clocks, on the inputs
named.

=====  ==================================================  =========  ========
Level  Job and inputs                                      Result     Time
=====  ==================================================  =========  ========
Top    layout, earlier, final netlist                      undecided  59 s
Top    layout, earlier, placement copies merged            undecided  50 s
Top    layout, earlier, netlist before placement           undecided  53 s
Top    layout, earlier, synthesis netlist                  undecided  57 s
Top    copies, each copy reading its own state             differs    0.6 s
Top    copies, 223 pairs, 669 pins                         proved     0.6 s
Top    rtl                                                 proved     2.1 s
Top    layout, by register, 3,435 registers paired         proved     1.2 s
Top    ``make equiv-top``, whole target                    proved     16 s
Tile   copies, 133 pairs, 399 pins                         proved     0.4 s
Tile   rtl                                                 proved     3.2 s
Tile   layout, by register, 5,593 registers paired         proved     1.1 s
Tile   ``make equiv-tile``, whole target                   proved     14 s
=====  ==================================================  =========  ========

The copies were counted as follows.

=====  ================  =================  =====
Level  Placement copies  Synthesis copies   Pairs
=====  ================  =================  =====
Tile   43                90                 133
Top    54                169                223
=====  ================  =================  =====

The copies job in which each copy reads its own state, not its original's,
found a difference at ``u_token_buffer.write_token_q[0]_copy1``. That register
has an enable, so its data input holds its own output, and the two cones part
only where copy and original already differ. This is not a fault, and it is
why the job reads one state point per register.

The bad case ``make equiv-copy-case`` inverts the data input of the top's
first placement copy. The copies job fails after 1 s with a difference at the
compare point of the first pair (``pair0_D``), which the step reports as the
copy ``u_block_buffer.queue_filled[0]$_DFF_P__clone1`` differing from
``u_block_buffer.queue_filled[0]$_DFF_P_`` at pin D (``tools/log_excerpts.rst``,
section Run 15). A map that holds only that copy is refused:

.. code-block:: text

   register_copies: register u_block_buffer.queue_filled[0]$_DFF_P__clone2
   is in no map

``make equiv-case`` still fails as required, now in the register-by-register
layout job at ``u_drain.drain_out_valid$_DFF_P_:data``.

4. What is not proved
=====================

The claim starts from a state in which every copy holds its original's value.
Copies that power up unlike their original are not covered, which matters
only for copied registers without reset (such as ``deferred_q`` and
``read_select_q`` of the token buffer) until they are first loaded. The scan
input of a copy is not compared, because the chain order gives it its own,
and the rtl and layout jobs hold ``scan_en`` and ``test_mode`` at 0. The
other limits of run 08 still hold (glitches and crossings on clocks and
resets unchecked at the top, tile and SRAMs compared at their pins).
