=========================================================
R36 Release 2.1 first mapping: a clear that keeps events
=========================================================

R36 mapped release 2.1's first RTL patch onto the spare cells of release
2.0's layout (R32) and routed it with the metal-only stages. It decided that
a clear which keeps the events of its own cycle cannot be made on the
spares at 1.3 GHz. The patch, the mapping and the layout were not kept; the
figures below are from the stage logs.

Mapping
=======

The first patch followed the rule of ``ERR_STATUS``: in the write's first
mclk cycle each count field starts from zero and adds the events of that
cycle. On the spares, the decoded write (from existing nets of the AXI
slave's write address, strobe and valid, and the complement of
``clear_seen``) gated every input of the two saturating adders, with a
gated copy of each count bit that the adders read. The mapping took 65
spare cells in 7 groups (029, 035, 052, 053, 054, 074, 075): 49 gates for
the count bits, 5 for the decode, 10 for a buffer and a local complement of
the clear in each group and one for ``ID``. Of its 204 new connections, 115
were longer than the reach of 25.7 µm, since the counters lie in the west
pin band, 18 to 45 µm from the nearest groups. The route of the 146 touched
nets ended with no router violation.

Timing
======

The flow's timing of the routed layout at SS and 1.3 GHz::

   setup SS cclk     worst     -35.1 ps  tns       -35.1 ps  failing      1
   setup SS mclk     worst    -736.2 ps  tns    -21206.6 ps  failing     32

The 32 failing ends are the count registers. The worst path runs from the
AXI slave's ``w_held`` on cclk, reaches the existing write decode at 674 ps
(390 ps after launch), the clear's inverter at 911 ps, and through the
group's buffer, the local complement, a gating gate and its inverter
(144 ps each, at slews of 174 to 302 ps from x1 cells driving 10 to 20 fF)
enters the adders' carry chain at 1,368 ps. It ends at 1,689 ps against a
required time of 953 ps. The cclk failure is ``axi_rdata[0]``, whose ``ID``
term was joined after the read multiplexer on its late input.

Decision
========

The existing decode alone takes 474 ps of the 668 ps between the cclk launch
and the mclk capture, so no mapping of the clear through the adders can meet
1.3 GHz. Release 2.1 registers the decoded write in a spare flop and forces
the counters' synchronous reset from it in the write's second mclk cycle,
at the cost of the events registered in the write's two mclk cycles (R37,
specification, Release 2.1 change record). The ``ID`` term moved to an input
of the read data AND5 that has slack to spare.
