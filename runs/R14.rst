=====================================
R14 Final layout of the closure work
=====================================

R14 is R13 with scan_mode buffered at each clock mux (commit 9f7a540), rebuilt
from placement. Its figures before the whole sign-off (R15) are given in the
following table, against R8.

=========================================  =====================  =====================
Figure                                     R8                     R14
=========================================  =====================  =====================
Setup at SS (sign-off slack)               +3.4 ps                +17.2 ps
Hold, func, worst corner (sign-off slack)  +20.4 ps               +13.3 ps
Hold, shift (sign-off slack)               -88.8 ps               met
Slew (sign-off electrical)                 pass                   pass
IR drop VDD / VSS (sign-off ir)            3.77% / 3.71%          2.00% / 2.35%
Power at the workload (sign-off power)     100.3 mW               100.4 mW
mclk insertion at SS, func / shift         357.0 / 380.8 ps       269.2 / 308.3 ps
Worst skew in a domain                     34 ps                  38 ps
Hold cells, share of cell area             10,622, 6.17%          7,761, 4.54%
SLVT share                                 5.13%                  3.59%
=========================================  =====================  =====================

The project's checks all passed on the layout: the clock report at SS, TT and
FF in both modes, the hold-cell report (10 min), the Vt share, the scan flush
(8 chains of 1,806 flops, 3,644 shift cycles without a wrong bit) and the
four-state reset check. The flow's own reports:

::

   setup SS mclk     worst      17.5 ps  tns         0.0 ps  failing      0
   hold  FF mclk     worst      13.4 ps  tns         0.0 ps  failing      0
   hold  SS shift    worst      18.3 ps        (tree stage)
   hold  FF shift    worst       6.2 ps        (tree stage)
   droute: antenna violations 0, router violations 0 after fill

The hold-cell report gives the cells by cause at SS in the following table.
The counts are equal at every corner and in both modes; what differs is the
number that a corner needs.

============  =====  ========  =====  ===========
Cause         Cells  Area µm²  Share  Needed (SS)
============  =====  ========  =====  ===========
Crossing      1,181  70.3      0.68%  0
Macro pins    273    15.9      0.15%  0
Scan          1,260  74.2      0.72%  2
Register      644    40.5      0.39%  0
Port          4,397  267.3     2.59%  45
Untimed       6      0.4       0.00%  n/a
Total         7,761  468.5     4.54%  47
============  =====  ========  =====  ===========

The whole report at SS, TT and FF in both modes follows, as the hold-cell
report printed it (``make -f tools/checks.mk hold-cells`` on R14). A cell is
counted as needed when the slack through it, less its own delay, is below
zero, so strings whose cells share the margin count as not needed cell by
cell.

::

   corner mode   cause         cells  area_um2 share_pct  timed  needed needed_um2
   SS     func   crossing       1181    70.327     0.681   1181       0      0.000
   SS     func   macro_pins      273    15.916     0.154    273       0      0.000
   SS     func   scan           1260    74.173     0.718   1224       2      0.117
   SS     func   register        644    40.480     0.392    644       0      0.000
   SS     func   port           4397   267.266     2.589   4397      45      2.740
   SS     func   untimed           6     0.350     0.003      0       0      0.000
   SS     func   total          7761   468.512     4.538   7719      47      2.857
   SS     shift  crossing       1181    70.327     0.681   1181       0      0.000
   SS     shift  macro_pins      273    15.916     0.154    159       0      0.000
   SS     shift  scan           1260    74.173     0.718    286       2      0.117
   SS     shift  register        644    40.480     0.392    535       0      0.000
   SS     shift  port           4397   267.266     2.589    189       0      0.000
   SS     shift  untimed           6     0.350     0.003      0       0      0.000
   SS     shift  total          7761   468.512     4.538   2350       2      0.117
   TT     func   crossing       1181    70.327     0.681   1181       0      0.000
   TT     func   macro_pins      273    15.916     0.154    273       0      0.000
   TT     func   scan           1260    74.173     0.718   1224       2      0.117
   TT     func   register        644    40.480     0.392    644       0      0.000
   TT     func   port           4397   267.266     2.589   4397      37      2.216
   TT     func   untimed           6     0.350     0.003      0       0      0.000
   TT     func   total          7761   468.512     4.538   7719      39      2.332
   TT     shift  crossing       1181    70.327     0.681   1181       0      0.000
   TT     shift  macro_pins      273    15.916     0.154    159       0      0.000
   TT     shift  scan           1260    74.173     0.718    286       2      0.117
   TT     shift  register        644    40.480     0.392    535       0      0.000
   TT     shift  port           4397   267.266     2.589    189       0      0.000
   TT     shift  untimed           6     0.350     0.003      0       0      0.000
   TT     shift  total          7761   468.512     4.538   2350       2      0.117
   FF     func   crossing       1181    70.327     0.681   1181       0      0.000
   FF     func   macro_pins      273    15.916     0.154    273       1      0.058
   FF     func   scan           1260    74.173     0.718   1224       8      0.539
   FF     func   register        644    40.480     0.392    644       0      0.000
   FF     func   port           4397   267.266     2.589   4397      76      5.789
   FF     func   untimed           6     0.350     0.003      0       0      0.000
   FF     func   total          7761   468.512     4.538   7719      85      6.386
   FF     shift  crossing       1181    70.327     0.681   1181       0      0.000
   FF     shift  macro_pins      273    15.916     0.154    159       1      0.058
   FF     shift  scan           1260    74.173     0.718    286       4      0.262
   FF     shift  register        644    40.480     0.392    535      11      0.963
   FF     shift  port           4397   267.266     2.589    189       0      0.000
   FF     shift  untimed           6     0.350     0.003      0       0      0.000
   FF     shift  total          7761   468.512     4.538   2350      16      1.283

The ECO added 671 cells, against 3,384 in R8. The tree stage added 4,892, most
of them on the tier response inputs, which are held against a minimum input
delay of zero. By the report's estimate 5,845 of the 7,761 cells could be
removed together with every sink keeping zero slack or more at every corner
and mode. Why the tree stage repairs these port paths so far beyond what the
final layout needs was not found; the flow's timer applies clock
reconvergence pessimism removal as sign-off does, so that is not the cause.
No cell was removed.
