=========================
R5 First whole sign-off
=========================

The whole sign-off of R3 (``signoff run``, four cores, 56 minutes) passed 21
checks and failed eight. Setup met in both modes at every corner (worst
+8.5 ps, func at SS), hold met in the functional mode, and lvs, crossings,
equiv, gatesim, coverage, mutants, clocks, power, routing, grid and placement
passed. The failures and what followed:

==========  ===================================================  ==========================================
Check       Report line (shortened)                              Fix
==========  ===================================================  ==========================================
structure   16 unread inputs not listed                          listed with their reason
electrical  38 pins over slew, worst u_mclk_mux.u_mux/A2 0.54    select inverter placed beside its mux,
            ns; 119 ports meet logic with no buffer              muxes untouchable, every port buffered
slack       hold/shift/FF -0.0107 ns, u_fifo.storage to          ECO repairs shift hold too, at 20 ps
            u_fifo.head, 38 endpoints
ir          drop/VDD 14.27 %, 99.9 mV at the in-flight column    grid rebuilt, R6
drc         M4.S.2 50, M7.W.2 53, V6.S.1-2-3 586                 SRAM cells left as outlines; M7 straps
                                                                 under M9 with derived cut pitches
rtl         394 of 14396 registers' next states differ           listed under [[retimed]], proved by the
                                                                 project's equivalence check
exceptions  2 of 18 exceptions have no reason                    a reason beside each
record      runs/signoff.csv has no row                          the final run records it
==========  ===================================================  ==========================================

The M4.S.2 markers lay between the cache macros' M4 pins and their own supply
stripes, 24 nm apart in the kit's LEF. The merge had drawn that LEF metal into
the macro cells, so the deck judged the LEF's gaps as the block's. The M7 and
V6 markers came from the grid's stacked M6 to M9 vias, whose M7 pads were as
wide as the M9 strap and whose V6 bars stood 34 nm apart. Before the fixes
were run, a layout with the port, mux and shift-hold fixes (build of e13a49d)
passed electrical and left one shift hold endpoint 0.6 ps short, which the
20 ps margin covers.
