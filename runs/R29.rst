============================================
R29 RTL attempt: retiming for 769 ps
============================================

R29 changed the RTL at the causes that R28's placed paths name, keeping the
behaviour at every port in every cycle (commits 0216fb0 to d25fc6c, merged
at 23b968f, and bbb0091). Each change is a register computed a cycle early
from next-state values, or a register copy that cuts a fanout; none adds a
pipeline stage, so the hit latency and one lookup a cycle stay as they were.
Assertions hold every copy and flag equal to what it replaces.

Changes
=======

The changes are listed in the following table.

=================================  ===========================================================
Unit                               Change
=================================  ===========================================================
Copier                             start and commit request flags registered from next-state
                                   values (``waiting_any``, ``idle``, ``copy_complete``)
Command queue                      head registered as current and following entries, picked
                                   by the previous cycle's pop
Tier port                          one-hot read pointer, counts and sequence picked by the
                                   ready port among sums made ahead
Remap cache                        per-way nonzero-syndrome flag registered at L2
Lookup                             only write, address and tag follow the late route
                                   decision at L4; masks and entries load on early terms
Lookup and cache                   cache write entry's tag compare made at L2 and registered
Tier port (bbb0091)                each 64-bit output lane reads the head through its own
                                   copy of the read pointer
=================================  ===========================================================

Placement before and after
==========================

After the first six changes the one-hot pointer's single select fed all
512 output data bits through five buffer levels (arbiter group -110.9 ps,
25 ends), so the last change gave each lane its own pointer copy. The groups
at placement are compared in the following table (worst slack in ps, ends).

======================================  ==============  ==============  ==============
Group                                   R28             six changes     all seven
======================================  ==============  ==============  ==============
copier to command queue head            -121.2, 111     met             met
cache to lookup                         -117.3, 109     -3.7, 3         met
copier to lookup                        -78.2, 53       met             met
lookup to lookup                        -75.5, 80       met             met
arbiter to arbiter                      -65.5, 16       -110.9, 25      -18.6, 5
copier to FIFO head                     -57.9, 14       met             met
miss queue to hold queue                met             -30.6, 66       -37.6, 22
bitmap macro to copier                  met             met             -48.4, 2
descriptor macro to parity flag         met             met             -36.9, 1
Design                                  -121.2, 481     -110.9, 146     -48.4, 161
======================================  ==============  ==============  ==============

TNS fell from -21,306 ps to -1,724 ps. The worst paths left start at macro
outputs, which placement times with ideal clocks although the tree hangs
every macro at least 27 ps ahead of the flops (R30). Placements of
logically equal netlists moved single groups by up to 50 ps, so a group
within that of the gate was judged on TNS and ends as well.

Layout
======

The full flow on the seven changes (``make pnr-gds``, 5 minutes 33 seconds)
read setup +30.1 ps at SS in its final stage against R28's +2.3 ps, with one
hold end 8.2 ps short at FF in the flow's timer. The probe bench passed 12 of
12 runs at 1.2 GHz in Verilator and in the four-state simulator, with equal
host counts. The sign-off bench, coverage and mutants at 1.2 GHz passed on
each of the two sets of changes alone (copier, command queue and tier port;
cache and lookup), not yet on the merged RTL. One new mutant survives: bit 109 of the command
queue's registered head (opcode bit 1) stuck at 0, which no input reaches,
because only opcodes 1 and 2 are pushed and the lookup tests for MIGRATE
alone.
