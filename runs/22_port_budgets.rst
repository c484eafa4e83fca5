.. ----------------------------------------------------------------------------
.. 22_port_budgets.rst
.. SRAM check margin and tile port budgets
.. ----------------------------------------------------------------------------

==================================================
Run 22: SRAM check margin and tile port budgets
==================================================

1. Cause
========

The SRAMs' typical-only views took their 10% margin on delays alone, so the
flat 50 ps setup and hold checks of the SRAM pins were used unchanged at SS
and FF. The top SDCs now derate the checks too. A probe on the routed top
showed which factor scales which check: ``-late`` scales the setup
requirement and ``-early`` the hold requirement, and with both at 1.10 the
worst hold on an SRAM pin at FF went from +31.5 to +26.5 ps and the worst
setup into an SRAM from +359.3 to +354.3 ps.

The tile gave 250 ps outside on each side, which left 558 ps inside each
half, and two abutted tiles' shares added to 1,116 ps against the 808 ps of a
tile-to-tile path. The budgets are now input 450 ps, output 410 ps and output
hold -25 ps (specification section 9.3), in the tile's SDC and in its
sign-off configuration.

2. Results
==========

Both levels were rebuilt from the changed constraints. The tile was signed
off for slack alone (``signoff run --only slack,sdc,constrained``, 30 of 30
items passed). The top's sign-off slack comes from the routed checks of a CI
run on a clean clone of commit 02869df (26 of 26 steps passed, 36 minutes),
whose worst setup at SS ends on the ``cfg_rst_n`` synchronizer's first stage
and worst hold at FF on ``u_cfg_regs.nan_count``. The flow's own figures come
from its extraction, which is not the sign-off one. The following table compares the rebuild with the
release 1.1 layout.

===============================  ===============  ==========
Figure                           Release 1.1      Run 22
===============================  ===============  ==========
Tile setup, func SS (sign-off)   +111.3 ps        +111.5 ps
Tile hold, func FF (sign-off)    +9.9 ps          +9.0 ps
Top setup, SS (flow report)      +21.4 ps         +30.5 ps
Top hold, FF (flow report)       +11.3 ps         +12.5 ps
Top setup, SS (sign-off slack)   +34.9 ps         +43.2 ps
Top hold, FF (sign-off slack)    +12.6 ps         +14.4 ps
===============================  ===============  ==========

The tile's worst hold is a register-to-register path
(``input_activation[66]`` to ``u_drain.drain_out_data[134]``), in both modes.

3. Not run
==========

No whole sign-off was run at this commit, at either level, and the hand-off
views were not checked against it outside CI. Release 1.1 stays the
signed-off release.
