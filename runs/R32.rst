===========================================
R32 Layout and sign-off of release 2.0
===========================================

R32 is the layout kept for release 2.0, built from commit 9963d31 with
``make pnr-gds`` at 1.3 GHz (4 threads), and its sign-off at both grades in
the working build. Its views were committed in d533ae9 and its picture in
f7bb619.

Layout
======

The flow's own timer read the stages as follows (SS mclk setup, worst hold
of mclk at SS and FF, ps).

==========  ==========  ============  ========  ========
Stage       Setup       Ends failing  Hold SS   Hold FF
==========  ==========  ============  ========  ========
final       +15.4       0             +25.1     +8.1
==========  ==========  ============  ========  ========

Global route left no gcell edge short of free tracks. The abstract equals
release 1.2's (``make lef-compare``: size, class, outline and all 2,530
pins), and the floorplan and scan check passes with 8 chains of 1,822 or
1,823 flops and 100 spare groups (1,800 cells, 193.9 um2, 100 flops, all
fixed and off the chains).

Sign-off at 1.3 GHz
===================

``signoff run signoff/norwood_pme_5200.toml --record`` took 50 minutes
beside the project's checks::

   FAIL  faults       2 of 12 items passed, 526 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL norwood_pme_5200 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every check of the design passed. The faults check failed on the
configuration: ten planted faults made their run fail, but that run's name
carries the 5200 grade's hclk phase (``test=queues,hclk_phase_ps=27``), and
the shared fault entries named the 4800 grade's runs; RC-1's patch no longer
applied to the retimed copier. Commit 33ac19c gives each configuration its
own fault entries and renews RC-1's patch. With it, ``signoff run signoff/norwood_pme_5200.toml --only faults`` on the
same build gave ``PASS  faults       12 of 12 items passed, 974 s``. No whole
1.3 GHz run has been made since, so the grade is not yet signed off.

The figures of the run are given in the following table (ps unless given).

==================================  ===================================
Figure                              1.3 GHz
==================================  ===================================
Setup, func, SS / TT / FF           +24.4 / +111.7 / +155.4
Hold, func, SS / TT / FF            +13.6 / +9.3 / +5.9
Hold, shift, SS / TT / FF           +4.4 / +2.6 / +0.5
Power on the workload, TT           84.8 mW (goal at most 91.5 mW)
Static IR drop, VDD / VSS           2.16% / 2.53%
Standard-cell area, spares in       11,088.7 um2
Lookup capacity                     76.8 at the bench's scale, 83.2 GB/s at 1.3 GHz
Coverage, lines / branches          98.5% / 98.2%
Mutants                             26 of 30 (3 proved equal), 19 of 20
DRC, LVS                            no violation, every net traced
==================================  ===================================

The worst setup path at SS is the far tier's ready input, with its 375 ps
budget, into the enable of the tier port's output clock gate.

Sign-off at 1.2 GHz
===================

``signoff run signoff/norwood_pme.toml --record`` ran on the same build at
commit 33ac19c, after the fault fix, in 44 minutes beside the project's
checks::

   PASS  faults       12 of 12 items passed, 457 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS norwood_pme: 30 passed; not applicable: frozen, antenna, levels, record

Setup was +88.5 / +175.8 / +219.5 ps at SS / TT / FF, hold as at 1.3 GHz,
81.3 mW on the workload and IR drop 2.00% / 2.34%.

Project checks
==============

The project's checks on this layout (``make signoff``'s steps, run one by
one) gave the following results.

==================================  ==============================================
Check                               Result
==================================  ==============================================
hold cells (1.3 GHz)                PASS, 2,423 cells, 168.8 um2, 1.55%; 0 at
                                    macro pins; 1,467 needed at no corner or mode
                                    (a check that timed no gated register in
                                    shift mode; 470 with R33's fix)
hold cells (1.2 GHz)                PASS, 1.55%, as at 1.3 GHz
Vt share                            PASS, SLVT 8.73% of 71,353 cells, spares apart
clock report (1.3 GHz)              PASS, 6 of 6 sessions
clock report (1.2 GHz)              PASS, 6 of 6 sessions
macro clock pins, FF                28.1 to 36.7 ps ahead (at least 27)
macro clock pins, SS                22.5 to 39.4 ps; cache ways 53.2 to 54.4 ps,
                                    over 50 (listed in signoff/pending)
mclk insertion, SS, func / shift    288.4 / 327.3 ps latest; skew 50.8 ps
scan flush, reset check             PASS, 8 chains shifted 3678 cycles without a
                                    wrong bit; no control output unknown 600 mclk
                                    cycles after reset
boundary (``make lef-compare``)     PASS, size, outline and 2,530 pins equal
clock gate check                    PASS, 11 of 11 runs (10 clock pins each)
probe bench, four-state, count      PASS at 1.2 GHz and at 1.3 GHz (12 of 12
                                    runs in each simulator, equal counts)
==================================  ==============================================
