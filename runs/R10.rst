==================================
R10 Grid trial for static IR drop
==================================

R8's ir check read 3.77% on VDD at cache way 1 and 3.71% on VSS at way 3,
against 3%. The M7 straps that cleared the deck's V6 and M7 rules sit under
the M9 straps, so M6 reached M9 only where an M8 strap crossed them. With M8 at
two M6 pitches, each M6 strap's current ran 4.5 um along 0.544 um wide M7.
Solving R8's grid again with sign-off's resistances gave exactly 3.77% and
3.71%, and setting one layer at a time to near zero resistance showed where
the drop lies.

The following table gives the drop of the re-solved R8 grid with one layer made
ideal. No other layer moved it by more than 0.5 point.

==============  =======  =======
Ideal layer     VDD (%)  VSS (%)
==============  =======  =======
none            3.77     3.71
M7              2.00     1.92
M9              2.31     2.54
M6              3.07     2.56
==============  =======  =======

A second cause lay beside the in-flight column. The core M6 straps stop at the
column's macro grids, so way 3 was fed on VSS from the west only and dropped
18.0 mV.

M8 now runs at the M6 pitch of 9.088 um, centred on the M6 pairs, which
shortens the M7 run to 1.1 um. One more M7 pair in the 4.3 um channel between
the cache block and the in-flight column feeds way 3 from both sides, and the
M7 straps are centred under M9, from which they had been 0.528 um off.

The trial built R8's netlist from R8's pin placement to GDS with the flow of
4e13f6c and the new grid script. Sign-off's grid, power, ir and drc checks ran
on it alone. At the workload's 100.2 mW both rails are within 3%.

======  ===========================  ===========================
Rail    R8                           R10
======  ===========================  ===========================
VDD     3.77 %, 26.4 mV at way 1     1.99 %, 13.9 mV at way 1
VSS     3.71 %, 25.9 mV at way 3     2.35 %, 16.4 mV at way 1
======  ===========================  ===========================

The worst drop of each region now lies between 9.8 and 16.4 mV, against 13.4
to 26.4 mV on R8. Sign-off reported::

   PASS  power        5 of 5 items passed, 526 s
   PASS  ir           2 of 2 items passed, 728 s
   figures: power_mw=100.16

The drc check passed its three items on 107 of the die's 532 windows. The
V7.M8.AUX.2 markers, which sign-off does not judge, rose from 6,730 to 15,777
with the denser M8. A check of the windows over the new channel pair, the
in-flight column and the south band found only auxiliary categories, with no
M7.W.2 or V6.S.1-2-3 marker.

The grid now takes 24 M7 straps, 6.2% of the M7 track over the L, against 22
straps and 5.5% on R8. M7 signal wire fell from 80,362 to 75,829 um, and the
global routes showed 117 vertical congestion edges, against 511 on R8, and no
real overflow. The router found no violation and no antenna violation after
fill, and the flow's final report read +2.5 ps setup on mclk at SS and
+21.2 ps hold at FF.

The first run of the four checks passed grid and drc but could not run power
and ir, because the bench's workload, as it then stood, failed on R8's
netlist::

   error run: the workload test=workload fails on the final netlist: BENCH FAIL: 1 errors in workload, after: ERROR [mclk 4173] read of offset 048 answered 3

Offset 0x048 is ``ERR_STATUS``, which came with the parity change after R8's
netlist was built. Power and ir were run again with the bench and RTL of
78f9300, which match that netlist. The grid has not yet been built with the
final netlist or with the clock structure of R9.
