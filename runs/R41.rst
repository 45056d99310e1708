=====================================================================
R41 Derivative third full pass: floorplan at its cause, sign-off
=====================================================================

R41 rebuilt the derivative ``norwood_pme_m64`` from the frozen netlist with
the floorplan that review rows DV-7 and DV-8 ask for: the base part's
pipeline strip beside the notch's west edge kept free for the request FIFO,
a compact CAM region west of it from the notch line, the in-flight macros
beside the region and the cache pairs stacked west of it. Each placement was
judged before the layout went further, two reviews read the floorplan before
detailed routing (``doc/design_review.rst``, DV-13 to DV-23), and the layout
that passed the project's clock report went to a whole
``signoff run signoff/norwood_pme_m64.toml --record`` at commit b7d7645.

Placements
==========

Every placement keeps the frozen netlist, the outline and the pins of R40.
Slack is the placement stage's own worst mclk setup slack at SS (ideal
clocks), and the FIFO figure is the farthest of its pointers and
synchronizers from a host pin, as the floorplan check gives it.

=====  =========  ==========================================================  ========  ======================
Name   Commit     Floorplan                                                   WNS (ps)  Outcome
=====  =========  ==========================================================  ========  ======================
P10    none       strip kept free, one CAM box beside it, cache pairs         -33.1     FIFO storage at x
                  stacked, bitmap at the north-west, FIFO left free                     209.6 to 262.3,
                                                                                        below the notch line
P11    fa2ac83    as P10 with the FIFO's registers seeded in the strip and    +13.9     first review, rows
                  the bitmap on the notch line in the region's corner                   DV-13 to DV-19
P12    none       bitmap below the inner corner, descriptor macros back to    -15.7     check fails: pins
                  back in the row                                                       face a back
P13    c8a1fb2    descriptor macros in two facing pairs                       -76.4     routed; second
                                                                                        review, DV-20 to 23
P14    none       P13 with the bitmap east of the inner corner                n/a       global route fails
                                                                                        with congestion
P15    579e8d5    P13 with the cache pairs a channel apart (7.68 um), the     -3.2      this run's layout
                  descriptor channel from a facing pair
=====  =========  ==========================================================  ========  ======================

P10 shows why the FIFO needs seeding: left free, the first placement put its
storage below the notch line east of the host address pins, 60 to 115 um from
the inner corner, where the region's spill and the open south band drew it.
From P11 on, the FIFO's 1,086 registers and the CAM region's 15,792 members
are seeded in their boxes through the first placement and released before the
timed placement. The placement stage's own worst paths vary by tens of
picoseconds between placements whose floorplans differ by a few macros (P12
to P13: -15.7 to -76.4 ps on a cache way read into its ECC registers), and the
clock tree's repair recovers them (P13: +29.6 ps after the tree).

Layout
======

P15 was taken to GDS twice. In the first build (commit aefdd31) the macro
groups could tap any clock tree net within 300 um, as in the base part. The
upper descriptor bank at the north edge tapped a trunk net whose driver
stood 121 um south, the added wire slowed that net's stage to 81 ps at SS,
and the project's clock report failed in shift mode at SS: scan_clk reached
the latest mclk register at 371.8 ps against the 350 ps limit, with 77.1 ps
of mclk skew. A whole sign-off run of that build was stopped after its
first checks. The second build (commits 52c4f97 to b7d7645) holds each
group's tap within 60 um of its pins and is the layout that was signed off.
Both builds gave the same placement. The flow's own timer gave, mclk at SS
in ps, with hold at SS and FF:

==============  ========  =========  ==================
Stage           Setup     TNS        Hold (SS / FF)
==============  ========  =========  ==================
Placement       -3.2      -3.2       +21.1 / +5.4
Clock tree      +30.3     0          -38.6 / -28.8
Global route    -36.9     -111.7     -51.9 / -38.6
Detailed route  +10.6     0          -45.8 / -33.9
Final (ECO)     +10.5     0          +23.3 / +7.4
==============  ========  =========  ==================

Global routing left 7,892 gcell edges 9,021 tracks over their adjusted
capacity after its repair, all with free tracks (R40: 6,565 and 7,770), and
detailed routing ended with no router or antenna violation. The ECO stage
repaired setup with a margin of 10 ps and hold with 8 ps, and inserted 1,194
hold buffers in its functional pass and 189 in its shift pass.

Grid
====

Sign-off of the second build (commit b7d7645) was stopped at its IR check,
which failed: 6.69% of drop on VDD (46.9 mV) and 5.46% on VSS (38.2 mV) at
the upper descriptor target, with the lower target next. The grid script
reaches the small macros' own M6 straps up to M9 only through the M7 pair
under an M9 pair, and its one pair for them was centred on the base part's
column; in the derivative's row the two target macros lie under none. The
grid now gives each small macro that no such pair crosses an M7 pair centred
on it (two in R41, over the upper target and the bitmap, whose pair also
crosses the lower target; commit 35cb207). The base part's column adds none,
and its netlists and layouts kept their checksums. The layout was built
again from the grid stage and is the one signed off. Its placement stage
read -10.8 ps, and the ECO stage ended at +12.8 ps setup and +6.1 ps hold at
FF in the router's extraction.

Sign-off
========

``signoff run signoff/norwood_pme_m64.toml -j 12 --record`` at commit
35cb207 ended ``SIGNOFF PASS norwood_pme_m64: 30 passed; not applicable:
frozen, antenna, levels, record`` in 68 minutes 43 seconds and wrote its 16
figures to ``runs/signoff.csv`` (commit 17c8299). The following table gives
its figures beside R40's.

===============================  =============================  =============================
Figure                           R40                            R41
===============================  =============================  =============================
Placed cells (fill and taps in)  87,974                         86,950
Standard-cell area               13,307.0 um2                   13,212.1 um2
Setup, func, SS / TT / FF        +43.0 / +156.2 / +183.7        +20.7 / +154.3 / +211.2
Hold, func, SS / TT / FF         +25.9 / +18.0 / +5.1           +20.7 / +14.9 / +4.8
Hold, shift, SS / TT / FF        +15.2 / +16.2 / +2.7           +9.0 / +11.3 / +4.8
Clock skew, latency              65.7 ps, 316.5 ps              46.3 ps, 293.6 ps
Wire length, vias                1,106,463 um, 1,087,220        1,118,663 um, 1,106,602
Power at the workload, TT        96.50 mW (58.41 in macros)     95.48 mW (58.42 in macros)
Static IR drop, VDD / VSS        2.27% / 2.49% (at most 3%)     2.35% / 2.11%
Lookup capacity                  76.8 GB/s (at least 76.8)      76.8 GB/s
Die area                         56,980.9 um2                   56,980.9 um2 (at most 57,000)
Coverage, lines / branches       98.55% / 98.23%                98.55% / 98.23%
Mutants, all / control           26 of 30 / 19 of 20            26 of 30 / 19 of 20
Deliberate faults                2 of 2 caught                  2 of 2 caught
===============================  =============================  =============================

``signoff run signoff/norwood_pme_m64.toml -j 14 --release`` on the same
build at commit 23c4bef ended ``SIGNOFF PASS norwood_pme_m64: 31 passed; not
applicable: frozen, antenna, levels`` in 66 minutes 55 seconds, its record
check comparing 18 figures with the row above.

The worst setup path at SS runs from the bitmap's ``rdata_out[53]`` to
``u_engine.u_lookup.near_pipe_addr[31]``, as review row DV-20 found. The
worst drop on VDD is 16.4 mV at the upper descriptor target (93.328,
184.704), and on VSS 14.7 mV at cache way 1 (46.424, 120.144). The surviving
mutants are the base part's (11, 19, 25, 28 and control 103).

The project's checks
====================

Every check that the base part runs on its layout ran on R41's final layout
(the make targets of ``m64/m64.mk`` that ``make signoff`` names), with the
following results.

=================================  ==========================================================  =========
Check                              Figure                                                      Result
=================================  ==========================================================  =========
Floorplan check, derivative mode   region 5,156.7 um2, 57.4% dense, 90.1% of the table's       passed
                                   flops; FIFO pointers at most 37.4 um from a host pin;
                                   122 spare groups, 1.84%
Floorplan check on faulty copies   every faulty copy fails for its reason                      passed
Hold buffers and delay cells       2,333 cells, 165.42 um2, 1.27% of standard-cell area        passed
                                   (under 10%)
Hold cells needed nowhere          583 (25.0%) judged alone; 150 (6.4%) at the 8 ps margin     open
SLVT share                         3.68% of cells (at most 32%)                                passed
Skew and insertion, func           mclk 35.6 / 27.8 / 29.7 ps of skew at SS / TT / FF, latest  passed
                                   sink 280.2 ps at SS
Skew and insertion, shift          latest scan_clk sink 320.4 ps at SS (at most 350)           passed
Macro clock window                 10 of 14 pins outside (see below)                           open
Scan flush                         8 chains, 4,374 cycles, no wrong bit                        passed
Four-state reset check             control outputs known for 600 mclk cycles                   passed
Clock gate check                   10 gated clock pins in each run                             passed
Probe bench, both simulators       host request counts equal in 12 runs at 64 slots            passed
=================================  ==========================================================  =========

The hold-cell report compared the router's extraction with sign-off's at the
strings' sinks. At the sinks that need their cells the router's wires read
up to 9.53 ps more hold slack at SS in shift mode, 8.65 ps at SS in the
functional mode and 5.47 ps at FF, and no sink's sign (flow_neg,
signoff_neg) differs, where R40 had 203 and 364 at FF in shift mode. The 8 ps
margin therefore stays; a margin of 6 ps on P15's first build inserted 915
hold buffers in place of 1,058 and failed sign-off's hold in shift mode at
FF by 0.4 ps on 2 endpoints.

Macro clock window
==================

The window asks each macro clock pin to lead the mean mclk flop by at least
27 ps at FF and by at most 50 ps at SS. On R41's extracted wires the cache
ways lag by 3.9 to 26.0 ps at FF, the four descriptor macros by 6.1 to 8.9
ps, and page buffer 0's halves lead by 26.6 and 26.8 ps; the bitmap and page
buffer 1 lie inside, and no pin leads by more than 43.8 ps at SS. Three
attempts missed it:

- the tree stage's guard of 5 and 3 ps (R40): 4 of 7 groups out, by up to
  8.5 ps at SS and 7.1 ps at FF;
- the buffer's drive and flavour chosen again on the routed wires in the ECO
  stage (P15, commit 162a864): three groups still short by 1.4 to 7.2 ps of
  the guarded window, and the swapped buffers' nets were rerouted with an
  mclk trunk net, whose 101.8 ps stage at FF broke hold at
  ``near_req_wdata[410]`` by 18.6 ps, so the step was dropped (commit
  dde7fbf);
- a two-stage feed, a buffer at the tap on a trunk net and one at the pins,
  tried at the tree stage on P15 in a scratch copy: groups 0 to 3 still
  lagged by 3.8 to 44.0 ps at FF.

The clock report's 350 ps limit in shift mode needs the taps within 60 um of
the far groups, which stand up to 250 um from the mclk root at the south
edge, so those groups follow the late nets near them. The miss stands in
``signoff/pending`` (``macro_clock_window_m64``).

Not judged
==========

- Sign-off's power and IR drop take the macros' power from the locked
  table, so both are estimates, as for the base part.
- The errors that the macro script gained in this run (a macro off its
  tracks, fewer than four cache ways, a south cache pair in the page
  buffers' keep-out, members above 52% of the region) were not seen to fail
  on a changed copy.
- The fanout of the bitmap's read bit (review row DV-20) and the nets behind
  the south band's global route overflow (DV-21) were not traced.
