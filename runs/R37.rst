=====================================================
R37 Release 2.1 on the spares, and its sign-off
=====================================================

R37 is the layout of release 2.1: release 2.0's final layout (R32) with
``CACHE_ERRORS`` cleared by a write and ``ID`` 0x504D_0003, made on 20 spare
cells of groups 052 and 053 with the metal-only stages (``eco/spare.mk``).
The mapping is commit a5dcae5, and the sign-off runs ran at commit 9a3dda3
on a build in which release 2.0's final DEF and GDS equal R32's.

Layout
======

The registered clear of the RTL patch maps onto 20 spares: five gates of the
write decode from existing nets, the spare flop on mclk leaf net 32 with its
two inverters and two buffers, nine gates that force the counters'
synchronous reset, and two for the ``ID`` bit (specification, Release 2.1
change record). The stages took about a minute and a half from release
2.0's database to GDS::

   eco_spares: 20 spare cells in 2 groups (4 aoi21, 3 aoi22, 2 buf, 1 flop, 3 inv,
               1 mux, 1 nand, 2 nor, 2 oai21, 1 oai22), 20 new nets, 36 touched nets
   spare_netlist: 105 pins joined, 36 touched nets, 16 of them had wires
   spare_final: router violations 0
   spare_layers: wires on M2 (390), M3 (327), M4 (173), M5 (40)
   spare_layers: vias VIA12 (304), VIA23 (322), VIA34 (210), VIA45 (79)

The layout was rebuilt twice on the way:

============================================  =====================================  ===========================
Mapping                                       Finding                                Change
============================================  =====================================  ===========================
18 spares, every forcing gate on ``net8167``  review ECO2-3: the reset tree's         buffers for the clear, and
                                              ``INVx1`` at 16 pins, 42.2 ps left;    carriers by load and drive
                                              the clear's ``INVx1`` at 286 ps slew
20 spares, five gates on ``net8105``          frozen failed on V5, M6, V6 and M7:    carriers keep off nets
                                              ``net8105`` had wires on M6 and M7     routed above M5 and off
                                              and was routed again below them        port nets, and weigh depth
20 spares, one gate on ``net11043``           flow timing -2.3 ps at SS, from the    (same change)
                                              late ``net11043``
20 spares on ``net8142``, ``net8167``,        frozen 13 of 13, flow timing equal     final
``net8145``                                   to release 2.0's
============================================  =====================================  ===========================

A clean clone of commit 07d5212 rebuilt release 2.0's final DEF and GDS with
R32's checksums (``0494912c...`` and ``0edd9310...``) in 8 min 21 s, and the
release 2.1 stages from it in 58 s with the checksums of the working build.
The final release 2.1 layout has the checksums ``4d809f4d...`` (DEF) and
``fb290587...`` (GDS).

Sign-off
========

``signoff run --record`` of both configurations, side by side on 7 cores
each, in about 70 minutes::

   SIGNOFF PASS norwood_pme_eco2_5200: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS norwood_pme_eco2: 31 passed; not applicable: antenna, levels, record

   frozen: ports, pins, pin_order, outline, base_layers, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
   goals:  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0),
           nets_rerouted 36 (at most 72)
   equiv:  14617 of 14617 registers' next states proved equal to the synthesised netlist
   faults: eco2_clear_register: the command exited with 2 and printed 'bench-probes: FAIL +test=parity'

The slack at each corner and mode against release 2.0 (R34), in ps:

====================  ======================  ======================
Slack                 Release 2.0             Release 2.1
====================  ======================  ======================
Setup, 1.3 GHz        +24.4 / +111.7 / +155.4 +24.4 / +111.7 / +155.4
Setup, 1.2 GHz        +88.5 / +175.8 / +219.5 +88.5 / +175.8 / +219.5
Hold, func            +13.6 / +9.3 / +5.9     +12.8 / +9.3 / +5.9
Hold, shift           +4.4 / +2.6 / +0.5      +4.4 / +2.6 / +0.5
====================  ======================  ======================

(SS / TT / FF; hold is the same at both grades.) The worst hold path at SS
moved to the far tier input ``far_rsp_data[259]``, 0.8 ps less than release
2.0's worst. The tier inputs' budgets follow the mclk tree's insertion, and
the flop's leaf net 32 now arrives 2 ps later at its 49 other sinks. Power is
84.81 mW at 1.3 GHz and 81.27 mW at 1.2 GHz (release 2.0: 84.81 and 81.27),
and static IR drop 2.16% / 2.53% and 2.00% / 2.34%, unchanged.

On the same build, brought to commit b9f8d54 (no stage ran again),
``signoff run --release`` of both configurations, side by side::

   SIGNOFF PASS norwood_pme_eco2_5200: 32 passed; not applicable: antenna, levels   (75 min)
   SIGNOFF PASS norwood_pme_eco2: 32 passed; not applicable: antenna, levels        (72 min)

Each compared its figures with the record (19 of 19 and 18 of 18 within 2%) and ran
with ``release`` true and nothing unrun.

Mutants and coverage ran on the patched RTL: 26 of 30 and 19 of 20 caught,
98.5% of lines and 98.2% of branches. The five survivors are release 2.0's,
so there is no new survivor. No mutant of the draw fell in the new logic,
and the sign-off bench cannot make a cache check event, so only the probe
bench's parity run and the deliberate fault exercise the clear (a weakness,
listed in the README).

Project checks
==============

On the release 2.1 layout: hold cells 1.55% of cell area with 468 needed at
no corner or mode (124 at the repair's 8 ps margin) at both grades, SLVT
8.73%, scan flush of all 8 chains, clock report 6 of 6 at each grade with
the used spare flop as a sink (insertion 267.8 ps at SS), and the LEF
abstract equal to release 2.0's in size, outline, every pin and every
obstruction. On the patched copy: the four-state reset check (control
outputs known for 600 mclk cycles), the clock gate check, and the probe
bench with the host count in both simulators at both grades.
