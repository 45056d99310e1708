==========================================================
R38 Derivative placements: CAM structure and CAM region
==========================================================

R38 placed the derivative ``norwood_pme_m64`` (64 slots, 4800 grade, mclk
833.33 ps) to judge its RTL and its floorplan before the RTL freeze. The
target was a placed worst setup slack at SS within 5% of the period
(-41.7 ps or better), timed in the functional mode with scan flops, clock
gates, OCV and uncertainty as the flow's ``placed_timing.txt`` reports it.
Each row below is one placement, read from ``placed_timing.txt``,
``placed_paths.txt`` and, for the CAM region, the floorplan check.

Placements
==========

The following table gives each placement in order. Worst and total slack
are mclk at SS in picoseconds; the CAM column is the worst path from the
lookup's page register (or its copies) into the in-flight table.

====  ============================================  =======  ========  =========  ==========  =================
Step  Change                                        Cells    Worst     TNS        CAM worst   Table flops in
                                                                                              the CAM region
====  ============================================  =======  ========  =========  ==========  =================
P1    Banked descriptors, no CAM change             70,270   -38.5     -126.0     +0.4        10.2%
P2    P1 with the table's registers fenced          70,270   -782.8    n/a        -446.6      n/a
P3    CAM copies and one-hot context match          70,520   -36.0     -193.1     -36.0       n/a
P4    Forward compare between the L0 and L1 pages   70,754   -108.2    -1,793.3   -108.2      n/a
P5    Forward compare on each group's L2 page       71,174   -19.2     -152.3     -18.3       n/a
P6    CAM region held through the first placement   70,520   -167.6    -15,611.7  n/a         100%
P7    P6's L-shaped region, released after seeding  70,520   -67.1     -297.2     n/a         86.0%
P8    Region from the inner corner north and west   70,520   -19.7     -458.0     +10.9       89.6%
P9    P8 on the frozen netlist (P5's RTL)           71,174   -11.6     -34.0      +64.6       87.4%
====  ============================================  =======  ========  =========  ==========  =================

Causes and fixes
================

P1 met the target with the 64-way compare unchanged, but its context match
had 0.4 ps left and the table spread over the northwest above the cache
block, far from the inner corner. Fencing only the table's named registers
(P2) left its compare logic outside, since the flat netlist names
combinational cells by number, and the paths across the fence missed by up
to 782.8 ps.

P3 gave each group of 16 slots its own copy of the L1 page register and
matched the copy contexts on the one-hot vector (``gen_wide_cam``). Its
worst path then ran from the L1 page register through the 34-bit forward
compare of a migrate in L2, whose result fans out to all 64 slots::

   u_engine.u_lookup.l1_op[123] -> rebuffer (90.2 ps) -> INVx1 (91.0 ps)
     -> forward compare (204.6 ps) -> load_slew BUFx3, fanout 28 (81.2 ps)
     -> match, one-hot context match -> l2_context_match[0]   -36.0 ps

P4 took the forward compare one stage early, between the L0 and L1 pages.
The L0 page is the output of the lookup's select, so the compare lengthened
the command queue to FIFO head paths and missed by 108.2 ps; it was not
kept. P5 keeps the L2 page in each group (a copy of the group's L1 copy of
the cycle before) and compares locally, with an RTL assertion that every
group's forward equals the L2 page compare. The CAM paths then had
-18.3 ps at worst and the worst path moved to the copier's read to the near
tier's write data.

The CAM region (P6 to P9) holds the table's registers and the logic cells
of their data cones whose loads all stay in the table, found by
connectivity: 3,465 registers and 11,964 cells on the netlist of P6 to P8,
3,601 and 12,191 on the frozen netlist of P9. The placer keeps every other cell out of a region, inclusive
or not, so a region held through the timed placement (P6) pushed the
lookup, hold queue and tier output stages to its edges. P7 held the region
only through the first placement and released it before the timed one, but
its south arm covered the band where the tier output stages sit, and the
tier ready paths missed by 67.1 ps. P8 runs the region from the inner
corner north along the notch edge to the core top and west over the
descriptor column and the cache block, leaving the south band free. On the
frozen netlist (P9) the floorplan check passes: 5,001.1 um2 in 3 boxes from
the inner corner, 2,802.5 um2 of cells placed in it (56.0%), and 3,145 of
3,599 table flops (87.4%) inside.

P9's four failing ends, from ``placed_paths.txt``::

   -11.6 ps  u_engine.u_lookup.count_host -> u_regs.u_counters.host_reqs[30]
   -11.2 ps  u_engine.u_copier.read_pending[1] -> u_arbiter.u_near.tier_req_addr[9]
    -7.2 ps  u_engine.u_lookup.count_host -> u_regs.u_counters.host_reqs[31]
    -4.0 ps  u_engine.u_copier.source[1][28] -> u_arbiter.u_near.drop

Decision
========

The RTL of P5 was frozen: its netlist of 71,174 cells and 17,388 registers
gives the outline (specification, Derivative with 64 in-flight migrations).
P9's floorplan is the derivative's. P1 and P3 to P5 were placed without a
CAM region; P6 to P8 on the netlist before P5's change. The congestion
estimate after P8 had 10,818 gcell edges over their adjusted capacity by
13,464 tracks, every one with free tracks left; global route was not run in
R38.
