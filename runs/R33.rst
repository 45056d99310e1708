=====================================================
R33 Cause of the hold cells that no corner needs
=====================================================

R33 is an analysis of R32's layout (commit 9963d31), whose final DEF and GDS
the clean-checkout build of R34 rebuilt byte for byte. It builds no layout.
It asked why 1,467 of the 2,423 hold cells (60.5%) were needed at no corner
or mode, against 359 (16.7%) in release 1.2, and found the cause in the
project's hold cell check, not in the layout.

The check's shift mode clocked no gated register
================================================

The hold cell report of R32 timed only 493 of the 2,423 cells in shift mode,
and 30 of the 435 on scan paths. Sign-off's worst hold path in shift mode at
FF (R32, ``timing/shift/FF/hold.rpt``) is a tier input into a register
behind a clock gate, which the project's check left untimed::

   Startpoint: far_rsp_data[259] (input port clocked by scan_clk)
   Endpoint: u_arbiter.u_far.rsp_data[259]$_DFF_P_
     0.2023 ^ u_arbiter.u_far.rsp_data[259]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0005   slack (MET)

   project check, shift FF:  sink 1557  u_arbiter.u_far.rsp_data[259]$_DFF_P_/D  -  -  32.31  scan_clk

The kit's clock gate cells give their enabled CLK to GCLK arc the condition
``(ENA) + (!ENA * SE)``. The timer of the project's checks evaluates it under
case analysis and, with scan_en held at 1 in shift mode, passes no clock
edge through a gate, so every register behind a clock gate lost
its clock in shift mode. Sign-off reads run-time copies of the sequential
libraries with that condition taken off, and times those registers.

The fix (this commit's ``scripts/liberty_gates.py``): the check sessions read
run-time copies of the sequential libraries, written under the build folder,
in which each clock gate's CLK to GCLK arc that holds while the gate is
enabled has no condition. The nine copies (three corners, three threshold
flavours) equal sign-off's copies of R32 line for line, blank lines apart.
The script fails on a library with no clock gate cell and on one whose gate
arcs carry no such condition (both tried).

Hold cells with the fixed check
===============================

``make hold-cells`` at 1.3 GHz on the same layout, with the fix::

   SS     shift  total          2423   168.811     1.549   2423     870     65.657
   TT     shift  total          2423   168.811     1.549   2423    1158     87.280
   FF     shift  total          2423   168.811     1.549   2423    1953    139.790
   Cells that no corner or mode needs: 470 (29.02 um2) ...
   Of these, 423 cells (26.05 um2) can be removed together ...
   At the repair's margin of 8 ps: 124 cells (5.1%, 8.22 um2) are needed at no
   corner or mode to keep that slack, judged alone (crossing 62, scan 41,
   port 21); 80 of them (5.34 um2) can be removed together with every sink
   keeping 8 ps.

Every cell is now timed in shift mode, and shift mode at FF needs 1,953 of
them, 1,488 on paths from the tier inputs, which shift mode times against
scan_clk with a minimum delay of zero. The cells that no corner or mode needs
fall from 1,467 (60.5%) to 470 (19.4%). At the ECO stage's own repair margin
of 8 ps, which the report now also counts (``--margin``), 124 (5.1%) are
needed nowhere. So 346 of the 470 are the repair's margin, which covers the
difference between the router's extraction and sign-off's.

Release 1.2's 359 (16.7%, R23) and release 1.1's 347 (16.2%, R21) came from
the check before the fix, and were not measured again.

The ECO stage's repair
======================

``make hold-replay`` repeats the ECO stage's repair (``flow/hold_replay.tcl``,
the commands of ``flow/eco.tcl`` in their order) on the routed database, and
prints the hold slack at three tier response registers after each step. Two
replays gave equal figures, and the same counts as the ECO log: 1,220 cells in
the functional pass and 583 in the shift pass. At
``u_arbiter.u_near.rsp_data[419]$_DFF_P_/D`` (slack in ps)::

   replay routed       FF        -3.76
   replay func_hold    FF        26.21
   replay shift_before shift_FF  -1.4
   replay shift_hold   shift_FF  23.66
   replay shift_hold   FF        50.41

The shift pass reads the routed extraction again, which no longer matches
the nets that the functional pass changed: the replay's log warns that 1,132
loads of 1,114 nets are not joined to their drivers (the excerpt stands in
``tools/README.rst``, section Log excerpts). At this pin the functional pass's HB2 cell gave 46.9 ps at FF in the
functional scene and 32.5 ps in the shift scene, so the shift pass saw less
delay than the cells give. This is a weakness of the ECO stage, listed with
the row; its share of the 124 cells beyond the margin was not measured.

The two corners that the ECO session loads are not a cause. On all 1,062
tier input ports, it read hold at FF 1.52 to 1.53 ps worse than an FF-only
session, because the port budgets take a register nearest the mean of both
corners.

Clock report with the fixed libraries
=====================================

The clock report is the other project check that reads the libraries. With
the fix, ``make clock-report`` at 1.3 GHz passed 6 of 6, and its six reports
equal byte for byte those of the check before the fix on the same layout (the
clean-checkout build of R34), with the same 12,480 mclk registers in shift
mode. Why the clock report saw the gated registers before the fix while the
hold sessions did not was not traced.

Not done
========

No layout change was made, since release 2.0's layout is signed off as
built. The row ``hold_cells_not_needed`` in ``signoff/pending`` gives the
fixed check's figures and this cause.
