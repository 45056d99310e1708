====================================
R13 First layout of the final RTL
====================================

The final RTL (descriptor parity reported in hardware) was synthesized to
53,941 cells with the mclk-cclk pin rule in the constraints, and laid out on
the frozen outline with every closure change so far: the clock pins on their
interfaces' edges (R9), the grid with M8 at the M6 pitch (R10), and the hold
margins set from R11 (8 ps functional and 6 ps shift at the ECO, none at the
tree and global-route stages, with the ECO's shift pass now in scenes of its
own). The flow ran from floorplan to GDS in about five minutes at four threads.

The flow's own reports were met at the end. The ECO inserted 1,041 hold
buffers in the functional pass and 300 in the shift pass.

::

   setup SS mclk     worst      16.3 ps  tns         0.0 ps  failing      0
   hold  FF mclk     worst      10.5 ps  tns         0.0 ps  failing      0
   eco: router violations 0 after fill

Sign-off's slack check passed every item except the stale pending row on the
shift-mode hold, so the FIFO head miss is gone. Its electrical check failed.

::

   fail slew/func/SS: 15 pins over; worst u_mclk_mux.u_mux/B2 0.3511 ns (at most 0.32),
        u_mclk_mux.u_select/A 0.3511 ns (at most 0.32)

The clock muxes now stand on three edges, so the scan_mode net ran from its
port buffer (BUFx4) on the west edge to the mclk mux at the middle of the
south edge and the hclk mux on the notch. Repair leaves the net alone, because
it is under case analysis in both modes. The placement now gives each mux's
select pins a buffer beside the mux, fed from a BUFx12 port buffer (R14).

Only the slack and electrical checks and two clock-report sessions were run on
this layout.
