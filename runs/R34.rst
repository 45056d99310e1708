=====================================================
R34 Clean-checkout make signoff of release 2.0
=====================================================

R34 is ``make signoff SIGNOFF_ARGS=--record`` as one command, from a fresh
clone of commit 694c4dd with an empty build folder and the lock beside the
clone. It rebuilt synthesis, the layout, the views and every project check,
then ran the whole sign-off of both configurations with ``--record``, one
after the other: ``signoff/norwood_pme_5200.toml`` (1.3 GHz), then
``signoff/norwood_pme.toml`` (1.2 GHz). It began at 06:52 and ended at
09:35, 162 minutes in all; the layout reached its GDS in 9 minutes 20 seconds.

Layout
======

The rebuilt layout equals R32's byte for byte::

   final.def  0494912cc4ed9033591c9fe6dd7a4c527bf7d9b930b727b5587f8573fcd92509
   final.gds  0edd93104f589715d70cd991f85ce24b8db6774dbd423919135c80483b9370e0

and the rebuilt LEF abstract and six timing views equal the committed copies
in ``views/`` (commit d533ae9) byte for byte.

Project checks
==============

Every step before the sign-off passed. The lines below are from the run's
log; the hold cell and clock report checks are the ones before R33's fix.

::

   lef_compare: PASS: size, class, outline and every pin equal
   hold_cells: PASS hold cells are 1.55% of standard-cell area (limit under 10%)
   vt_share: PASS SLVT is 8.73% of 71353 standard cells (limit at most 32%)
   clock_report: PASS func SS ... shift FF (6 of 6)
   scan_chains: PASS 8 chains hold all 14579 scan flops
   scan_flush: PASS 8 chains shifted 3678 cycles without a wrong bit
   RESET-X PASS: control outputs known for 600 mclk cycles after reset
   clock-gates: PASS (11 runs, 10 clock pins each)
   bench-probes: 12 of 12 PASS at 833.33 ps and 12 of 12 at 769.23 ps
   bench-4state: 12 of 12 PASS at 833.33 ps and 12 of 12 at 769.23 ps
   host_count: PASS 12 runs (each period)
   hold_cells (1.2 GHz): PASS 1.55%
   clock_report (1.2 GHz): PASS 6 of 6

Sign-off at 1.3 GHz
===================

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 598 s
   PASS  bench        17 of 17 items passed, 629 s
   PASS  mutants      2 of 2 items passed, 1039 s
   PASS  power        5 of 5 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 472 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=84.806 period_ns=0.76923 setup_slack_ns=0.024387
     hold_slack_ns=0.000519 ... lookup_gbps_at_grade=83.2
   SIGNOFF PASS norwood_pme_5200: 30 passed; not applicable: frozen, antenna, levels, record

Every figure equals R32's: setup +24.4 ps, hold +0.5 ps at worst, 84.8 mW on
the workload. The faults check, which failed in R32 on its configuration,
passed 12 of 12 (fixed in commit 33ac19c). The mutation check kept survivors
11, 19, 25, 28 and 103, each listed with its reason in the review.

Sign-off at 1.2 GHz
===================

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 318 s
   PASS  bench        17 of 17 items passed, 692 s
   PASS  equiv        6 of 6 items passed, 816 s
   PASS  power        5 of 5 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1134 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 459 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=81.27 period_ns=0.83333 setup_slack_ns=0.088487
     hold_slack_ns=0.000519 ...
   SIGNOFF PASS norwood_pme: 30 passed; not applicable: frozen, antenna, levels, record

Every figure equals R32's 1.2 GHz run: setup +88.5 ps, hold +0.5 ps at
worst, 81.3 mW on the workload.

Verdict
=======

The command ended with ``make signoff: PASS``. Both runs rewrote
``runs/signoff.csv`` with the figures that R32 had recorded, to the last
digit, so the file is unchanged and the record of R32's commits stands for
R34. The lock check passed in both runs (3 of 3 items), since the clone had
the lock beside it.

The clone was then brought to commit 1609a37, which changes the hold cell
and clock report checks (R33) and leaves every layout stage's inputs
unchanged: ``make views`` there ran no stage. The release runs (R35) and the
fixed checks ran on this same build.
