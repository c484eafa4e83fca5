.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, formats and registers of wgrad_top
.. ----------------------------------------------------------------------------

=====================================
Abutment-WGRAD interface
=====================================

1 Overview
==========

Abutment-WGRAD takes tokens that are sorted into expert segments on its west
edge and returns one 8 x 32 block of FP32 weight-gradient sums per segment on
its east edge. This document specifies everything that is seen at the ports and
in the registers of ``wgrad_top``, in enough detail to verify the macro from
it. The arithmetic is specified in the specification, section 5. All ports are
synchronous to ``clk`` except the AXI4-Lite port, which is synchronous to the
internal configuration clock ``cfg_clk`` (section 7), and the two reset inputs.

Every valid/ready interface follows the usual rule. A transfer takes place on
a rising edge of ``clk`` at which both valid and ready are high. A source must
hold valid and its data stable until the transfer, and must not wait for ready
before it raises valid. Ready may rise and fall at any time.

2 Ports
=======

2.1 Clock, reset and test
-------------------------

The clock, reset and test ports are listed in the following table. They all
sit on the north edge.

============ ===== ===== ======================================================
Port         Dir   Width Description
============ ===== ===== ======================================================
clk          in    1     Core clock, 1.2 GHz in func, 100 MHz in shift
rst_n        in    1     Core reset, active low, asynchronous at the pin
cfg_rst_n    in    1     Configuration reset, active low, asynchronous at the pin
cfg_phase    out   1     High in the ``clk`` cycle that ends on a ``cfg_clk`` edge
test_mode    in    1     0 in func, 1 in shift
scan_en      in    1     0 in func, 1 in shift
scan_in      in    36    Scan chain inputs (chains 0 to 31 in the tiles)
scan_out     out   36    Scan chain outputs
============ ===== ===== ======================================================

2.2 West operand stream
-----------------------

The operand stream carries four beats per token, in order, beat 0 first. The
ports are listed in the following table.

============ ===== ===== ======================================================
Port         Dir   Width Description
============ ===== ===== ======================================================
w_op_valid   in    1     Beat valid
w_op_ready   out   1     Beat accepted
w_op_data    in    160   Beat (section 3.1)
============ ===== ===== ======================================================

2.3 West segment descriptor
---------------------------

One descriptor is sent for each segment. The ports are listed in the following
table.

============ ===== ===== ======================================================
Port         Dir   Width Description
============ ===== ===== ======================================================
w_desc_valid in    1     Descriptor valid
w_desc_ready out   1     Descriptor accepted
w_desc_data  in    64    Descriptor (section 3.2)
============ ===== ===== ======================================================

2.4 East block link
-------------------

Each block leaves as 64 beats on the east link. The ports are listed in the
following table.

============ ===== ===== ======================================================
Port         Dir   Width Description
============ ===== ===== ======================================================
e_valid      out   1     Beat valid
e_ready      in    1     Beat accepted
e_data       out   128   Four FP32 elements (section 3.3)
e_last       out   1     High on beat 63 of a block
e_desc       out   64    Descriptor of the block, on every beat
============ ===== ===== ======================================================

2.5 AXI4-Lite slave
-------------------

The configuration port is an AXI4-Lite slave with a 12-bit address and 32-bit
data. It has no protection signals. The ports are listed in the following
table.

============= ===== ===== =====================================================
Port          Dir   Width Description
============= ===== ===== =====================================================
axi_awvalid   in    1     Write address valid
axi_awready   out   1     Write address accepted
axi_awaddr    in    12    Write byte address
axi_wvalid    in    1     Write data valid
axi_wready    out   1     Write data accepted
axi_wdata     in    32    Write data
axi_wstrb     in    4     Write byte strobes
axi_bvalid    out   1     Write response valid
axi_bready    in    1     Write response accepted
axi_bresp     out   2     Write response
axi_arvalid   in    1     Read address valid
axi_arready   out   1     Read address accepted
axi_araddr    in    12    Read byte address
axi_rvalid    out   1     Read data valid
axi_rready    in    1     Read data accepted
axi_rdata     out   32    Read data
axi_rresp     out   2     Read response
============= ===== ===== =====================================================

3 Formats
=========

3.1 Operand beat
----------------

A token carries 32 output gradients and 8 activations, all BF16, in four beats.
The fields of beat b (0 to 3) are listed in the following table.

============== =========================================================
Bits           Content
============== =========================================================
16i+15 : 16i   Output gradient 8b + i of the token, for i = 0 to 7
143 : 128      Activation 2b
159 : 144      Activation 2b + 1
============== =========================================================

Activation k belongs to row k of the block, and output gradient n to column n.

3.2 Segment descriptor
----------------------

The descriptor fields are listed in the following table. Only the token count
is interpreted. The other fields are returned unchanged on ``e_desc``.

======= =========== ===========================================================
Bits    Field       Meaning
======= =========== ===========================================================
15:0    count       Tokens in the segment, 0 to 65,535
31:16   expert      Expert number
47:32   block_row   Row coordinate of the block in the expert's gradient
63:48   block_col   Column coordinate of the block in the expert's gradient
======= =========== ===========================================================

A segment of count n consists of the next n tokens of the operand stream, in
order. Segments follow each other in the order of their descriptors. A
descriptor with count 0 takes no token and yields a block of 256 elements of
+0.0 (0x00000000).

3.3 East beat order
-------------------

A block holds element (r, n) for row r = 0 to 7 and column n = 0 to 31. It
leaves in 64 beats, column by column. The contents of beat m (0 to 63) are
listed in the following table, with n = m / 2 rounded down.

====================== ===================================================
Beat                   Content of bits 32q+31 : 32q, q = 0 to 3
====================== ===================================================
m even (m = 2n)        Element (q, n)
m odd (m = 2n + 1)     Element (q + 4, n)
====================== ===================================================

``e_last`` is high on beat 63 alone. ``e_desc`` holds the block's descriptor on
every beat. Blocks leave in descriptor order.

4 Stream rules
==============

4.1 Operands and descriptors
----------------------------

The two west streams are independent, and either may run ahead of the other.
The source must offer each descriptor without waiting on ``w_op_ready``, and a
segment's first operand beat must not be sent 512 tokens or more ahead of the
segment's descriptor. Otherwise the token buffer fills, ``w_op_ready`` stays
low and the descriptor is never taken. A segment may be longer than 512 tokens.
A descriptor that is taken after the first token of its segment is complete
delays that segment, which costs idle cycles but no data. Its first token
then issues at most 4 ``clk`` cycles after the edge that transfers the
descriptor.

``w_op_ready`` is low when 512 tokens are held, and rises at most 2 cycles
after a token's buffer space is freed. ``w_desc_ready`` is low when 16
descriptors are queued. A descriptor is queued from its transfer until its
segment's last token issues, so with the east link stopped the macro takes
16 descriptors beyond the four whose blocks fill the output slots.

4.2 East link
-------------

The east receiver may hold ``e_ready`` low for any time. Beats are never
dropped or repeated. While ``e_ready`` is high and blocks are complete or in
drain, one beat leaves each cycle, including across block boundaries.

4.3 Throughput and latency
--------------------------

The array performs 64 MACs per cycle, one token every 4 cycles. Back-to-back
segments of 16 tokens or more, with descriptors offered in time and ``e_ready``
held high, run with no idle cycle: the west port takes one beat each cycle and
the east port sends one beat each cycle once the first block is out.

A segment's latency is counted in ``clk`` cycles from the rising edge at which
the segment's last operand beat is transferred to the rising edge at which the
first beat of its block is first presented with ``e_valid`` high. Without
stalls, and with no earlier block waiting for the east link, it is 22 cycles,
within the limit of 27. A block that waits for the link leaves right after
the previous block's last beat. A segment of count 0 has no last beat and no
latency figure.

A segment's block can start only when the array's shadow registers and an
output slot are free. The shadows take 32 cycles to drain, so the last tokens
of two segments are issued at least 32 cycles apart, and segments shorter
than 8 tokens cost idle cycles. Four block slots buffer the east link. A swap
that waits for a free slot issues at most 4 cycles after the edge that
transfers the 64th beat of the block leaving that slot.

5 Resets
========

5.1 Core reset
--------------

``rst_n`` resets the core domain: the west ports, token buffer, descriptor
queue, sequencer, array, block buffer and ``STALL_COUNT``. It is synchronized
to ``clk`` inside the macro. Counted from the first ``clk`` edge E that samples
``rst_n`` low, the core is in reset at edge E+3 and after it, and
``w_op_ready``, ``w_desc_ready`` and ``e_valid`` are low at every edge from
E+3 on while the core is in reset, so no port of the core transfers from E+3
on. A low level that the synchronizer samples at a single edge still holds
the core in reset for four cycles, at edges E+3 to E+6. Counted from the first
edge R that samples ``rst_n`` high, the core is out of reset at edge R+3, and
``w_op_ready`` and ``w_desc_ready`` can take a transfer again from edge R+4.

A core reset discards every token, descriptor, partial segment and block that
the macro holds, including one whose east beats have started. The west source
must withdraw any beat or descriptor that it is offering when it asserts
``rst_n`` low, and restart both streams at the start of a segment once the reset
has ended. The east receiver must discard a partial block. Transfers that take
place after ``rst_n`` falls and before the core is in reset, at edges E to
E+2, are discarded too. A block whose last beat is transferred there is
counted in ``BLOCK_COUNT`` (section 7.3), and the east receiver discards it.

A core reset alone leaves ``cfg_clk``, ``cfg_phase``, the AXI4-Lite port and every
configuration register running and unchanged. ``STATUS.core_reset`` shows the
reset.

5.2 Configuration reset
-----------------------

``cfg_rst_n`` resets the configuration domain: the AXI4-Lite port, ``CONTROL``,
``BLOCK_COUNT``, ``NAN_COUNT``, ``INF_COUNT`` and ``cfg_phase``. It is
synchronized to ``clk`` as ``rst_n`` is, with the same latency, and is likewise
held for at least four cycles once seen. Counted from the first ``clk`` edge E
at which the configuration reset's synchronizer samples ``cfg_rst_n`` low (the
configuration registers and ``cfg_phase`` follow it), the configuration
registers are in reset at edge E+3, where the divider passes every ``clk``
edge, and after it. ``cfg_phase`` is 0 at every edge from E+3 on while the
reset is in effect, so no request is taken and no response is given from E+3
on (section 7.2). The AXI4-Lite ready and valid outputs are 0 from E+3, or
from E+4 where the port's own synchronizer takes the pin one edge after the
configuration reset's. A request taken at one of the edges E to E+2 may go
without a response. Core events are not recorded
while the reset is in effect (section 7.3). A configuration reset alone leaves
the core running: traffic continues, and ``CONTROL.hold`` reads as 0 from the
reset on. Once it ends, ``cfg_phase`` first rises in the second ``clk`` cycle,
and the AXI4-Lite port accepts a request at the first ``cfg_clk`` edge after
that.

5.3 Both resets
---------------

With both resets asserted the whole macro is reset. They may be released in
either order.

6 Registers
===========

6.1 Register map
----------------

The registers are listed in the following table. Addresses are byte offsets.
Addresses that are not listed read as 0 and ignore writes, both with response
SLVERR (2'b10). Listed registers respond OKAY (2'b00). The two low address
bits are ignored.

======= ============ ====== ========== ===========================================
Offset  Name         Access Reset      Description
======= ============ ====== ========== ===========================================
0x000   ID           RO     0x57475244 Identification ("WGRD")
0x004   PARAMS       RO     0x00040808 Tiles (7:0), PE columns (15:8), phases (23:16)
0x008   CONTROL      RW     0x00000000 Bit 0 hold: no new token is issued while 1
0x00C   COMMAND      WO     0x00000000 Bit 0 clear_counters (write 1), reads as 0
0x010   STATUS       RO     see below  Core state
0x014   BLOCK_COUNT  RO     0x00000000 Blocks sent
0x018   NAN_COUNT    RO     0x00000000 Blocks sent with a 0x7FC00000 element
0x01C   STALL_COUNT  RO     0x00000000 Core cycles of swap stall
0x020   INF_COUNT    RO     0x00000000 Blocks sent with an infinite element
======= ============ ====== ========== ===========================================

Offsets 0x024 and above are not listed.

6.2 Fields
----------

The fields that need more than the table are described here.

- ``CONTROL.hold``: while it is 1, the sequencer starts no new token, and the
  block of a count-0 descriptor is held too. A token already started
  completes, and blocks continue to drain and leave. A write takes effect on
  issue at most 4 ``clk`` cycles after the ``cfg_clk`` edge that takes it.
  Bits 31:1 read as 0. Byte strobes apply.
- ``COMMAND.clear_counters``: a write with bit 0 set and ``axi_wstrb[0]`` set
  clears ``BLOCK_COUNT``, ``NAN_COUNT``, ``INF_COUNT`` and ``STALL_COUNT``
  exactly once.
- ``STATUS``: bit 0 core_reset (the core domain is in reset), bit 1 busy
  (a beat, descriptor or block is held), bit 2 full (512 tokens are held).
  Other bits read 0. After both resets it reads 0x00000000. Each bit trails
  the core by at most 6 ``clk`` cycles.
- ``BLOCK_COUNT``: incremented once for every block whose last beat is
  transferred on the east link. It wraps at 2^32.
- ``NAN_COUNT``: incremented once for every block, counted as for
  ``BLOCK_COUNT``, in which at least one element is 0x7FC00000. It wraps at
  2^32.
- ``INF_COUNT``: incremented once for every block, counted as for
  ``BLOCK_COUNT``, in which at least one element is +infinity (0x7F800000) or
  -infinity (0xFF800000). The infinity may come from an infinite input or from
  a sum that rounds past the largest finite value. It wraps at 2^32.
- ``STALL_COUNT``: incremented in every ``clk`` cycle in which the sequencer
  has a token ready to issue but holds it because the array's shadows or an
  output slot are not free. A cycle in which ``CONTROL.hold`` stops issue is
  not counted. It counts in the core domain, is reset by the core reset
  alone, and saturates at 2^32 - 1. A clear loads it at the first ``clk``
  edge after the ``cfg_clk`` edge that takes the write, with 1 if that cycle is
  a stall cycle and 0 otherwise.

6.3 Requests that meet
----------------------

The outcome where two requests meet on one register or resource is listed in
the following table.

=========================================== ===================================
Case                                        Outcome
=========================================== ===================================
Read and write of one register at one edge  The read returns the old value
Clear and increment of a counter together   The clear acts first, then the
                                            increment, so the counter reads 1
Write and read of one token buffer column   Both take place, nothing is lost
in one cycle                                (the order is internal)
Block sent during a configuration reset     Not counted
NaN and infinity in one block               Counted in ``NAN_COUNT`` and in
                                            ``INF_COUNT``
An element that sums +infinity and          The element is 0x7FC00000, so the
-infinity                                   block counts in ``NAN_COUNT``
                                            alone
``CONTROL.hold`` set while a token issues   The token completes
=========================================== ===================================

7 Configuration clock and AXI4-Lite timing
==========================================

7.1 Configuration clock
-----------------------

``cfg_clk`` runs at half the core clock. It is made inside the macro by a clock
gate on ``clk`` and rises on every second rising edge of ``clk``. ``cfg_phase``
is high in the ``clk`` cycle that ends on a rising edge of ``cfg_clk``, so the
``cfg_clk`` edges are the rising edges of ``clk`` at the end of each cycle in
which ``cfg_phase`` is high. In shift mode ``cfg_clk`` follows every edge of
``clk``.

7.2 AXI4-Lite port timing
-------------------------

The AXI4-Lite port is sampled only on ``cfg_clk`` edges. A master on ``clk``
must change its AXI4-Lite outputs only on a ``clk`` edge that ends a cycle in
which ``cfg_phase`` is high, and must sample the macro's AXI4-Lite outputs only
on such an edge. Each input then has the full ``cfg_clk`` period, of which the
macro's budget leaves the master 917 ps.

The write address and the write data transfer on their own handshakes, in
either order or at one edge. ``axi_awready`` is high while no address is held
and no write response is waiting, and ``axi_wready`` likewise for the data. A
channel that has transferred alone is held, with its ready low, until the
other one transfers. The write is done at the ``cfg_clk`` edge at which the
later of the two transfers, and ``axi_bvalid`` follows one ``cfg_clk`` period
later. Both readies are then low until the edge at which the response is
taken and high again after it. A read is taken when ``axi_arvalid`` and
``axi_arready`` are both high. ``axi_arready`` is high while no read response
is waiting, and ``axi_rvalid`` follows one ``cfg_clk`` period later. The slave
is idle when both resets have ended and nothing is held or waiting. Its three
readies are then high, so it takes a request at the first ``cfg_clk`` edge at
which the request is offered. One write and one read may be outstanding at a
time.

7.3 Events from the core
------------------------

A block sent, a NaN block and an infinity block are events of the core domain.
Each is carried from the east edge to the configuration registers through
register stages, held in the core until a cycle in which ``cfg_phase`` is high,
and then counted once, so an event in either ``clk`` cycle of a ``cfg_clk``
period is counted exactly once. A block is counted at the first ``cfg_clk``
edge that comes at least four ``clk`` edges after the edge that transfers its
last beat. As for any register, a read taken at that edge returns the count
from before it, so a read taken at the next ``cfg_clk`` edge or later includes
the block. A clear taken at that edge or earlier does not remove it.

The event stages take the configuration reset, so a block whose last beat is
transferred before ``rst_n`` falls is counted even if a core reset follows.
While the configuration reset is in effect the held events are cleared and new
ones are dropped, so blocks sent during a configuration reset are not counted,
and the first access after it reads ``BLOCK_COUNT``, ``NAN_COUNT`` and
``INF_COUNT`` as 0. A strobe from the configuration registers into the core
(the clear of ``STALL_COUNT``) acts in one ``clk`` cycle only.
