===============
Antenna check
===============

Sign-off's antenna check on R8 had nothing to judge. It reported not
applicable with the note "the kit has no antenna rules", so it is neither
among the 26 checks that R8 passed nor among its failures. The drc check
leaves antennas aside, so a clean drc says nothing about them either.

The flow runs the router's antenna check after detailed routing and repairs
with jumpers if it finds any violation. On R8 it found none::

   droute: antenna violations 0, router violations 0 after fill

The builds of R9 and R10 gave the same line. The kit's technology and cell LEF
files that the flow reads carry no antenna rule and no gate or diffusion area,
so the router's count of 0 rests on no rule at all.

The following table gives the state of each reading on R8.

================  ==============  ====================================
Reading           Result          Meaning
================  ==============  ====================================
sign-off antenna  n/a             no antenna rules in the kit
sign-off drc      pass            antennas left aside
router            0 violations    no antenna data in the LEF files
================  ==============  ====================================

Antenna effects in the block are therefore unchecked, and stay so until the
kit or the flow supplies antenna rules.
