=======================
Norwood-PME integration
=======================

.. sectnum::

Placement in the expander
=========================

Norwood-PME sits between the CXL transaction layer and the two DDR5-4800
memory controllers of the expander. It receives host request headers on hclk,
sends remapped requests and its own copy and table traffic to the near and far
controllers on mclk, and is programmed over AXI4-Lite on cclk. Its ports,
registers and conflict rules are given in the Norwood-PME interface
specification. The requirements below fall on the blocks around it.

Host data path
==============

Host data does not pass through the block. The memory subsystem pairs the
write data of a host write with the request by its tag when the request
leaves on a tier port, and host read data returns to the host outside the
block. A response with a host tag must therefore not be sent to the block's
response port. If one arrives it is dropped and counted.

The host port takes full 64-byte writes only. A partial CXL.mem write must be
turned upstream into a read of the line followed by a full-line write. The
write must be sent only after the read's data has returned, and no other
write to that line may come between them. Integration must check that
nothing upstream can send a partial write to this port.

Memory controllers
==================

Each tier's memory controller must serve requests to one line in the order in
which it accepts them. The block relies on this for host order per line, for a
copy write ahead of held host requests, and for a table fetch behind the table
write that made an earlier fetch stale. Requests to different lines may be
reordered.

A controller returns a response only for a read, with the request's tag
unchanged, and need not return responses in order. It applies a write's byte
enables. The block takes every response while mclk is out of reset, so a
controller may hold ``req_ready`` low for as long as it needs without the two
waiting for each other.

The controllers are in the mclk reset domain. They reset with
``mclk_rst_n`` and drop the requests accepted before it. A response that
still arrives after the reset is dropped and counted by the block.

Mapping table
=============

Software keeps the mapping table in near-tier DRAM, with the layout given in
the interface specification. ``TABLE_BASE`` holds the line address of table
line 0. A table covering the full 34-bit HPN space takes 2^31 lines, so
software sizes the region for the HPNs that the host can use. Each HPN the
host can send must have a valid entry before host traffic starts, because
after an mclk reset the cache is empty and each first access reads the
table. The region must not be mapped to any host page, because the block
writes it on every commit and table write.

Layout
======

The block is L-shaped, a 3:2 bounding box without its northeast quarter. The
notch is kept free for the link layer's retry buffer. The block has no cells,
wires, pins or power straps there. The host pins lie on the two notch edges
next to the inner corner, facing the link layer. The tier pins lie on the
south edge, near tier in the west half and far tier in the east half. The AXI,
scan, clock and reset pins lie on the west edge. Signals use M1 to M7, and M8
and M9 carry only the block's power mesh.

Power feed points
=================

The static IR analysis assumes the block is fed at bumps on its M9 straps.
Along each M9 strap of each net the assumed bumps split the strap's length
into equal spans of at most 33.9 µm, centred, which gives 51 bumps a net. The
M9 straps of one net are 1.6 µm wide at a pitch of 23.92 µm, with the VSS
columns at x = 7.62 + 23.92k µm and the VDD columns at x = 10.22 + 23.92k µm
from the die's origin. The power grid script writes the list of points, as layer
and position in micrometres, and the same list is given to sign-off as the
sources of VDD and VSS.

The chip must land a bump, or a via stack from its own grid, on each of
these points. If the block is fed from a chip grid instead, the drop of that
grid adds to the block's own, and the specification's 3% limit must be divided
between the two levels.

Clocks and resets
=================

``cclk`` must come from the same PLL as ``mclk``, divided by two, with each
rising edge of cclk on a rising edge of mclk at the block's pins. The block's
constraints time the two as synchronous with no offset between the pins, so
any offset that the chip adds must be covered by the chip's own timing.
``hclk`` comes from the CXL transaction layer and may be asynchronous to
both. ``scan_clk`` runs at 100 MHz in shift mode only.

Each reset input must stay low for its minimum length, given in the interface
specification, with its clocks running. The AXI master must be reset with
``cclk_rst_n``, and the memory controllers with ``mclk_rst_n``. A cclk reset
returns ``TABLE_BASE`` to 0, so software restores it before host traffic can
miss the cache.

Scan
====

The block has 8 scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the
west edge, balanced to within one flop. In shift mode ``scan_mode`` and
``scan_en`` are 1 and all registers shift on ``scan_clk``. In functional mode
both are 0. Lockup latches sit at every change of clock domain, so a chain
needs no care at the chip level beyond its own scan clock. The reset inputs
must be held high during shift. The chain lengths are reported with the
stitched netlist.

Hand-off views
==============

The Makefile builds the views given in the following table from the final
routed database.

==========  ==========================================================
View        Contents
==========  ==========================================================
GDS         merged layout, macros included
LEF         abstract with the L outline, pins and blockages over the
            notch
Liberty     timing model for SS, TT and FF in functional mode
Netlist     final Verilog netlist with scan stitched
SPEF        extracted parasitics for each corner
SDC         constraints for the func and shift modes
==========  ==========================================================

The macros' Liberty views are typical only, so the timing figures of the
block that rests on them, its Liberty model included, is an estimate.
