==============================================================
R40 Derivative second full pass with the CAM region: sign-off
==============================================================

R40 took R38's P9 placement of the derivative ``norwood_pme_m64`` (frozen
netlist, CAM region at the inner corner) to GDS with its hand-off views, and
ran a whole ``signoff run signoff/norwood_pme_m64.toml --record`` at commit
2fafccd, after the bench had been scaled to 64 slots and the two deliberate
faults of review row DV-2 had joined the configuration.

Layout
======

``make m64`` built the layout from the placed database to GDS, the views and
the picture in 6 minutes 21 seconds on 8 threads. The same commit built in a
second checkout, and a clean clone's ``make`` at commit 474025e, gave the same
final DEF and GDS byte for byte. The flow's own timer gave, mclk at SS:

==============  ========  =========  ==================
Stage           Setup     TNS        Hold (SS / FF)
==============  ========  =========  ==================
Placement       -11.6     -34.0      +20.9 / +5.3
Global route    -88.2     -189.7     -52.2 / -43.9
Final (ECO)     +35.4     0          +10.1 / +8.2
==============  ========  =========  ==================

Detailed routing ended with no router or antenna violation. The ECO stage's
functional pass changed 2 nets, routed and extracted before the shift pass,
which changed none.

Sign-off
========

The run ended ``SIGNOFF PASS norwood_pme_m64: 30 passed; not applicable:
frozen, antenna, levels, record`` in about 100 minutes on 8 jobs, and wrote
its 16 figures to ``runs/signoff.csv``. The following table gives its
figures beside R39's, the first pass without the CAM region.

===============================  =======================  =============================
Figure                           R39                      R40
===============================  =======================  =============================
Placed cells (fill and taps in)  86,898                   87,974
Standard-cell area               13,282.9 um2             13,307.0 um2
Setup, func, SS / TT / FF        +35.4 / +139.1 / +188.4  +43.0 / +156.2 / +183.7
Hold, func, SS / TT / FF         +10.0 / +13.4 / +3.1     +25.9 / +18.0 / +5.1
Hold, shift, SS / TT / FF        +3.1 / +6.7 / +2.6       +15.2 / +16.2 / +2.7
Clock skew, latency              44.7 ps, 313.0 ps        65.7 ps, 316.5 ps
Wire length, vias                1,133,416 um, 1,108,162  1,106,463 um, 1,087,220
Power at the workload, TT        not measured             96.50 mW (58.41 in macros)
Static IR drop, VDD / VSS        not measured             2.27% / 2.49% (at most 3%)
Lookup capacity                  not measured             76.8 GB/s (at least 76.8)
Die area                         56,980.9 um2             56,980.9 um2 (at most 56,981)
Coverage, lines / branches       not run                  98.55% / 98.23%
Mutants, all / control           not run                  26 of 30 / 19 of 20
Deliberate faults                none listed              2 of 2 caught
===============================  =======================  =============================

The worst drop on each rail lies in the southeast corner, near the far tier
port: 15.9 mV on VDD at ``u_arbiter.u_far.lane_select[2][7]`` (265.464,
19.71) and 17.4 mV on VSS at a leaf clock buffer (266.058, 19.98). The five
surviving mutants are the base part's (11, 19, 25, 28 and control 103).

Power density of the CAM region
===============================

For review row DV-11 the run's power of each instance at TT was read
afterwards against the final DEF. Every cell whose centre lies in the CAM
region's three boxes was counted, and each macro over its own box. The
following table gives the densities that result.

================================  ==========  ==========  ======
Load                              Power (mW)  Area (um2)  W/mm2
================================  ==========  ==========  ======
Cache ways at 3 mW each           12.00       2,809.0     4.27
Cache ways, Liberty and table     22.07       2,809.0     7.86
CAM region, 18,485 cells          8.05        5,001.1     1.61
CAM region, densest 24 um square  1.33        576         2.31
================================  ==========  ==========  ======

The grid rule of the power grid script, worked at 1.61 W/mm2, gives an M5
pitch of 17.376 um, an M9 pitch of 34.40 um and a feed pitch of 46.1 um, all
wider than the cache ways' 10.656, 23.92 and 33.9 um, so the grid was kept.
The same arithmetic at 4.27 W/mm2 gives the grid's own pitches.

The next-worst points after the southeast corner lie at the upper arm's east
edge inside the region's east box: 14.8 mV on VDD at the hclk root buffer
(145.044, 123.93) and 16.6 mV on VSS at the hclk mux. This group and the
southeast one lie at an arm's east end, 14.2 um east of the arm's last VDD
strap on M9 and 16.8 um east of its last VSS strap, and the cells around
them draw 0.7 to 1.4 W/mm2.

Not judged
==========

- The project's own checks on the derivative's layout (hold cells by cause,
  SLVT share, clock report, scan flush, four-state reset and clock gate
  checks) were not run. The probe bench in both simulators passed at 64
  slots with equal host request counts before the run (``make m64-benches``).
- Sign-off's power and IR drop take the macros' power from the locked
  table, so both are estimates, as for the base part.
- The review of the floorplan (``doc/design_review.rst``, DV-7 to DV-12) came
  after this layout: its rows stay open, among them DV-7, the request FIFO
  spread away from the inner corner by the CAM region's east box.
