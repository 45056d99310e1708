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

Outline and notch
=================

The block is an L, a box of 271.728 x 182.52 µm without its northeast
quarter. The notch (x >= 138.024 µm and y >= 93.42 µm from the block's
origin) is left for the link layer's retry buffer. The block has no cells,
wires, pins, supply straps or obstructions there, so the chip may place
standard cells and macros in the notch and route over it on every layer. The
host pins lie on the notch's two inner edges, and those edges must be left
open for the routes to them.

The pins are placed by interface as given in the following table. Signals
use M1 to M7, and M8 and M9 carry only the block's supply grid.

=========================  =====  ======  =========================================
Edge                       Pins   Layers  Contents
=========================  =====  ======  =========================================
Notch, vertical edge       20     M4      host control and tag pins from the inner
                                          corner up, then ``hclk``
Notch, horizontal edge     46     M5      host address pins from the inner corner
                                          east
South                      2,327  M3, M5  near tier in the west half, far tier in
                                          the east half, ``mclk`` between them
West                       135    M4, M6  AXI, scan and reset pins, ``cclk`` and
                                          ``scan_clk``
North and east outer       0
=========================  =====  ======  =========================================

The host pins end 0.096 µm inside the notch edges. The LEF abstract gives the
full box as its ``SIZE`` and the L as an ``OVERLAP`` polygon, with its
obstructions over the L only. A floorplanner sees the notch as free only if
the chip's technology LEF defines an ``OVERLAP`` layer. In the ASAP7 kit this
layer is present as three commented lines, which are uncommented in the
chip's copy of the technology LEF. Without it, the whole box is taken as the
block.

Clocks
======

The clock pins are given in the following table, with their positions in the
current layout. Each pin lies on the edge of the interface that its domain
serves, with its clock mux beside it.

============  =========  =====  =================================================
Clock         Frequency  Layer  Pin position
============  =========  =====  =================================================
``mclk``      1.2 or     M5     south edge at x = 135.852 µm, between the near
              1.3 GHz           and far tier pins
``hclk``      1.0 GHz    M4     notch vertical edge at y = 118.284 µm, above the
                                host pins
``cclk``      600 or     M4     west edge at y = 91.26 µm, its middle
              650 MHz
``scan_clk``  100 MHz    M4     west edge at y = 4.332 µm, its south end
============  =========  =====  =================================================

One layout serves both speed grades: the 4800 grade (mclk 1.2 GHz) and the
5200 grade (mclk 1.3 GHz), each with cclk at half of mclk. Release 2.0 keeps
release 1.2's pins, outline and supply straps, so it replaces release 1.2
without a change at the top.

``hclk`` comes from the CXL transaction layer and may be asynchronous to
``mclk`` and ``cclk``. ``scan_clk`` runs in shift mode only, and then drives
all three trees through the muxes.

Insertion delay
---------------

The chip balances each of its trees to the block's insertion at that clock
pin. The following table gives, for each domain, the clock arrival at its
latest register from the clock pin, with the spread to its earliest register
in parentheses, in picoseconds and without the variation derates. In shift
mode every domain is timed from ``scan_clk``. The 12 macro clock pins hang on
the mclk tree, 10 of them through their access clock gates, and are taken
early by design.

=====  ==========================================  =======================  =======================  =======================
Mode   Domain                                      SS                       TT                       FF
=====  ==========================================  =======================  =======================  =======================
func   ``mclk``, 12,508 registers                  291.5 (47.5)             229.0 (40.3)             196.8 (40.6)
func   ``mclk``, macro pins                        232.4 (19.1)             175.1 (11.1)             146.3 (8.1)
func   ``cclk``, 1,142 registers                   274.2 (14.5)             209.9 (11.1)             175.3 (9.1)
func   ``hclk``, 1,005 registers                   146.4 (12.7)             111.5 (9.8)              94.4 (9.2)
shift  ``mclk``, 12,508 registers                  331.3 (47.5)             262.1 (40.3)             226.2 (40.6)
shift  ``mclk``, macro pins                        272.2 (19.1)             208.2 (11.1)             175.7 (8.1)
shift  ``cclk``, 1,142 registers                   295.5 (14.5)             225.8 (11.1)             188.4 (9.1)
shift  ``hclk``, 1,005 registers                   278.7 (12.7)             220.2 (9.8)              190.2 (9.2)
=====  ==========================================  =======================  =======================  =======================

The figures are the project's clock report on the final layout
(R43). The Liberty views carry the insertion of each
clock pin at their corner. The cclk tree is built to the mean insertion of
the mclk tree, so the chip drives the two pins in phase (see below).

mclk and cclk phase
-------------------

``cclk`` is ``mclk`` divided by two in the same PLL, and every cclk rising
edge coincides with every second mclk rising edge. The two enter on pins of
their own and share no clock path inside the block. The chip must therefore
deliver each cclk rising edge within 15 ps of the matching mclk rising edge at
the block's pins, at every corner. The functional constraints add these 15 ps
to the uncertainty of every path between the two clocks, as given in the
following table (Norwood-PME design review, row CK-1).

=================  ==========================  ==========================
Path               Setup uncertainty (ps)      Hold uncertainty (ps)
=================  ==========================  ==========================
mclk to cclk       50 + 15 = 65                8 + 15 = 23
cclk to mclk       25 + 15 = 40                8 + 15 = 23
=================  ==========================  ==========================

Resets
======

Each reset input is active low, asserted asynchronously and released through
a two-stage synchronizer. Every clock must run while a reset is low. The
following table gives each reset's minimum low time, the longest sequence
inside the block that it covers, and the return of the ports after release
with the other resets high.

==============  ============  ================  ===============================================
Reset           Minimum low   Longest sequence  Ports after release
==============  ============  ================  ===============================================
``mclk_rst_n``  20 ns         12.8 ns           ``rsp_ready`` high within 3 mclk edges,
                                                ``host_req_ready`` high within 300 mclk cycles
``hclk_rst_n``  20 ns         12.8 ns           ``host_req_ready`` high within 16 hclk cycles
``cclk_rst_n``  20 ns         5.0 ns            AXI ready signals high within 4 cclk cycles
==============  ============  ================  ===============================================

The 20 ns cover any hclk period up to 2.0 ns, where the FIFO sequences reach
20 ns. A shorter reset is outside the specification.

The blocks around Norwood-PME follow these rules:

1. The memory controllers reset with ``mclk_rst_n`` and the AXI master with
   ``cclk_rst_n``.
2. Software writes ``TABLE_BASE`` once, before host traffic starts. Its
   engine copy is held in the mclk domain, and neither a cclk reset nor an
   mclk reset alone changes it, whatever the time between them. Both resets
   low together for at least one cclk period return it to 0, and software
   then writes it again before host traffic can miss the cache. An overlap
   shorter than a cclk period may or may not clear it, so the chip either
   overlaps the two resets by at least the minimum low time or keeps them
   apart.
3. All three resets are asserted at power-up. The register that clears
   ``CACHE_ERRORS`` has no reset, and its input is known once the AXI slave
   has been reset, so a power-up with
   ``mclk_rst_n`` alone leaves ``CACHE_ERRORS`` unknown after the first
   cache check event.

Port budgets
============

The port budgets are given in the following table. Each one is referred to the
clock at the block's registers and not at its pin. The constraints take as the
reference the register of the domain whose clock arrival lies nearest the
domain's mean, at each corner, so the budgets follow the tree. The chip
times its side of each port from the clock at the block's pin plus that
domain's insertion, which the Liberty views include.

=====  ==========================  ============  ================  =================
Mode   Ports                       Clock         Input max / min   Output max / min
=====  ==========================  ============  ================  =================
func   host, notch edges           ``hclk``      450 / 0 ps        450 / 0 ps
func   near and far tiers, south   ``mclk``      375 / 0 ps        330 / 0 ps
func   AXI and scan, west          ``cclk``      900 / 0 ps        900 / 0 ps
shift  all but clocks and resets   ``scan_clk``  900 / 0 ps        900 / 0 ps
=====  ==========================  ============  ================  =================

The reset inputs are asynchronous in both modes. Only the wire from each reset
pin to its synchronizers is bounded, at 1 ns.

Power
=====

The supply figures of each speed grade are given in the following table, from
the whole sign-off of each grade's configuration on the final layout (R43).
Power is sign-off's figure at TT on the activity of the workload testbench
run at the grade's clocks. The static IR drop is read at TT (0.7 V) at that
power, with the block fed at the feed points below. The macros' power is
their Liberty power plus the specification's figure for each macro, so every
figure here is an estimate.

==========================  ==================================  ==================================
Figure                      1.2 GHz                             1.3 GHz
==========================  ==================================  ==================================
Power at the workload, TT   81.16 mW                            84.48 mW
IR drop, VDD                2.13%                               2.26%
IR drop, VSS                2.16%                               2.31%
Worst point, VDD            14.9 mV at                          15.8 mV at
                            a macro clock buffer                a macro clock buffer
                            (110.16, 145.53)                    (110.16, 145.53)
Worst point, VSS            15.1 mV at                          16.2 mV at
                            an inverter (``_071705_``)          a far tier register
                            (268.839, 33.48)                    (267.219, 33.48)
Chip grid's share, VDD      6.1 mV                              5.2 mV
Chip grid's share, VSS      5.9 mV                              4.8 mV
Limit on each rail          3%, 21 mV                           3%, 21 mV
==========================  ==================================  ==================================

The limit on each rail is 3% of 0.7 V, 21 mV, and the drop of the chip's own
grid up to the feed points adds to the block's. Of the 21 mV the chip's grid
may therefore drop at most 21 mV less the block's worst drop on that rail at
that grade, as given in the rows of the chip grid's share.

The grid of R8 read 3.77% on VDD and 3.71% on VSS. The current grid
replaced it to bring both rails within the limit.

Feed points
-----------

The analysis assumes bumps on the block's M9 straps. The straps are 1.6 µm
wide, and each net has 11 straps at a pitch of 23.92 µm, at x = 10.22 +
23.92 k µm for VDD and x = 7.62 + 23.92 k µm for VSS (k = 0 to 10). Along each
strap the points split its length into equal spans of at most 33.9 µm,
centred, which gives the 51 points of each net in the following table.

=============================  =========  =======================================
Straps                         Per strap  Points along the strap (y, µm)
=============================  =========  =======================================
Upper arm, k = 0 to 5          6          17.002 to 165.518, 29.703 apart
South band, k = 6 to 10        3          17.196, 47.285, 77.375
=============================  =========  =======================================

The assumed bump pitch is therefore 23.92 µm across the straps and about 30 µm
along them, with the VDD and VSS points of one pair 2.6 µm apart. The power
grid script writes the list of points, and the same list is given to sign-off
as the sources of VDD and VSS. The chip must land a bump, or a via stack from
its own grid, on each point, and keep its grid's drop up to the points within
the share given under Power.

Scan
====

The block has 8 scan chains, chain k running from ``scan_in[k]`` to
``scan_out[k]``, all on the west edge. The chains of the final layout
(R43) are given in the following table.

======  ==========================  ============================
Chain   Flops                       Lockups
======  ==========================  ============================
0       1,827                       2
1       1,826                       2
2       1,826                       2
3       1,826                       2
4       1,826                       2
5       1,826                       2
6       1,826                       2
7       1,826                       3
Total   14,609                      17
======  ==========================  ============================

A lockup latch stands at every change of clock domain in a chain, so a chain
needs no care at the chip level beyond ``scan_clk``. The reset synchronizers
and the first stage of every synchronizer (27 registers) stay out of the
chains.

The block has two modes. In functional mode ``scan_mode`` and ``scan_en`` are
0. In shift mode both are 1, the chains shift on ``scan_clk`` at
100 MHz through the clock mux at its domain root, and ``scan_out`` changes on
``scan_clk``. The reset inputs must be held high during shift. The clock muxes
are plain AND-OR gates, so ``scan_mode`` and ``scan_en`` change only while
``mclk``, ``cclk``, ``hclk`` and ``scan_clk`` are held low at the block's pins.
The constraints time only these two modes, so a capture on ``scan_clk``
(``scan_mode`` 1 with ``scan_en`` 0) is not timed by the block.

Spare cells
===========

The layout holds 100 groups of spare cells, fixed on a staggered 15 µm grid
over the standard-cell rows, for changes made in metal and vias only. The
specification's Spare cells section derives the pitch and the count. The
spare cells of the layout are given in the following table.

=================  ========================  =====  ==========
Kind (name part)   Cell                      Count  Area (µm²)
=================  ========================  =====  ==========
``inv``            ``INVx1_ASAP7_75t_R``     400    17.50
``buf``            ``BUFx2_ASAP7_75t_R``     100    7.29
``nand``           ``NAND2x1_ASAP7_75t_R``   100    8.75
``nor``            ``NOR2x1_ASAP7_75t_R``    100    8.75
``aoi21``          ``AOI21x1_ASAP7_75t_R``   200    23.33
``oai21``          ``OAI21x1_ASAP7_75t_R``   200    23.33
``aoi22``          ``AOI22x1_ASAP7_75t_R``   200    29.16
``oai22``          ``OAI22x1_ASAP7_75t_R``   200    29.16
``mux``            ``AO22x1_ASAP7_75t_R``    100    13.12
``flop``           ``DFFHQNx1_ASAP7_75t_R``  100    29.16
``tie``            ``TIELOx1_ASAP7_75t_R``   100    4.37
Total                                        1,800  193.91
=================  ========================  =====  ==========

Each cell is named ``spare_NNN_KIND_INDEX``, where ``NNN`` is the group from
000 to 099, and the tie cell ``spare_NNN_tie``. The tie drives the net
``spare_NNN_low``, which holds every input of its group low, the flop's
``CLK`` and ``D`` included. Every output is open. An unused flop is on no
clock tree and no scan chain, and its ``QN`` is undefined until a change gives
it a clock.
Cells and tie nets are fixed and ``dont_touch``, and no later stage of the
flow moved, resized or removed one. Sign-off's structure and equivalence
checks pass with the spares in the netlist and need no entry for them. The
project's cell, Vt, scan and hold-cell figures count the spares apart.

A metal-only change uses the spares in the following steps:

1. Choose the nearest group with the kinds that the change needs. Within
   25.7 µm the added wire stays within 77 ps at SS. That holds for 96% of
   the rows, but not in the macro channels and the west pin band, where no
   group is placed.
2. Move each used input from ``spare_NNN_low`` to its new net, and connect
   the used outputs. An input that must stay high is taken from a spare
   inverter of the group, whose input stays on the tie net. Unused inputs
   stay on the tie net.
3. A used flop is connected to a leaf net of its clock tree. Its clock pin
   then loads that leaf, which the change must time at every corner.
4. Reroute the changed nets incrementally, leave every other net and cell in
   place, and run the whole sign-off on the changed layout.

``eco/spare.mk`` holds these steps as stages for any change, which gives its
RTL patches, its mapping onto the spares and its settings in an include of
its own (``eco/eco2.mk`` held release 2.1's change on release 2.0's layout,
and runs at commit 67957f8). The mapping script finds existing
nets by their function, picks the nearest spares of a fitting kind and
writes the edits. The changed nets are routed in a scratch session in which
every other net's wires are fixed shapes, and their wires are spliced into
the patched layout, so no other net moves.

Hand-off views
==============

``make views`` builds the views given in the following table from the final
routed database. The LEF and Liberty views are committed under ``views/``.
A functional ECO on that database (``eco/eco.mk``) keeps its pins and
outline, and ``make eco-views`` builds the same views of the ECO layout.
``make eco-views-update`` copies its LEF and Liberty into the folder that
``ECO_VIEW_DIR`` names.

==========  ================================================================
View        Contents
==========  ================================================================
GDS         merged layout, with the SRAMs as the kit's outlines
LEF         abstract with the box as its size, the L as an ``OVERLAP``
            polygon, pins at their placed edges and layers, and
            obstructions over the L only
Liberty     timing models at SS, TT and FF for the func and shift modes,
            with the port budgets' clocks and each clock pin's insertion
Netlist     final Verilog netlist with the chains stitched
SPEF        parasitics of the final layout
SDC         constraints of the func and shift modes, as the chip reads them
==========  ================================================================

The views are built at the layout's grade, 1.3 GHz. The Liberty models do not
depend on the period. A chip at 1.2 GHz reads the block's functional
constraints with ``MCLK_PERIOD_PS`` at 833.33, as the 1.2 GHz sign-off
configuration does, since the view SDC carries the 1.3 GHz period. Each
corner's Liberty is written in a session of its own, since with several
corners loaded the fast view takes the slow corner's clock to output.

The SRAM macros have typical views only, so every timing figure that rests on
them, the Liberty models included, is an estimate.

Derivative ``norwood_pme_m64``
==============================

The derivative ``norwood_pme_m64`` is the expander's large part, with 64
in-flight migrations in place of 16 (specification, Derivative with 64
in-flight migrations). Its hand-off views name the cell ``norwood_pme_m64`` in
the GDS, the LEF abstract, the Liberty models, the netlist, the SPEF and the
SDC, so one chip library can hold both parts. It has the base part's ports,
clocks, modes, port budgets and pin sides, and release 2.1's function and
register map. For integration it differs from the base part in the following
points:

* It is built and signed off for the 4800 grade only, with mclk at 1.2 GHz
  and cclk at 600 MHz, and its views are of that grade.
* Its outline is a larger L, derived by the base part's rule from release
  3.0's netlist and frozen with it, so it is not a drop-in replacement for
  the base part. Release 3.1 keeps release 3.0's abstract, pins included.
  The chip's floorplan reserves the derivative's box, and the notch, the pin
  positions and the M9 straps follow that box.
* ``CONFIG`` bits 7:0 read 64, and ``ACTIVE_SLOTS`` reads up to 64 (interface
  specification, Derivative ``norwood_pme_m64``). A driver sizes its slot
  accounting from ``CONFIG``.

The clock, reset and power notes of the base part apply unchanged. The chip
delivers each cclk rising edge within 15 ps of the matching mclk rising edge
at the block's pins (see mclk and cclk phase), keeps every clock running
while a reset is low, holds each reset low for at least 20 ns, and balances
each of its trees to the insertion that the derivative's own Liberty views
give at each clock pin. The power that the IR analysis assumes for the macros
rises from 27 mW to 29 mW with the two added descriptor macros.

The figures below come from the derivative's layout of run R44 (built at
commit 8507766) and from the hand-off views built from it (commit a4f4f3b).
The power table also gives R43's figures, and the derivation of the strap
pitches rests on R40's and R41's layouts.

Outline and pins
----------------

The derivative is an L, a box of 291.492 x 195.48 µm without its northeast
quarter. The notch (x >= 147.906 µm and y >= 99.9 µm from the block's origin)
is left for the link layer's retry buffer, with no cells, wires, pins, supply
straps or obstructions of the block, as for the base part. The LEF abstract
gives the box as its ``SIZE`` and the L as an ``OVERLAP`` polygon, with its
obstructions over the L only (see Outline and notch).

The pins are placed by interface as given in the following table, with
positions along each edge from the block's origin. Signals use M1 to M7, and
M8 and M9 carry only the supply grid. The host pins end 0.096 µm inside the
notch edges.

==========================  =====  ======  ===========================  ====================================
Edge                        Pins   Layers  Position (µm)                Contents
==========================  =====  ======  ===========================  ====================================
Notch, vertical edge        19     M4      y = 102.06 to 121.50,        ``host_req_ready``, ``host_req_tag``
                                           about 1.08 apart             0 to 15, ``host_req_valid``,
                                                                        ``host_req_write``, from the inner
                                                                        corner up
Notch, vertical edge        1      M4      y = 124.764                  ``hclk``
Notch, horizontal edge      46     M5      x = 150.06 to 198.684,       ``host_req_addr`` 0 to 45, from the
                                           about 1.08 apart             inner corner east
South, west half            1,163  M3, M5  x = 36.153 to 143.577        near tier
South, middle               1      M5      x = 145.74                   ``mclk``
South, east half            1,163  M3, M5  x = 147.948 to 279.948       far tier
West                        102    M4, M6  y = 76.816 to 101.776        AXI
West                        10     M4, M6  y = 192.300 to 193.260       ``axi_arprot``, ``axi_awprot``,
                                                                        and bits 1:0 of ``axi_araddr``
                                                                        and ``axi_awaddr``
West                        23     M4, M6  y = 2.192 to 192.272         scan, reset and clock pins, in the
                                                                        next table
North and east outer        0
Total                       2,528
==========================  =====  ======  ===========================  ====================================

Every signal pin is drawn at the position that ``flow/m64/pin_positions.txt``
gives it, taken from the abstract of R41 (release 3.0). Releases 3.0 and 3.1
therefore share one LEF abstract, with the same size, class, outline and
pins.

The west edge's scan, reset and clock pins lie at the positions given in the
following table.

=======================  =====  ===============================================
Pin                      Layer  Position on the west edge, y (µm)
=======================  =====  ===============================================
``scan_clk``             M4     4.332
``scan_in`` 7 to 2       M4,    2.192, 2.220, 2.316, 2.320, 2.412, 2.448
                         M6
``scan_in`` 1 and 0      M4,    192.204, 192.272
                         M6
``scan_mode``            M4     77.292
``mclk_rst_n``           M6     93.328
``cclk_rst_n``           M4     94.188
``hclk_rst_n``           M6     94.224
``scan_en``              M4     97.068
``cclk``                 M4     97.740
``scan_out`` 4, 1, 6, 0  M4,    144.784, 144.972, 145.168, 145.452
                         M6
``scan_out`` 2, 7, 3, 5  M4,    145.740, 145.836, 145.932, 145.936
                         M6
=======================  =====  ===============================================

Clocks and insertion delay
--------------------------

The clock pins keep the base part's edges and layers, at the positions given
in the following table.

============  =========  =====  =================================================
Clock         Frequency  Layer  Pin position
============  =========  =====  =================================================
``mclk``      1.2 GHz    M5     south edge at x = 145.74 µm, between the near
                                and far tier pins
``hclk``      1.0 GHz    M4     notch vertical edge at y = 124.764 µm, above the
                                host pins
``cclk``      600 MHz    M4     west edge at y = 97.74 µm, its middle
``scan_clk``  100 MHz    M4     west edge at y = 4.332 µm, its south end
============  =========  =====  =================================================

The derivative's Liberty views carry each clock pin's insertion at their
corner, as the delay from the pin to its earliest and to its latest sink.
The following table gives these delays for a rising edge with no transition
time at the pin, in picoseconds. They grow by about 2 ps for each 10 ps of
transition time at the pin. In shift mode every register is clocked from
``scan_clk``.

=====  ============  ===============  ===============  ===============
Mode   Clock pin     SS               TT               FF
=====  ============  ===============  ===============  ===============
func   ``mclk``      198.3 to 298.4   151.4 to 227.3   126.0 to 188.9
func   ``cclk``      219.9 to 242.3   169.3 to 186.6   141.6 to 156.1
func   ``hclk``      115.6 to 134.2   88.7 to 102.6    74.3 to 86.0
shift  ``scan_clk``  224.2 to 324.4   174.7 to 250.7   147.5 to 210.7
=====  ============  ===============  ===============  ===============

Against the views of R41 (release 3.0) at SS, the cclk tree is 5 to 6 ps
shorter, the earliest mclk sink 4.6 ps earlier and the latest 1.3 ps later,
the ``scan_clk`` sinks 2 to 8 ps earlier and the hclk tree 20 to 21 ps
later, so a chip that balanced its trees to release 3.0's views must
balance them again. The project's clock report, which times every sink on
the extracted wires, puts the latest ``scan_clk`` register at 327.6 ps at SS,
within the specification's 350 ps, and the mclk registers within 47.5 ps of
each other.

Supply straps and feed points
-----------------------------

The derivative's supply is fed at assumed bumps on its M9 straps, by the base
part's rule (see Feed points). The straps are 1.6 µm wide, and each net has
12 straps at a pitch of 23.92 µm, at x = 9.356 + 23.92 k µm for VDD and
x = 6.756 + 23.92 k µm for VSS (k = 0 to 11). Straps k = 0 to 5 run over the
upper arm from y = 2.151 to 193.329 µm, and straps k = 6 to 11 over the south
band from y = 2.151 to 98.9 µm. The grid centres one M9 pair on the column of
the in-flight macros. Along each strap the points split its length into
equal spans of at most 33.9 µm, centred, which gives the 54 points of each
net in the following table. R41 to R44 have the same straps and points.

=============================  =========  =======================================
Straps                         Per strap  Points along the strap (y, µm)
=============================  =========  =======================================
Upper arm, k = 0 to 5          6          18.082 to 177.398, 31.863 apart
South band, k = 6 to 11        3          18.276, 50.526, 82.775
=============================  =========  =======================================

The VDD and VSS points of one pair are 2.6 µm apart. The same list is given
to sign-off as the sources of VDD and VSS. The chip must land a bump, or a
via stack from its own grid, on each point, and the 3% IR-drop limit is
shared between the block and the chip's grid.

Power and IR drop
-----------------

Sign-off of R44 reads the power at TT on the activity of the workload
testbench run, and the static drop at TT (0.7 V) with ideal supplies on the
54 feed points of each net above. The figures are given in the following
table, beside those of R43 (commit db46044). The macros' power is their
Liberty power at the workload plus the locked table's 3 mW for each 256x64
or 64x256 macro and 1 mW for each other one, so every figure that includes
it is an estimate.

===========================  ============================================  ============================================
Figure                       R44                                           R43
===========================  ============================================  ============================================
Power at the workload, TT    96.02 mW                                      95.34 mW
Standard cells               37.53 mW                                      36.83 mW
Macros                       58.49 mW                                      58.52 mW
IR drop                      2.35% VDD, 2.47% VSS                          2.35% VDD, 2.58% VSS
Worst point, VDD             16.5 mV at the upper descriptor target        16.5 mV at the upper descriptor target
                             (93.328, 184.704)                             (93.328, 184.704)
Worst point, VSS             17.3 mV at a cell beside the bitmap           18.0 mV at an mclk leaf buffer
                             (108.324, 85.32)                              (108.054, 78.3)
Limit on each rail           3%, 21 mV                                     3%, 21 mV
===========================  ============================================  ============================================

The small macros' own M6 straps reach M9 only through an M7 pair under an M9
pair. The upper and lower descriptor targets and the bitmap lie under no M9
pair, so the grid gives each small macro that no such pair crosses an M7 pair
centred on it. These are the pairs at x = 93.328 µm, over the upper target,
and at x = 115.124 µm, over the bitmap, which also crosses the lower target.
The derivative's own M6 pairs over the bitmap stand at the core pitch of
9.088 µm, and those over the descriptor macros at a quarter of it, since the
bitmap's supply pins dropped under 5 mV with the denser straps while the
wires crossing it were routed around its ends (run records, R44).

By the base part's rule (see Power), the chip's grid may drop at most
4.5 mV on VDD and 3.7 mV on VSS up to the
derivative's feed points.

The strap pitches are derived from the densest load by the base part's rule
(specification, Power grid). The derivative adds the CAM region beside the
cache block, so its density was read from R40's power of each instance at TT
and set against the cache ways' as given in the following table. The region
counts every cell whose centre lies in its three boxes, 18,485 cells of
2,805.8 µm² in 5,001.1 µm², and a way counts its own box.

=================================  ==========  ==========  ===========
Load                               Power (mW)  Area (µm²)  W/mm²
=================================  ==========  ==========  ===========
Cache ways, 3 mW each (the rule)   12.00       2,809.0     4.27
Cache ways, Liberty at TT          10.07       2,809.0     3.59
Cache ways, Liberty and table      22.07       2,809.0     7.86
CAM region                         8.05        5,001.1     1.61
CAM region, densest 24 µm square   1.33        576         2.31
CAM region, densest 10 µm square   0.36        100         3.56
CAM region in R41, one box         8.14        5,156.7     1.58
R41, densest 24 µm square                      576         2.18
R41, densest 10 µm square                      100         2.93
=================================  ==========  ==========  ===========

The R41 rows count 19,647 cells in the region's one box on the layout of
commit b7d7645, the build before the grid's M7 pairs, whose sign-off run was
stopped after its IR check. The signed-off layout was placed again after the
grid changed, so its figures differ slightly and were not read.

The region draws 2.30 µA/µm² against the cache ways' 6.1 µA/µm², and even
its densest square of one M9 pitch stays below the ways. By the rule the
region alone would set an M5 pitch of 17.376 µm, an M6 pitch of 11.648 µm, an
M9 pitch of 34.40 µm and a feed pitch of 46.1 µm. The cache ways therefore
remain the load that sets the grid, and the derivative keeps the pitches of
the base part (M5 10.656 µm, M6 and M8 9.088 µm, M9 23.92 µm, feed points at
most 33.9 µm apart).

Scan
----

The derivative has 8 scan chains, chain k running from ``scan_in[k]`` to
``scan_out[k]``, all on the west edge. The chains of the final stitch of
R44 are given in the following table. As in the base part, a lockup latch
stands at every change of clock domain, and the 27 registers of the reset
synchronizers and the synchronizers' first stages stay out of the chains.

=======  ======  =======
Chain    Flops   Lockups
=======  ======  =======
0 to 5   2,174   2 each
6        2,173   2
7        2,173   3
Total    17,390  17
=======  ======  =======

Spare cells
-----------

The derivative's layout holds 122 groups of spare cells, each of the base
part's 18 cells (see Spare cells), so the kinds, names, tie nets and the steps
of a metal-only change are as for the base part, with ``NNN`` from 000 to
121. The groups follow the base part's placement rule. The nodes of a 15 µm
grid over the core, with alternate rows of nodes shifted by half a pitch,
each take one group, which may move by up to a third of the pitch in rows
and, apart, in sites to a free span. No group lies within 4.32 µm of a macro,
in a channel between macros or within 8 µm of a signal pin. The spare cells
of R44 are given in the following table.

=================  ========================  =====  ==========
Kind (name part)   Cell                      Count  Area (µm²)
=================  ========================  =====  ==========
``inv``            ``INVx1_ASAP7_75t_R``     488    21.35
``buf``            ``BUFx2_ASAP7_75t_R``     122    8.89
``nand``           ``NAND2x1_ASAP7_75t_R``   122    10.67
``nor``            ``NOR2x1_ASAP7_75t_R``    122    10.67
``aoi21``          ``AOI21x1_ASAP7_75t_R``   244    28.46
``oai21``          ``OAI21x1_ASAP7_75t_R``   244    28.46
``aoi22``          ``AOI22x1_ASAP7_75t_R``   244    35.58
``oai22``          ``OAI22x1_ASAP7_75t_R``   244    35.58
``mux``            ``AO22x1_ASAP7_75t_R``    122    16.01
``flop``           ``DFFHQNx1_ASAP7_75t_R``  122    35.58
``tie``            ``TIELOx1_ASAP7_75t_R``   122    5.34
Total                                        2,196  236.58
=================  ========================  =====  ==========

Every cell is fixed, and every spare flop has its ``CLK`` on its group's tie
net, since no change of the derivative uses a spare.
