=================================
R9 Clock-structure trial builds
=================================

R8's clock report read 357 ps of mclk insertion in the functional mode at SS,
and up to 381 ps in the shift mode, against 350 ps. Its deepest mclk path at SS
reached the latest register at 356.8 ps. The port buffer that the tree builder
inserted took 27.2 ps with its wire, and the RVT clock mux 32.8 ps. The root and
the next two levels, fed by 8.6 and 11.0 ps of trunk wire from the west edge,
took 104 ps, the leaf 34.8 ps and the tier-port clock gate 35.7 ps. Below the
gate a second full tree took 125 ps, its last stage a weak BUFx4 of 38.5 ps.

The shift mode added its own delay. scan_clk passed a port buffer that had been
resized to a delay cell (40.6 ps) and then the scan input of each mux, which
put 24 ps on every domain. The cclk root carried nine BUFx4 stages, about
190 ps, to match mclk, while the hclk tree stayed at 185 ps. The FIFO head
register, launched from hclk and captured on mclk, therefore lost hold by
88.8 ps in the shift mode.

Each clock pin now sits on the edge of its interface with its mux beside it.
mclk enters at the middle of the south edge, hclk on the notch's vertical edge
above the host pins, cclk at the middle of the west edge and scan_clk at the
south end of the west edge. The muxes are SLVT AO22x2 cells and the trees use
BUFx12 and BUFx16f only. The cclk delay stages sit ahead of its mux on the
functional input. scan_clk reaches each mux on a branch of its own on the wide
rule, and only the cclk and hclk scan branches carry delay, sized at SS and FF
together, so the shift insertions meet without lengthening the functional
trees. The macro clock buffers are chosen at FF and SS together, with their
drive trimmed.

The scan rules now find synchronizer first stages by their wrapper's register
names. The 57-bit FIFO head register, which is the capture side of a qualified
crossing and not a synchronizer, is stitched into the chains, and 23 first
stages stay out. The second build has 8 chains of 1,806 flops with 17
lockups, and the scan flush passed.

Two builds of the final RTL's netlist (53,949 cells) ran with R8's flow and the
new clock scripts, and both reached the final layout. The review of the clock
plan (findings CK-1 to CK-6 of the design review) is taken into the committed
structure. The second build adds its CK-1 rule, the 15 ps by which the chip may
offset cclk from mclk at the pins, to the uncertainty of mclk-cclk paths. The
first build ran without it.

The deepest mclk path at SS of the new structure is made up as follows.

================  ==========
Part              Delay (ps)
================  ==========
port buffer       24
mux               32
root              29
branch            26
clock gate        37
gate root         28
gate branch       43
leaf              53
latest register   271.4
================  ==========

The clock report gave the following insertion at the latest register, in
picoseconds, on R8 and on the second build.

======  ======  =========  =========  =========  ==========  ==========  ==========
Corner  Layout  mclk func  cclk func  hclk func  mclk shift  cclk shift  hclk shift
======  ======  =========  =========  =========  ==========  ==========  ==========
SS      R8      357.0      341.3      185.3      380.8       365.4       209.0
SS      R9      271.4      251.2      147.8      304.8       271.7       296.1
TT      R8      271.3      259.8      141.1      284.4       273.1       154.1
TT      R9      206.6      192.0      111.7      233.7       207.4       232.0
FF      R8      224.9      215.0      117.0      231.9       222.1       123.9
FF      R9      172.8      160.4      92.9       196.6       173.1       197.7
======  ======  =========  =========  =========  ==========  ==========  ==========

Register skew is at most 37 ps (34 ps on R8), and all six sessions passed::

   clock_report: PASS func SS: every domain within 80.0 ps of skew and 350.0 ps of insertion, no clock slew over its limit
   clock_report: PASS shift SS: every domain within 80.0 ps of skew and 350.0 ps of insertion, no clock slew over its limit
   clock_report: PASS shift FF: every domain within 80.0 ps of skew and 350.0 ps of insertion, no clock slew over its limit

The macro clock pins arrive 21 to 30 ps ahead of the register mean at FF (12 to
44 ps on R8) and 37 to 44 ps ahead at SS (22 to 68 ps on R8). The first build's
worst mclk shift insertion at SS was 305.9 ps.

Shift-mode hold was read in a timer session of its own on the final database
of the second build. R8's TT figures were not read.

===========================  ======  ======
Shift hold (ps)              R8      R9
===========================  ======  ======
worst, SS                    -88.8   +46.2
worst, TT                    n/a     +20.6
worst, FF                    -82.1   +2.6
FIFO head data inputs, SS    -88.8   +81.0
FIFO head data inputs, TT    n/a     +51.2
FIFO head data inputs, FF    -82.1   +33.3
===========================  ======  ======

The flow's own timer gave this mclk setup slack at SS, in picoseconds, stage by
stage.

==============  ======  ======
Stage           R8      R9
==============  ======  ======
clock tree      +1.5    +0.3
global route    -40.5   -60.8
detailed route  n/a     -9.2
ECO             -0.7    0.0
==============  ======  ======

The final report of the second build reads::

   setup SS mclk     worst       0.0 ps  tns         0.0 ps  failing      0
   hold  FF mclk     worst      21.2 ps  tns         0.0 ps  failing      0

Without the 15 ps offset the first build ended at +5.7 ps. The clock tree stage
read shift hold at +25.9 ps (SS) and +8.3 ps (FF). Hold repair inserted 7,106
cells, against 8,137 on R8. Global routing left every gcell edge over its
adjusted capacity with free tracks, and the router found no violation after
fill.

Several points stay open. The global routes read -60.8 ps at 6 endpoints, and
the second build closes mclk at SS with no slack to spare. The tree stage
places the macro clock pins to a window of at least 27 ps ahead of the
registers at FF and at most 50 ps at SS, and hold repair pads what remains.
At FF some pins arrive only 21 ps ahead, and the clock report does not judge
the window. The builds used R8's grid and R8's hold margins, so neither the
grid of R10 nor the margins of R11 were in them. They were judged by the flow's
timer, the clock report and the scan flush only, with no sign-off check and no
area reading.
