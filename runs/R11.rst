=============================
R11 Hold-cell report by cause
=============================

The hold-cell report did not finish on R8 because it ran one path search for
every hold cell, corner and mode. The report now traces each string of hold
cells once through the netlist to its driver and its sinks, gives each string
a cause, and reads the slack at the sinks in one timer session for each corner
and mode. The six sessions run two at a time on two threads each. Given
sign-off's extraction of each corner, the report also gives the difference in
hold slack at the sinks between the flow's extraction and sign-off's.

On R8's layout the report finished in 10 min 47 s::

   hold_cells: PASS hold cells are 6.17% of standard-cell area (limit under 10%)

The following table compares the R8 reading before and after the new scripts.

===================  ==================================  ============================
Item                 Before                              After
===================  ==================================  ============================
sessions finished    3 of 6 (shift), stopped after 1 h   6 of 6 in 10 min 47 s
hold cells           10,622, 648.2 um2                   10,622, 648.20 um2
share                6.17%, not judged                   6.17%, pass
split by cause       not known                           by corner and mode
===================  ==================================  ============================

The cells by cause are the same at SS, TT and FF. Of the 10,506.60 um2 of
standard cells they hold the following.

==========  ======  ==========  =========
Cause       Cells   Area (um2)  Share (%)
==========  ======  ==========  =========
crossing    1,325   80.56       0.77
macro_pins  452     26.35       0.25
scan        3,660   214.96      2.05
register    409     24.84       0.24
port        4,772   301.26      2.87
untimed     4       0.23        0.00
total       10,622  648.20      6.17
==========  ======  ==========  =========

Few of them are needed. At FF the functional mode needs 4 scan and 354 port
cells, and the shift mode 10 scan, 1 register and 2 port cells. SS needs 32
cells and TT 102 in the functional mode. R3's 3,412 "other" cells fall into
the new causes. The crossings are almost all cclk to mclk (1,311 cells), and
the port cells are mostly on near_rsp_data and far_rsp_data (3,792 cells),
which are held against a minimum input delay of 0. Four strings are reached by
no hold check. By the delay estimate 8,253 cells (496 um2) could be removed
together.

Of the 10,622 cells, 8,137 were inserted by hold repair and 2,485 were other
buffers resized to delay cells. The clock tree stage put in 4,931, the global
routes 2,307 and the ECO 3,384, of which 2,780 lie on scan paths. Of the ECO's
cells 897 came from its 10 ps pass and 2,477 from the 20 ps shift pass, which
was added after R3. The shift pass ran in a mode that had no scenes of its
own, so it repaired the functional mode a second time.

The margins were then measured on the paths that needed hold cells. The table
gives the hold slack at the needed sinks with the flow's extraction less that
with sign-off's, in picoseconds. A positive difference is optimism of the
flow's wires, which a margin must cover.

======  =====  ======  ======  =====  =====
Corner  Mode   Min     Median  p95    Max
======  =====  ======  ======  =====  =====
FF      func   -5.4    1.4     4.1    7.3
FF      shift  -8.3    -1.9    3.8    5.8
TT      func   -5.7    1.8     4.7    9.8
TT      shift  -8.6    -1.5    4.3    5.1
SS      func   -6.5    3.1     6.7    14.5
SS      shift  -8.0    0.6     5.7    6.4
======  =====  ======  ======  =====  =====

The hold slack at SS is 25 ps or more, so the FF figures set the margins. No
figure supports the 20 ps of the shift pass (5.8 ps at most at FF), and the
ECO's 10 ps stands close to the functional 7.3 ps. The 5 ps margins of the
clock tree and global route stages work on estimated wires, so this comparison
cannot judge them. The margins were set from these figures in a2ea7ce, and the
shift mode now gets scenes of its own before its constraints are read.

==================  ======  ======
Hold margin (ps)    R8      Now
==================  ======  ======
clock tree          5       0
global route        5       0
ECO, functional     10      8
ECO, shift          20      6
==================  ======  ======

The new margins have not yet been built into a layout, so their effect on the
count is not known. The 8,253 removable cells rest on the delay estimate and
were not confirmed by timing.
