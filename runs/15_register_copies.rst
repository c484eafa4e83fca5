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
undecided (exit 2), which left ``make equiv-top`` failing. On the layout built
from commit d7a7f5a the layout job ran for 59 s and found no partner for the
placement copies and their originals:

.. code-block:: text

   diagnosis: registers without partner (merged): golden
   u_block_buffer.queue_filled[1]$_DFF_P__clone1, ... and 219 more
   diagnosis: no trace: no run was found that reaches a case in which the
   designs part; 195 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof

The placement copies are not the only cause. With the 54 placement copies
merged into their originals the job still ended with exit 2, now on the 169
copies that synthesis makes, and so did the netlist before placement and the
synthesis netlist itself. Under free registers the checker pairs neither kind
of copy with its source at the top, and the copy hints of synthesis do not
change that.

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
two register by register (mode strict). The rtl job is unchanged.

3. Results
==========

The figures below were taken at three threads on the layouts built from
commit d7a7f5a. The rows marked settled were run with the earlier layout job
on the inputs named.

=====  ==================================================  ====  ========
Level  Job and inputs                                      Exit  Time
=====  ==================================================  ====  ========
Top    layout, settled, final netlist                      2     59 s
Top    layout, settled, placement copies merged            2     50 s
Top    layout, settled, netlist before placement           2     53 s
Top    layout, settled, synthesis netlist                  2     57 s
Top    copies, each copy reading its own state             1     0.6 s
Top    copies, 223 pairs, 669 pins                         0     0.6 s
Top    rtl                                                 0     2.1 s
Top    layout, strict, 3,435 registers paired              0     1.2 s
Top    ``make equiv-top``, whole target                    0     16 s
Tile   copies, 133 pairs, 399 pins                         0     0.4 s
Tile   rtl                                                 0     3.2 s
Tile   layout, strict, 5,593 registers paired              0     1.1 s
Tile   ``make equiv-tile``, whole target                   0     14 s
=====  ==================================================  ====  ========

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
first placement copy. The copies job fails and names the pair, and a map that
holds only that copy is refused:

.. code-block:: text

   equiv: wgrad_top: job copies: exit 1 after 1 s
     Found difference for PO: pair0_D (index 0)
     Verdict: NOT-EQUIVALENT (exit 1)
     copy u_block_buffer.queue_filled[0]$_DFF_P__clone1 differs from
     u_block_buffer.queue_filled[0]$_DFF_P_ at pin D
   register_copies: register u_block_buffer.queue_filled[0]$_DFF_P__clone2
   is in no map

``make equiv-case`` still fails as required, now in the strict layout job at
``u_drain.drain_out_valid$_DFF_P_:data``.

4. What is not proved
=====================

The claim starts from a state in which every copy holds its original's value.
Copies that power up unlike their original are not covered, which matters
only for copied registers without reset (such as ``deferred_q`` and
``read_select_q`` of the token buffer) until they are first loaded. The scan
input of a copy is not compared, because the chain order gives it its own,
and the rtl and layout jobs hold ``scan_en`` and ``test_mode`` at 0. The
other limits of run 08 still hold (control rule off at the top, tile and SRAMs
compared at their pins).
