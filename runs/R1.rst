=========================
R1 First full synthesis
=========================

Synthesis at the slow corner with the three Vt flavours, registers kept by name,
gave 58,230 cells with ``MIGRATIONS`` at 32 and 53,824 with 16. Both exceed the
planned 47,000, and 16 is the nearer, so 16 was chosen. About 13,000 cells are
inverters behind flops whose only output is inverted, and the 512-bit port
stages weigh more than the plan assumed, so the planned size was corrected to
about 54,000 in the specification. The timer's estimate of the layout met the
833 ps clock with 1 ps to spare.
