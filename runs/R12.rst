============================
R12 Bench clock-phase race
============================

The bench set each clock's half period by rounding. The mclk half period of
416.665 ps became 417 ps in both simulators, so mclk ran at 834 ps. hclk then
drifted against it, and its rising edges fell exactly on mclk rising edges
every 417 ns, 120 times in 50 us with the first at 67.137 ns. The hit latency
counted from the host handshake rested on the order in which each simulator
took such coincident edges, and the four-state simulator counted one mclk edge
more than the bench simulator.

Every edge now lies on a whole picosecond counted from one origin, with the
mclk period taken as 5/6 ns, so the clocks cannot drift. hclk starts at a
stated phase after mclk (``hclk_phase_ps``), and the runs step that phase as
the following table gives.

============  ==============================================
Phase (ps)    Runs
============  ==============================================
16.7          workload, stale
50.0          capacity, reset_mclk, random, parity
83.3          directed, reset_hclk
116.7         queues, reset_cclk
150.0         slots, reset_all
============  ==============================================

The bench stops if the closest edges of two clocks come within 10 ps. With
``+hclk_phase_ps=0`` it stops at once::

   ERROR [mclk 0] hclk phase 0.0 ps brings an hclk edge within 0 ps of an mclk edge

The hit latency is now asserted at two points. At the ports, every request
without contention must raise its tier request by the 11th mclk edge after the
host handshake and be accepted by the 12th. The probe build adds the bound of
six mclk edges from the FIFO head, which sign-off's bench cannot check because
it sees the ports only. The probe runs ran in both simulators. The directed
run at its phase of 83.3 ps reads::

   clocks: cclk rises with every second mclk rising edge, hclk rises 83.3 ps after mclk, edges at least 83 ps apart
   directed: cache hits rose 10 to 10 mclk edges after the host handshake (bound 11), accepted by edge 11 (bound 12)

Directed hits rise at the 10th edge and are accepted at the 11th at all five
phases, the same in both simulators. From the FIFO head no request without
contention took more than six edges in any of the 12 probe runs::

   latency: 3312 of 3376 host requests met no contention from the FIFO head and rose at most 6 mclk edges after its load (bound 6)

The following table compares the bench before and after the change.

================================  ========================  ===========================
Item                              Before                    After
================================  ========================  ===========================
mclk period                       834 ps                    833.33 ps, edges on whole ps
hclk edges on mclk edges          every 417 ns              none within 10 ps
directed hit, edge of request     differs by simulator      10th in both, every phase
hit latency from FIFO head        not asserted              at most 6 edges, 12 runs
================================  ========================  ===========================

Each bound was seen to fail when tightened. A port bound of 10 edges fails on
the directed tag 002c, and a head bound of 5 edges gives 18 errors.

The same bench adds a directed section on the copier's turn between its two
contexts, with two migrations at once and the near tier ready half of the
time, which checks 54 reads. A hand mutation of the turn gives 20 turn errors,
as does sign-off's mutated netlist with ``+signoff_mutant=26``. The parity run
flips bit 35 of a descriptor's target word during a copy and expects status 2
with ``ERR_STATUS`` set to 1 and cleared by a write of 1. It passes on the new
RTL and gives 41 errors on the old.

Sign-off's design and bench checks passed on this bench::

   PASS  design       14 of 14 items passed, 32 s
   PASS  bench        17 of 17 items passed, 187 s
   figures: bench_mem_gbps=125.18 bench_host_gbps=62.23 bench_lookup_gbps=76.8

Two points stay open. The port-level latency check qualifies few requests,
because the block is rarely empty at a handshake. The workload and random
runs accept different numbers of requests in the two simulators (2,748 and
2,760 in workload, 2,162 and 2,585 in random). Both pass, and the cause is not
known.
