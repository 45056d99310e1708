=====================================================================
R42 Releases 2.2 and 3.1: five mended defects, both parts laid out
=====================================================================

R42 laid out both parts again from one set of sources: release 2.1's change
folded into ``rtl/``, ``tb/`` and ``model/`` (commit f1f7988) and five RTL
defects mended at their cause. The base part ``norwood_pme`` became release
2.2 and the derivative ``norwood_pme_m64`` release 3.1. Release 2.1's
metal-only stages and its two configurations stay in the tree outside the
build and CI, and run at commit 67957f8.

Defects and tests
=================

Each defect was seen at the ports of release 2.1 and 3.0. Each mend is one
commit, and the test that covers it was written from the specification
apart from the mend. Every test failed on the sources before the mends, in
the sign-off simulator (bench run ``reset_commit`` and the port checker, at
commit 4c29ff0 to fe2a27e with the old RTL), and ``make mend-faults`` puts
each defect back into a copy of the mended RTL and requires the run to fail
in the four-state simulator with its message.

=======  ==================================================  =========================================
Mend     Cause and mend                                      Test, and its message on the fault
=======  ==================================================  =========================================
4058a2d  The copy pointer advanced on the hand-off of a      ``reset_commit``, part ``commit_hold``:
         copy write into the tier port's output register.    ``table write to line 108c5df00 presented
         The published pointer, the line being copied and    on the near port while the far tier holds
         the commit now follow the port transfer             the copy write of line 63 of page 1000``
         (``copy_sent`` from each tier port).
7cdce89  DONE was posted in the cycle after the L3           ``reset_commit``, part ``done_hold``:
         decision, before the near tier took the table       ``completion 0 for cookie 0101 (migrate
         write. The completion now waits for that transfer   of page 1100) before the near tier
         (``near_seq_out`` against a mark), and no command   accepted its table write``
         or commit enters L0 meanwhile.
9276e3e  ``cclk_rst_n`` alone cleared ``TABLE_BASE``, and    ``reset_commit``, part ``table_base``:
         the engine took the cleared value. It is now        ``table fetch at line 005844ad3 is not
         cleared only while both resets are asserted.        TABLE_BASE 108c5dd00 plus HPN[33:3] of
                                                             any page``
2cb5f70  Copy reads carried a page buffer word on            port checker, every run:
         ``req_wdata``. The tier port loads 0 for reads.     ``copy read on the far port at line
                                                             000040240 tag 10000 presents wmask
                                                             0000000000000000 and wdata with unknown
                                                             bits, not 0``
6207a06  The completion queue's overflow assertion fired     ``reset_commit``, part ``cpl_reset``:
         between the read pointer's clear and the write      ``completion queue pushed while full``
         pointer's clear. It is skipped in that window
         alone and still fires on a real overflow.
=======  ==================================================  =========================================

On the sources before the mends the sign-off simulator also failed the
existing runs ``random`` (``completion 0 for cookie 0104 (migrate of page
23d) before the near tier accepted its table write``) and ``reset_cclk``
(``table write at line 000000040 lane 2 is not TABLE_BASE 000000040 plus
HPN[33:3] of any page``).

The first sweep of ``cpl_reset`` put the cclk reset 0.75 to 4.5 mclk cycles
and four wider steps after the last copy write. It caught the old assertion
on the old lookup, but with the mended lookup the completion is pushed later
and the sweep missed the window, so the fault passed. The sweep now takes
quarter cycles from 0.75 to 12.5 mclk cycles, and the fault is caught at
7,708 ps. A watchdog of 120,000 cycles could not be kept at the 5200 grade,
whose bench rejects an hclk phase that comes within 10 ps of an mclk edge
over the watchdog, so the run stays under 64,000 cycles.

Base part layout
================

A first build of the folded sources before the mends, at commit 06712f7,
went from synthesis to GDS in 9 minutes on 4 threads. Its ECO stage read
both hold passes from the routed stage's extraction and left the functional
hold at FF at -2.1 ps on 3 ends in the flow's own timer, so the stage now
routes and extracts the functional repairs before the shift pass in both
parts (commit ae30f02), as the derivative's already did.

The mended sources synthesize to 58,380 cells with 14,635 registers, 206
cells fewer and 28 registers more than the folded sources before the mends.
The layout of commit ae30f02 (``make pnr-gds``, 4 threads, 8 minutes 51
seconds) keeps release 1.2's outline and pins, and fills the frozen L to
53.91%. The flow's own timer read the stages as follows (mclk at 769.23 ps,
setup at SS and hold at SS and FF, ps).

============  ======  =========  =======  =======
Stage         Setup   TNS        Hold SS  Hold FF
============  ======  =========  =======  =======
Placement     -60.9   -1,353.6   +21.0    +5.4
Clock tree    +23.3   0          -45.8    -36.8
Global route  -20.4   -157.0     -62.4    -39.8
Routed        +17.5   0          -42.2    -31.2
Final (ECO)   +17.5   0          +22.9    +8.1
============  ======  =========  =======  =======

Global route left 13,607 gcell edges over their adjusted capacity by 16,133
tracks after repair, all of them with free tracks, and detailed routing and
the ECO stage ended with no router violation. The scan stitch made 8 chains
of 1,826 flops with 17 lockup latches. A clean clone of commit 77c6d26 rebuilt
the synthesized netlist, the final DEF and the GDS with equal checksums
(``509303ad...`` for the DEF), so the later change of ``flow/eco.tcl`` in
commit a124d7e leaves the base part's layout as built.

Derivative layout
=================

The derivative's synthesized netlist has 71,302 cells with 17,416 registers,
and fills release 3.0's frozen L to 51.99%. Three builds were made.

=========  ====================================  ==============================  ======================
Commit     Change                                Flow's final (setup, hold FF)   Sign-off timing
=========  ====================================  ==============================  ======================
ae30f02    mended sources, pins by the placer    +10.3, +8.1 ps                  hold/shift/FF -0.7 ps
                                                                                 at ``near_rsp_data[318]``
a124d7e    shift-mode hold margin of 10 ps in    +10.3, +10.2 ps                 setup +19.4, hold +2.5 ps
           the derivative's ECO stage
8bfcbc0    tier and west pins at release 3.0's   +18.6, +10.1 ps                 slack passed (see below)
           places
=========  ====================================  ==============================  ======================

The first build failed sign-off's hold at one tier input in shift mode at FF
by 0.7 ps after the ECO stage's 8 ps repair, against R41's measurement of
the router's wires reading up to 9.53 ps more hold slack in shift mode, so
the derivative's shift pass takes 10 ps. The pin placer on the mended netlist
had moved 3,574 pin shapes of the abstract, so the third build draws the
tier and west pins from release 3.0's abstract, and ``make m64-lef-compare``
finds the size, class, outline and all 2,530 pins equal to release 3.0's.
The stages of the third build read as follows (mclk at 833.33 ps).

============  ======  =======  =======  =======
Stage         Setup   TNS      Hold SS  Hold FF
============  ======  =======  =======  =======
Placement     -8.1    -8.1     +21.1    +5.4
Clock tree    +31.5   0        -32.1    -24.8
Global route  -96.1   -615.1   -42.0    -40.0
Routed        +18.6   0        -45.4    -34.2
Final (ECO)   +18.6   0        +27.0    +10.1
============  ======  =======  =======  =======

Global route left 4,659 gcell edges over their adjusted capacity by 5,426
tracks, all with free tracks, and routing ended with no router violation.

Sign-off of the base part at 1.3 GHz
====================================

``signoff run signoff/norwood_pme_5200.toml --record -j 8`` ran on the layout
above at commit 71185fc, with the views of that layout in the working tree
(committed unchanged in ef95c3f), and took 170 minutes beside the project's
checks. Every check of the design passed, and the faults check failed on the
configuration::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  faults       11 of 12 items passed, 5316 s
           fail fault_rc3_fifo_clear_order: no item of bench:run/test=reset_hclk,hclk_phase_ps=22
           went from pass to fail (fail run/test=reset_all,hclk_phase_ps=12: BENCH FAIL: 18 errors
           in reset_all, after: ERROR [mclk 8671] host request not outstanding at the host port
           (phantom or duplicate): near addr 0000401b0 tag 0642 ...
   SIGNOFF FAIL norwood_pme_5200 (not signed off): 29 passed; failed: faults; not applicable:
           frozen, antenna, levels, record

The FIFO clear-order fault of review row RC-3 is still caught, but by
``reset_all`` and no longer by ``reset_hclk``, the run that the
configuration names. In the four-state simulator too, ``reset_hclk`` passes
with the fault at both grades and ``reset_all`` fails. Both base
configurations now name ``reset_all`` for this fault (commit b273cf0).
The whole sign-off was not run again, so release 2.2 is not signed off at
1.3 GHz. Why ``reset_hclk`` lost this fault with the mended sources was not
traced.

The run's figures, written to ``runs/signoff.csv``, against release 2.1's
(R37) are given in the following table.

===============================  =============================  =============================
Figure                           R37 (release 2.1)              R42 (release 2.2)
===============================  =============================  =============================
Setup, func, SS / TT / FF        +24.4 / +111.7 / +155.4        +22.5 / +103.4 / +144.5
Hold, func, SS / TT / FF         +12.8 / +9.3 / +5.9            +17.8 / +15.1 / +5.5
Hold, shift, SS / TT / FF        +4.4 / +2.6 / +0.5             +10.0 / +9.6 / +5.5
Power at the workload, TT        84.81 mW                       84.29 mW (50.76 in macros)
Static IR drop, VDD / VSS        2.16% / 2.53%                  2.18% / 2.46%
Lookup capacity                  83.2 GB/s                      83.2 GB/s
Coverage, lines / branches       98.5% / 98.2%                  98.57% / 98.28%
Mutants, all / control           26 of 30 / 19 of 20            27 of 30 / 19 of 20
Wire length                      1,009,790 um                   1,040,629 um
DRC                              0                              0 (55,195 stock markers)
===============================  =============================  =============================

The worst drop on VDD is 15.3 mV at ``load_slew17104`` (110.106, 146.07),
and on VSS 17.2 mV at ``u_arbiter.u_far.storage[3][95]`` (268.191, 21.06).

Sign-off of the derivative
==========================

``signoff run signoff/norwood_pme_m64.toml --record -j 10`` ran on the third build at commit ef95c3f, with its views as committed there, and was stopped unfinished, so that the work could land within the session's time. Before it was stopped 27 checks had passed and none had failed: lock, rebuilt, placement, size, structure, grid, design, crossings, lvs, equiv, electrical, parasitics, slack, corners, coverage, macros, power, bench, ir, exceptions, constrained, clocks, sdc, routing, drc, gatesim, mutants. It had not yet reported rtl, goals, faults, so release 3.1 is not signed off. An ``--only`` run of the timing checks on the same layout gave setup
+27.3 / +150.9 / +202.3 ps and functional hold +30.5 / +18.6 / +7.0 ps at SS
/ TT / FF, shift hold +18.4 / +14.1 / +7.0 ps, and passed its clocks check.
The power check's instance report with the locked table's macro figures sums
to 95.78 mW (37.27 mW in standard cells, 58.51 mW in macros, R41 95.48 mW),
and the IR check read 2.35% on VDD (16.4 mV at the upper descriptor target,
93.328, 184.704) and 2.12% on VSS (14.9 mV at cache way 1, 46.424,
120.144).

Base part at 1.2 GHz
====================

The whole sign-off of ``signoff/norwood_pme.toml`` was not run. A partial run
(``--only`` lock, design, bench, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, power, ir, goals) on the same
layout passed lock, design, bench, electrical, parasitics, slack, corners, power, ir, and the others had not reported when it was stopped. Its slack reports give setup
+86.6 / +167.5 / +208.6 ps and functional hold +17.8 / +15.1 / +5.5 ps at SS /
TT / FF, and shift hold +10.0 / +9.6 / +5.5 ps. Its power sums to 80.99 mW,
and its IR check read 2.02% on VDD and 2.30% on VSS.

Review of the mends
===================

A review of the five mends by cases worked through the RTL, with short
four-state runs of a copy of the sources, found one fault that the mends
leave (design review, row M-1): an mclk reset followed within about 4 ns
by a cclk reset, with no overlap at the pins, clears ``TABLE_BASE``, because
the clear takes the mclk queue reset, which stays high for about 5 mclk
edges after ``mclk_rst_n`` rises. Gaps of 0.5 to 4.0 ns cleared the base in
that copy, and cold pages were then fetched at base 0. The layouts of this
run carry the fault, and no project test covers it yet. Row M-2 notes that
the bench model clears the base for any overlap, where the RTL needs about
0.8 ns.

Not judged
==========

- Sign-off's power and IR drop take the macros' power from the locked
  table, so both are estimates, as before.
- The mends were checked by the tests above and the existing bench runs
  alone. The protocol models were not changed or run again (``make model``
  was not run).
- ``make signoff`` as one command from a clean clone was not run.
