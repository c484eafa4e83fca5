.. ----------------------------------------------------------------------------
.. 11_tile_signoff.rst
.. Tile sign-off with the stage margin
.. ----------------------------------------------------------------------------

=======================================
Runs 11 and 12: tile sign-off passes
=======================================

The own stage check read 750.1 ps on the tile of run 09, against a limit of
750 ps for any register-to-register stage, because the tile's repair aimed
at the 833 ps period. Setup is now repaired with 95 ps of margin after the
tree and 88 ps on the global routes (commit "Tile repair aims at the 750 ps
stage limit"). The tile was rebuilt from synthesis and signed off whole
twice (``signoff run signoff/wgrad_tile.toml``, 17 and 15 minutes).

Run 11 (``--record``) wrote the tile's figures to ``runs/signoff.csv`` and
failed only on two rows of the pending list that no longer failed::

    FAIL  gatesim      24 of 25 items passed, 953 s
            fail pending/*: nothing fails under the pending row wgrad_tile:gatesim: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row wgrad_tile:record: remove the row

With both rows removed, run 12 compared the figures with the record and
passed, on the RTL of commit 5ecd546 (the west ports' credit compares,
which the tile's bench runs around the tile)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wgrad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures are given in the following table.

=============================== ============ ============
Figure                          Run 09       Run 12
=============================== ============ ============
Setup slack, func, SS (ps)      +85.5        +110.2
Hold slack, FF (ps)             +9.1         +10.2
Worst stage (ps, own check)     750.1        729.4
Cell area (um2)                 3,854        3,864
Wire length (um)                127,690      125,520
Power at TT (mW)                17.4         17.5
Gate simulation                 failed       passed
=============================== ============ ============

The stage figure comes from ``make check-stages`` on the flow's routed tile
and its own extraction (worst stage from
``column[5].u_pe.u_add.align_subtract`` to
``column[5].u_pe.u_add.sum_exact_zero``).

The routed tile of these runs is drawn in ``doc/pictures/wgrad_tile.png``
(``make picture``), with the PE columns stacked from south to north.
