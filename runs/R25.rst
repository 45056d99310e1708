==========================================
R25 Whole sign-off of the ECO 1 layout
==========================================

R25 is ``signoff run signoff/norwood_pme_eco1.toml --record`` on the ECO
layout of R23 in the working build, at commit 2e6fa36, after the release's
own whole sign-off (R24) had ended. It took 59 minutes::

   PASS  frozen       7 of 7 items passed, 232 s
           note: placement: frozen.except allows 482 changes
           note: clock_tree: frozen.except allows 41 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 492 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS norwood_pme_eco1: 31 passed; not applicable: antenna, levels, record

The frozen check compares the ECO layout with release 1.1's final DEF and
keeps ports, pins, pin order, outline, placement and clock tree. Its
exceptions are the 41 added registers and the 482 removed cells, each named
in the generated ``signoff/norwood_pme_eco1_frozen.toml``. The equivalence
check proved the ECO's final netlist equal to the patched RTL's synthesized
netlist, and the RTL check matched it to the patched RTL.

The following table gives the figures of the ECO layout against the release's
(R24). Slack is in picoseconds.

======================================  ================  ================
Figure                                  Release 1.1       Release 1.2
======================================  ================  ================
Setup, func, SS / TT / FF               +10.0 / +147.2    +15.1 / +146.5
                                        / +207.5          / +207.6
Hold, func, SS / TT / FF                +16.1 / +12.4     +16.2 / +12.7
                                        / +4.4            / +4.3
Hold, shift, SS / TT / FF               +7.9 / +5.9       +8.1 / +6.5
                                        / +0.1            / +1.2
Cells added / removed / moved           n/a               1,310 / 482 / 0
Nets rerouted                           n/a               3,536
Placed cells                            66,276            67,104
Standard-cell area (um2)                10,240.2          10,321.6
Power at the workload (mW)              80.7              80.4
Static IR drop, VDD / VSS               1.76% / 2.07%     1.73% / 2.04%
Mutants caught, all / control           28 of 30 / 19     27 of 30 / 19
                                        of 20             of 20
======================================  ================  ================

Power fell by 0.3 mW although cells were added, because the bench patch
changed the workload's stimulus: Verilator now draws as the four-state
simulator does, and the workload accepts 2,760 host requests, not 2,748.

The mutation check ran on the patched RTL with the patched bench. Survivors
19, 25 and 101 are those of release 1.1. Survivor 28 is new: bit 2 of way 2's
syndrome weight stuck at 1, so that a single-bit error in a data column of
way 2 counts as a multi-bit event. The sign-off bench cannot make a check-bit
error from the ports. The same mutation, written into a copy of the patched
RTL, failed the probe bench's parity run in Verilator (``CACHE_ERRORS after
one hit that read two single-bit ways reads 0006001e, expected 0005001f``).
