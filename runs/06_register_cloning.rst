.. ----------------------------------------------------------------------------
.. 06_register_cloning.rst
.. Register copies by placement at both levels
.. ----------------------------------------------------------------------------

==================================
Run 06: register cloning by place
==================================

1. Cause
========

The specification limits every register to 32 sinks after placement-driven
cloning. The fanout check counts them through buffers and inverters, with the
scan input of the next flop in the chain, on each level's final DEF. Both
levels failed it:

.. code-block:: text

   MISS fanout: worst register output column\[1\].u_pe.u_add.order_shift\[2\]\[4\]$_DFF_P_/QN
   drives 34 sinks (1 scan inputs) through 2 buffers and inverters, limit 32
   MISS fanout: worst register output u_clock_reset.core_copy_n$_DFF_P_/QN
   drives 230 sinks (1 scan inputs) through 53 buffers and inverters, limit 32

Synthesis copies a register above 31 readers, but it copies no register that
the RTL marks dont_touch (the reset copies and the block buffer's stage and
queue registers), and it sees neither the readers behind an inverter nor the
scan input that the stitch adds later. In the tile the shift amounts of the
adder (``order_shift[*][4]``) reach 31 to 33 sinks through one inverter, and
the drain's select registers 31 to 32. The scan flops have only QN, so at the
top the registers over the limit reach their readers through an inverter, and
the reset copy ``core_copy_n`` drives more than 200 readers through a tree of
inverters.

2. Fix
======

``flow/clone_registers.tcl`` runs in both placement stages, after global
placement and before the scan stitch. It counts the sinks of every register
output as the fanout check does. An output over 30 sinks is split: its loads
are cut by recursive bisection of their locations into groups of at most 30
sinks, the original keeps the group nearest to it, and every other group gets
a copy of the register (same master, same D, clock and scan enable, named
``<original>_clone<N>``) placed at the group's centroid. A buffer or inverter
whose own tree is over the limit is opened, and each group that needs part of
it gets its own copy of it, so that every sink keeps its inversions. The
copies are open at SI, so the stitch puts them on the chains, and the limit of
30 leaves 31 sinks after it. Registers with a set, clear, recovery or removal
arc and the reset synchronizers' first stages are never copied, and the stage
log lists any that exceeds the limit. Detailed placement then legalizes the
copies.

The stage logs give one line for each cloned register, for example:

.. code-block:: text

   Cloned u_clock_reset.core_copy_n$_DFF_P_: 235 sinks to 10 drivers,
   u_clock_reset.core_copy_n$_DFF_P__clone1 20, ... u_clock_reset.core_copy_n$_DFF_P_ 30,
   u_clock_reset.core_copy_n$_DFF_P__clone8 29, u_clock_reset.core_copy_n$_DFF_P__clone9 30
   Register cloning: 44 registers over 30 sinks, 53 register copies and 133 buffer or
   inverter copies added, 0 left alone

3. Results
==========

Both levels were built from synthesis to the final database twice, from the
same sources, with and without the cloning (``make final-tile``, then ``make
final-top``, 4 threads). The figures come from each level's ``final.rpt``
(extracted wires, 5% derates), ``make check-fanout``, ``make
check-floorplan-tile check-floorplan-top`` and the placement logs. The
following table compares the MAC tile.

=========================================== ================ ================
Figure                                      Without cloning  With cloning
=========================================== ================ ================
Register outputs over 32 sinks              37 (worst 34)    0 (worst 31)
Registers cloned / register copies          n/a              43 / 43
Buffer and inverter copies                  n/a              6
Registers                                   5,618            5,661
Cells without fill and taps                 23,462           23,821
Design area                                 3,843 um2        3,897 um2
Setup SS / FF                               +78.5 / +362.9   +79.7 / +369.1 ps
Hold SS / FF                                +21.8 / +8.7     +29.1 / +10.5 ps
Router violations                           0                0
Placed utilization (floorplan check)        70.4%            70.7%
Floorplan check                             5 passed         5 passed
Wall time, synthesis to final database      85 s             132 s
=========================================== ================ ================

The following table compares the engine top, each built on its own tile.

=========================================== ================ ================
Figure                                      Without cloning  With cloning
=========================================== ================ ================
Register outputs over 32 sinks              31 (worst 230)   0 (worst 31)
Registers cloned / register copies          n/a              44 / 53
Buffer and inverter copies                  n/a              133
Registers after synthesis / final           3,615 / 3,615    3,603 / 3,656
Cells without fill and taps                 24,985           24,888
Design area (cells and macros)              62,611 um2       62,622 um2
Setup SS / FF                               +41.5 / +225.1   +25.5 / +208.9 ps
Hold SS / FF                                +31.1 / +12.5    +29.0 / +10.6 ps
Global route overflow (reserve)             21 tracks        7 tracks
Router violations                           0                0
Floorplan check                             11 passed,       12 passed
                                            1 missed
Wall time, tile views to final database     330 s            277 s
=========================================== ================ ================

The worst setup path at the top is the same in both runs, from the input
``e_ready`` to the block buffer's ``port_group`` registers, and involves no
copied register. The top's synthesis reads the tile's timing view, which
changed with the tile, so the two top netlists differ before placement (12
synthesis copies fewer with cloning). Some of the top's changes in cells,
slack and overflow come from that, not from the cloning. The floorplan
check's one miss without cloning was the orientation of
``u_token_buffer.gen_column[1].gen_bank[1].u_sram.u_memory``, whose cells
lay exactly half beyond its pin edge (133 of 266). With cloning it passed.
That figure is close to its threshold, and the cloning was not made to move
it. The wall times were taken on a shared machine with other runs going, so
they are rough. The cloning itself took 0.13 s on the top's database.

4. Unchecked
============

* Equivalence of the cloned netlists with the RTL and with synthesis was not
  run here.
* Neither exclusion was exercised. No register with an asynchronous pin or
  synchronizer first stage exceeded 30 sinks at either level, so the stage
  logs list none left alone.
* The margin after the stitch is one sink. Gate cloning or load splitting in
  the timing repair of later stages could add a sink to a register at 31.
  Only the final fanout check of each build shows that this did not happen.
* Neither the sign-off command, the scan shift simulation nor the flat timing
  check was run on these databases.
