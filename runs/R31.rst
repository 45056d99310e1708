================================================
R31 Release 2.0 layout: tree, slew and boundary
================================================

R31 covers the layouts built between the placement attempt (R30) and the
layout kept for release 2.0 (R32). Each was judged by sign-off groups run
with ``--only``, the project's checks and the boundary comparison, and each
failure led to the next commit.

Slew of the scan_mode tree
==========================

The partial sign-off of the layout of commit b0aef5c (``--only size,
structure,equiv,rtl,crossings,placement,macros,grid,routing,antenna,power,
ir,drc,lvs,corners,parasitics,slack,electrical,goals``) passed every group
but two. Goals needs the bench, which the run left out. Electrical failed::

   fail slew/func/SS: 2 pins over; worst scan_mode_hclk_buffer10649/A 0.3551 ns (at most 0.32)

The scan_mode port buffer, inserted as ``BUFx12`` at placement, had been
sized down to ``BUFx2`` at global route, because repair sees no slew on a net
under case analysis, and its 135 um wire to the notch gave 355 ps. With the
scan_mode buffers marked do-not-touch (commit c1e86b0), electrical passed
13 of 13. The same run measured setup +17.3 ps and hold +2.7 ps, 84.8 mW on
the workload, and passed DRC, LVS, IR drop, equivalence and structure with
the spare cells in the netlist.

Macro clock groups
==================

The tree stage hung every macro group on the nearest tap within 100 um. On
the 1.3 GHz RTL none of the six groups landed in the window (at least 27 ps
ahead of the mean flop at FF, at most 50 ps at SS): five were 3 to 15 ps
short at FF and one 15 ps over at SS. The tap search now walks the mclk tree
from its mux, takes every level within 300 um, ranks taps by the predicted
arrival, and tries every drive and threshold flavour of the group buffer
(commit da495fd). With a 5 ps guard at FF, 3 ps at SS and six taps a group
(commit 654665b), the tree stage put all six groups inside the guarded
window.

The clock report of that layout then failed the shift mode at SS::

   register  scan_clk   hclk        1005    349.42    358.77      9.35  FAIL

The stage had balanced the 248 um scan branch to the hclk mux to within
10 ps of mclk on its own estimate, and the extracted wires made its
registers 40 ps later, over the 350 ps insertion limit. The branch now aims
40 ps ahead of mclk at SS (commit 2769165); its
registers then reached 300.7 to 311.0 ps and the session passed.

Boundary
========

The comparison of the new LEF abstract with release 1.2's failed in 2,424
pins: the pin placer put the tier and west pins afresh for the new netlist,
and the west strip, sized from the netlist's cell area (9.40 um against
8.77 um), moved the cache block and the in-flight column 0.624 um east, and
with them the M9 supply straps and the supply pins. The macros now keep
release 1.2's places and the 2,459 tier and west pins its positions
(commit 9208447). The next comparison still failed in 1,412 pins, whose M6
shapes were 0.070 um long against 0.069 um, because ``place_pin`` centres a
pin and rounds an odd width; the pins are now drawn as the release's exact
rectangles (commit 9963d31), and the comparison passes::

   lef_compare: 2530 and 2530 pins, size 271.728 BY 182.52 and 271.728 BY 182.52, 1 and 1 outline shapes, 30 and 30 obstruction shapes (not compared)
   lef_compare: PASS: size, class, outline and every pin equal

The figures of each layout at the flow's final stage are given in the
following table (SS mclk setup and worst hold over SS and FF, flow's timer).

=========  ==================================  =========  ==========
Layout     Change                              Setup      Hold
=========  ==================================  =========  ==========
b0aef5c    placement attempt (R30)             +17.5      +8.1
c1e86b0    scan_mode buffers held              +15.9      +8.1
654665b    tap search, guards, six tries       +15.8      +7.6
2769165    scan branch 40 ps ahead             +10.2      +0.8
9208447    macros and pins kept                +18.6      +4.3
9963d31    pins as exact rectangles (R32)      +15.4      +8.1
=========  ==================================  =========  ==========
