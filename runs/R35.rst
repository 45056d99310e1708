=====================================================
R35 Release runs of release 2.0
=====================================================

R35 is ``signoff run --release`` of both configurations, one after the
other, on the clean-checkout build of R34, in the same clone brought to
commit 1609a37. That commit holds R32's record in ``runs/signoff.csv``,
which R34 wrote again unchanged, and changes only the project's hold cell
and clock report checks against R34's commit, so no layout stage ran again
(``make views`` ran none). Each report names the layout's DEF and GDS by the
checksums of R32 and R34::

   build/pnr/final.def  0494912cc4ed9033591c9fe6dd7a4c527bf7d9b930b727b5587f8573fcd92509
   build/pnr/final.gds  0edd93104f589715d70cd991f85ce24b8db6774dbd423919135c80483b9370e0

1.3 GHz
=======

``signoff run signoff/norwood_pme_5200.toml --release``, 43 minutes; its
report gives ``release`` true and nothing unrun::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 48 s
   PASS  slack        42 of 42 items passed, 302 s
   PASS  bench        17 of 17 items passed, 645 s
   PASS  equiv        6 of 6 items passed, 948 s
   PASS  power        5 of 5 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 1171 s
   PASS  mutants      2 of 2 items passed, 1188 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 554 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS norwood_pme_5200: 31 passed; not applicable: frozen, antenna, levels

1.2 GHz
=======

``signoff run signoff/norwood_pme.toml --release``, 49 minutes; its report
gives ``release`` true and nothing unrun::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 52 s
   PASS  slack        42 of 42 items passed, 323 s
   PASS  bench        17 of 17 items passed, 671 s
   PASS  equiv        6 of 6 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  mutants      2 of 2 items passed, 1282 s
   PASS  power        5 of 5 items passed, 1393 s
   PASS  ir           2 of 2 items passed, 1528 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 571 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS norwood_pme: 31 passed; not applicable: frozen, antenna, levels

Both release runs compared their figures with the record and found them
equal; release 2.0 is signed off at both grades on the one layout.

Project checks on the same build
================================

Beside the release runs, the same build ran the hold cell and clock report
checks as fixed in R33 (``make hold-cells clock-report hold-cells-4800
clock-report-4800``)::

   1.3 GHz  hold_cells: PASS hold cells are 1.55% of standard-cell area (limit under 10%)
            470 cells needed at no corner or mode; 124 at the repair's margin of 8 ps
            clock_report: PASS, func and shift at SS, TT and FF (6 of 6)
   1.2 GHz  hold_cells: PASS hold cells are 1.55% of standard-cell area (limit under 10%)
            470 cells needed at no corner or mode; 124 at the repair's margin of 8 ps
            clock_report: PASS, func and shift at SS, TT and FF (6 of 6)

The hold cell reports at both grades equal those that R33 measured in the
working build, line for line.
