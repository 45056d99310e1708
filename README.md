# Norwood-PME

Norwood-PME is the page migration and remap engine of a two-tier CXL memory
expander, in ASAP7. Host request headers arrive on hclk (1.0 GHz), are remapped
from a host page to a device frame through a four-way remap cache, and leave on
the near or far DDR5 tier port on mclk. A migration copies a 4 KB page line by
line from its source frame to its destination frame while host traffic to the
page goes on, and software starts migrations and reads their completions over
AXI4-Lite on cclk (mclk / 2). The block is one flat level of about 58,000
cells and 11 SRAM macros, 10 of them behind access clock gates, on an L-shaped
outline, with 8 scan chains on scan_clk (100 MHz) and 100 groups of spare
cells. It has two speed grades from one layout: the specification's 4800
grade (mclk 1.2 GHz, cclk 600 MHz) and the 5200 grade for DDR5-5200 channels
(mclk 1.3 GHz, cclk 650 MHz). Release 2.1 is the current release: release
2.0's layout with `CACHE_ERRORS` cleared by a write, made as a metal-only
change on 20 of its spare cells. The derivative `norwood_pme_m64`, with 64
in-flight migrations and 13 macros on a larger outline, has its RTL frozen
and its first full passes signed off at the 4800 grade (R40); its closure
and release 3.0 follow.

<img src="doc/layout.png" width="800" alt="Layout of norwood_pme release 2.0 with its macros and pin groups">

The picture is the final layout of release 2.0 (run R32, commit 9963d31),
drawn by `make picture` from `flow/picture.tcl`, with routing and supply
straps hidden. Release 2.1 keeps every cell, its place and the wires of M6 and
above; [a second picture](doc/layout_eco2.png) (run R37) shows the spare cells
that it uses, highlighted with their group numbers, and its routed nets.

## 1. Parts

The block comes in two parts from one set of sources. The base part holds
16 in-flight migrations; the derivative `norwood_pme_m64` holds 64, the top
of the specification's accepted range, for expanders that keep more page
moves in flight. The derivative has release 2.1's function and register map
exactly, so one driver serves both, and its hand-off views name the cell
`norwood_pme_m64`, so that one chip library can hold both parts. The
following table compares them.

| | Base part `norwood_pme` | Derivative `norwood_pme_m64` |
|---|---|---|
| Slots (`MIGRATIONS`, `CONFIG` bits 7:0) | 16 | 64 |
| Releases | 2.0, 2.1 (metal-only change on 2.0) | 3.0, in progress |
| Macros | 11: 4 cache ways, 4 page buffers, 1 bitmap, 2 descriptor bodies | 13: the same with 4 descriptor bodies, banked by slot bit 5 |
| Cells after synthesis | 58,329 (release 2.0, 769 ps), ceiling 94,000 | 71,174 (frozen RTL, 833 ps), ceiling 134,000 |
| Outline (die box, L without its northeast quarter) | 271.73 x 182.52 µm, 49,595 µm² | 291.49 x 195.48 µm, 56,980.9 µm² |
| Grades | 4800 (1.2 GHz) and 5200 (1.3 GHz) from one layout | 4800 only |
| Sign-off configurations | `norwood_pme{,_5200}.toml`, `norwood_pme_eco2{,_5200}.toml` | `norwood_pme_m64.toml` |
| State | release 2.1 signed off at both grades (R37) | RTL frozen, outline stated, second full pass signed off (R40); closure and release to follow |
| Figures from | R37, commits 9a3dda3 and b9f8d54 | R38 (6fe274f), R39 (0124fb6), R40 (2fafccd) |

## 2. Derivative `norwood_pme_m64` (release 3.0)

The derivative is release 2.1's sources with `MIGRATIONS` at 64: `make
m64-src` applies release 2.1's patches to a copy of the project, renames the
top to `norwood_pme_m64` with 64 slots as its default, and the copy's own
targets then run at the 4800 grade in a build folder of their own
(`m64/m64.mk`). The RTL is frozen at commit 0124fb6, and the outline is
derived from that netlist by the base part's rule. This section gives its
first pass: RTL freeze, floorplan and two full passes to GDS, with every
sign-off failure listed. Closure and the release follow.

What was built:

- The descriptor bodies are banked over four `fakeram_32x46` by slot bit 5.
  The base part's `u_source` and `u_target` stay at module scope and hold
  slots 0 to 31; `gen_upper_bank` holds slots 32 to 63. The one-cycle CAM
  gives each group of 16 slots its own copy of the L1 page register and of
  the L2 page, for a local compare and forward, and matches the copy
  contexts on the one-hot vector (`gen_wide_cam`). Both blocks are empty at
  16 slots, every other term is a constant select, and a slot count other
  than 16, 32 or 64 stops at elaboration.
- The base part is unchanged at every commit: `make base-unchanged`
  compares release 2.0's netlist, placed and final DEF and GDS and release
  2.1's netlist and layout with the checksums of R32 and R37
  (`tests/base_part/release.sha256`), and CI compares the netlists and the
  placed DEF.
- Synthesis gives 71,174 cells and 17,388 registers against the plan's
  estimate of 67,000 and the ceiling of 134,000. The outline at 52% is a die
  of 291.49 x 195.48 µm (56,980.9 µm²), held by a die-area goal in the
  derivative's locked limits (at most 57,000 µm²).
- The floorplan keeps the base part's data flow: page-buffer and cache
  pairs for the south ports, the four descriptor macros and the bitmap in
  one column beside the CAM region. The region (5,001.1 µm² in three boxes
  from the inner corner) holds the table's registers and their cones, found
  by connectivity, through the first placement only; 87.4% of the table's
  flops stay in it, at a density of 56.0% (R38, P9). Pins keep the base
  part's sides, the grid the base part's rule, with 125 spare groups and 8
  scan chains of 2,170 or 2,171 flops.
- The ECO stage of the derivative routes and extracts its functional
  repairs before its shift pass, so that pass reads their wires (the
  weakness of R33, which release 2.0 keeps).
- The bench scales with the slot count that `CONFIG` reports: every slot
  taken with a migrate waiting, a match in every slot (0, 31, 32 and 63
  among them) and reuse up to the highest, release 2.1's clearing cases,
  `ID` read in the first access after every reset, and each domain's reset
  alone and together with every slot taken.

<img src="doc/layout_m64.png" width="800" alt="Layout of norwood_pme_m64 with its macros and pin groups">

The picture is the derivative's final layout of its second full pass, the
layout of R40 (commit 2fafccd), drawn by `make m64-picture`. The CAM region
is not drawn; it lies from the inner corner north along the notch edge and
west over the descriptor column and the cache block.

Runs:

- R38, placements P1 to P9 (`runs/R38.rst`): the CAM copies and the local
  forward took the placed worst slack at SS from -38.5 to -19.2 ps; the CAM
  region on the frozen netlist gave -11.6 ps (target -41.7 ps, 5% of the
  period) with the CAM paths at +64.6 ps.
- R39, first full pass and first whole sign-off (`runs/R39.rst`): P5's
  placement, without the CAM region, to GDS in 5 minutes; `SIGNOFF FAIL`
  with 21 checks passed (setup +35.4 ps, hold +2.6 ps, no router or deck
  violation, die within its goal). Bench, coverage, mutants, gatesim,
  power, ir and the lookup goal failed on the bench's 16-to-32 slot range,
  and record on the missing row.
- R40, second full pass and whole sign-off (`runs/R40.rst`): P9's placement
  to GDS with the views; `signoff run --record` gave `SIGNOFF PASS
  norwood_pme_m64: 30 passed; not applicable: frozen, antenna, levels,
  record`, in about 100 minutes on 8 jobs.
- A clean clone's `make` rebuilt release 2.0 and 2.1 in 633 s with the
  six layout checksums of R32 and R37, then stopped: `make base-unchanged`
  did not yet build release 2.1's netlist, which it compares. With that
  fixed (commit 474025e), `make` went on in the same clone, matched all
  seven checksums and built the derivative to GDS, views and picture in
  427 s, with the same DEF, GDS, LEF and Liberty as R40's layout.

The following table gives the derivative's targets against R40.

| Target | Limit | R40 | Source | State |
|---|---|---|---|---|
| Setup at SS / TT / FF, func | 0 ps | +43.0 / +156.2 / +183.7 ps | sign-off | met |
| Hold at SS / TT / FF, func | 0 ps | +25.9 / +18.0 / +5.1 ps | sign-off | met |
| Hold at SS / TT / FF, shift | 0 ps | +15.2 / +16.2 / +2.7 ps | sign-off | met |
| Placed worst setup at SS before routing | within 5% of the period (-41.7 ps) | -11.6 ps (R38, P9) | flow | met |
| Cells | at most 134,000 | 71,161 (sign-off's count) | sign-off | met |
| Die area at RTL freeze | at most 57,000 µm² | 56,980.9 µm² | sign-off (goal) | met |
| Lookup capacity | 76.8 GB/s | 76.8 GB/s | bench, capacity run | met |
| Hit latency without contention | 6 mclk cycles from the FIFO | at most 6 in every run, both simulators | own check (`make m64-benches`) | met |
| Static IR drop per rail | 3% | 2.27% / 2.49% | sign-off | met |
| Power at the workload, TT | | 96.50 mW | sign-off | measured |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 98.55% and 98.23%; 26 of 30; 19 of 20 | sign-off | met |
| Deliberate faults of DV-2 | caught | 2 of 2 | sign-off | met |
| Signals on M1 to M7, DRC, LVS | | M7, no marker beyond a stock block's | sign-off | met |
| CAM region | about 5,000 µm² at the inner corner | 5,001.1 µm², 56.0%, 87.4% of the table's flops | own check (`make m64-check`) | met |
| Base part unchanged | equal checksums | 7 of 7 | own check (`make base-unchanged`) | met |

Open, not done and weaknesses of the derivative:

- The review of its floorplan (`doc/design_review.rst`, DV-7 to DV-12)
  came after R40. DV-7 (high) stays open: the CAM region's east box takes
  the strip beside the notch's west edge where the base part keeps its
  request FIFO, so the FIFO's storage and head registers spread along the
  notch line and its pointers sit at the west edge; hclk's insertion at SS
  is 179.2 ps with 64.3 ps of skew against the base part's 140.1 and 46.9
  ps. Setup still meets. DV-8 (region reaches the core's north edge, the
  check's test of "at the corner"), DV-9 (spare groups not checked), DV-10
  (pin spacing not checked) and DV-11 (grid pitches not derived again for
  the CAM region's power density) stay open for the closure work.
- The project's own checks on the derivative's layout (hold cells by
  cause, SLVT share, clock report, scan flush, four-state reset and clock
  gate checks) were not run.
- Synthesis gives 71,174 cells, 6.2% over the plan's estimate of 67,000.
- `make signoff` of all five configurations as one command was not run;
  its parts ran apart (R37 for release 2.1, R40 for the derivative).
- The five surviving mutants are the base part's; no port-level test kills
  them (`runs/R40.rst`).

## 3. Release 2.1

Release 2.1 makes `CACHE_ERRORS` (0x094) clearable: a write with `wstrb[0]`
set clears both fields and answers OKAY, a write without it changes nothing,
and `ID` reads 0x504D_0003 (interface specification, Clearing
`CACHE_ERRORS`). It is a metal-only change on release 2.0's layout, signed
off at both grades: `signoff/norwood_pme_eco2.toml` at 1.2 GHz and
`signoff/norwood_pme_eco2_5200.toml` at 1.3 GHz, each with its locked limits.
What changed:

- The RTL change is a patch (`eco/eco2_rtl.patch`), and the bench and
  reference model have one of their own (`eco/eco2_bench.patch`). make
  applies both to a copy of the sources, whose synthesized netlist is the
  equivalence reference. Release 2.0's RTL, constraints and build scripts
  are unchanged, and `make` still rebuilds R32's DEF and GDS byte for byte.
- A clear that kept the events of its own cycle, as `ERR_STATUS` does, took
  65 spare cells and missed setup at SS by 736 ps at 1.3 GHz, because the
  counters lie in the west pin band, beyond every spare group's reach (R36).
  The clear is therefore registered in a spare flop in the write's first
  mclk cycle and forces the counters' synchronous reset in its second, so
  the events registered in the write's two mclk cycles are lost. The
  specification states it (Release 2.1 change record, Known limitations).
- 20 spare cells of groups 052 and 053 carry the change, no cell is added,
  removed, moved or resized, and fill is untouched. 36 nets are routed again
  on M2 to M5 in a scratch session where every other net's wires are fixed
  shapes, and spliced into the layout, so the masks that change are M1 to
  M5 and V1 to V4. M6 and above are release 2.0's.
- The spare flop is a sink of mclk leaf net 32 (insertion 267.8 ps at SS)
  and is on no scan chain, so `clock_tree` is not kept by the frozen check.
- The metal-only stages are general (`eco/spare.mk`, `flow/spare_*.tcl`,
  `scripts/eco_spares.py`, `scripts/def_splice.py`): the next change gives
  its patches, its mapping onto the spares and its settings in an include
  like `eco/eco2.mk`.

The following table compares release 2.0 (R32, signed off in R34 and R35)
with release 2.1 (R37) at each grade. Slack is sign-off's, in picoseconds,
as SS / TT / FF; hold is the same at both grades.

| Figure | Release 2.0 at 1.2 GHz | Release 2.1 at 1.2 GHz | Release 2.0 at 1.3 GHz | Release 2.1 at 1.3 GHz |
|---|---|---|---|---|
| Setup, func | +88.5 / +175.8 / +219.5 | +88.5 / +175.8 / +219.5 | +24.4 / +111.7 / +155.4 | +24.4 / +111.7 / +155.4 |
| Hold, func | +13.6 / +9.3 / +5.9 | +12.8 / +9.3 / +5.9 | same as at 1.2 GHz | same as at 1.2 GHz |
| Hold, shift | +4.4 / +2.6 / +0.5 | +4.4 / +2.6 / +0.5 | same | same |
| Power at the workload, TT | 81.27 mW | 81.27 mW | 84.81 mW | 84.81 mW (at most 91.5) |
| Static IR drop, VDD / VSS | 2.00% / 2.34% | 2.00% / 2.34% | 2.16% / 2.53% | 2.16% / 2.53% |
| Nets routed again | | 36 (goal at most 72) | | 36 |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| Layers changed | | M1 to M5, V1 to V4 | | same |
| Spare cells used | | 20 (16 of group 052, 4 of 053) | | same |
| Spare cells left | 1,800 in 100 groups | 1,680: 575 south-west, 595 south-east, 510 north-west | same | same |
| Hold cells needed at no corner or mode | 470 (19.4%); 124 at 8 ps | 468 (19.3%); 124 at 8 ps | same | same |

The worst functional hold at SS moved to the far tier input
`far_rsp_data[259]`, 0.8 ps below release 2.0's worst, because the tier
inputs' budgets follow the mclk tree's insertion and leaf net 32, which
gained the flop, now arrives 2 ps later at its other 49 sinks (R37).

## 4. Targets and results

The specification's targets at each grade against the measured results of
release 2.1, the layout of R37, are given below. "Sign-off" marks the runs
named in section 5, and "own check" the project's scripts in `scripts/`,
`tests/` and `tb/bench.mk`, run on the same build. Hold, the project's checks
and everything but setup and power are the same layout at both grades.

| Target | Limit | 1.2 GHz | 1.3 GHz | Source | State |
|---|---|---|---|---|---|
| Setup at SS, func | 0 ps | +88.5 ps | +24.4 ps | sign-off | met |
| Hold at SS, TT, FF, func | 0 ps | +12.8 / +9.3 / +5.9 ps | same | sign-off | met |
| Hold at SS, TT, FF, shift | 0 ps | +4.4 / +2.6 / +0.5 ps | same | sign-off | met |
| Frozen base layers, pins, outline, V5 to M9 | unchanged from release 2.0 | 0 changes | 0 changes | sign-off (frozen) | met |
| Cells added, removed, moved, resized | 0 each | 0 | 0 | sign-off (goals) | met |
| Nets routed again | at most 72 (twice the change record's 36) | 36 | 36 | sign-off (goals) | met |
| Equivalence with the patched RTL | proved | 14,617 of 14,617 registers | same | sign-off (equiv, rtl) | met |
| Lookup capacity | 76.8 GB/s; 83.2 GB/s at 1.3 GHz | 76.8 GB/s | 76.8 at the bench's scale, 83.2 GB/s | bench, capacity run | met |
| Hit latency without contention | 6 mclk cycles from the FIFO | at most 6 in every run, both simulators | same | own check (probe bench) | met |
| Static IR drop per rail | 3% | 2.00% / 2.34% | 2.16% / 2.53% | sign-off | met |
| Power at the workload, TT | at most 91.5 mW at 1.3 GHz | 81.27 mW | 84.81 mW | sign-off (goal) | met |
| Hold buffers and delay cells | under 10% of cell area | 1.55% | 1.55% | own check | met |
| Hold cells needed at no corner or mode | under 10% | 468 (19.3%) | same | own check | open (`signoff/pending`) |
| Skew within each domain | 80 ps | 50.8 ps | 50.8 ps | own check | met |
| Insertion delay | 350 ps | 288.4 ps func, 327.3 ps shift | same | own check | met |
| SLVT share | at most 32% | 8.73% | 8.73% | own check | met |
| Outline and boundary | equal to release 2.0's | equal in size, outline, 2,530 pins and every obstruction | same | own check (`make eco2-lef-compare`) | met |
| Starting utilization | 52% | 53.9% (release 2.0's floorplan) | same | own check | open (`signoff/pending`) |
| Macro clock pins | within 50 ps at SS | cache ways 53.2 to 54.4 ps | same | own check | open (`signoff/pending`) |
| Signals on M1 to M7 | M7 | M7 | M7 | sign-off (routing) | met |
| DRC, LVS | no marker beyond a stock block's | none | none | sign-off | met |
| Scan: 8 chains within one flop, shift | | 8 x 1822 or 1823 flops, 3678 cycles without a wrong bit | same | own check | met |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | 98.5% and 98.2%; 26 of 30; 19 of 20 | same | sign-off | met |
| Whole sign-off | SIGNOFF PASS | PASS, 31 passed (R37, `--record`); `--release` PASS, 32 passed (R37) | PASS, 31 passed (R37, `--record`); `--release` PASS, 32 passed (R37) | sign-off | met |
| Both simulators, one stimulus | equal host request counts | 12 of 12 runs equal | 12 of 12 runs equal | own check | met |
| Standard-cell area | at most 9,809 µm² | 10,894.8 µm² (release 2.0's cells) | same | own check | open (`signoff/pending`) |

Flat timing across a hierarchy does not apply, because the block is one flat
level. The SRAMs have typical-only timing views, so every figure on a path
through them is an estimate, and so is every macro power figure. ASAP7
carries no antenna rules, so antennas are not checked (`runs/antenna.rst`).

## 5. Closed and open

Release 2.1's layout is R37: the metal-only stages on release 2.0's final
database, with the mapping of commit a5dcae5. Its sign-off runs ran at
commits 9a3dda3 (record) and b9f8d54 (release), on one build in which
release 2.0's final DEF and GDS equal R32's. Release 2.1 is signed off at
both grades: both release runs passed on a layout whose base layers equal
release 2.0's, and the project's checks passed at both grades. The figures
in sections 3 to 5 come from that layout.

- A clean clone of commit 07d5212 rebuilt release 2.0's final DEF and GDS
  with R32's checksums in 8 min 21 s, and release 2.1's stages from it in
  58 s with the working build's checksums. At commit a540448 `make` in that
  clone built release 2.1 to GDS with views, report and picture (3 min 43 s
  after release 2.0) and gave the same DEF, GDS, LEF and Liberty.
- R37: `signoff run --record` of both configurations gave `SIGNOFF PASS
  norwood_pme_eco2_5200: 31 passed` and `SIGNOFF PASS norwood_pme_eco2: 31
  passed` (antenna and levels not applicable), with frozen at 0 changes in
  ports, pins, pin order, outline, base layers and V5 to M9, no cell added,
  removed, moved or resized, and 36 nets routed again.
- R37: on the same build, `signoff run --release` gave `SIGNOFF PASS
  norwood_pme_eco2_5200: 32 passed; not applicable: antenna, levels` in 75
  minutes and `SIGNOFF PASS norwood_pme_eco2: 32 passed; not applicable:
  antenna, levels` in 72 minutes, side by side, each with the record
  compared and `release` true.
- The project's checks on release 2.1 passed at both grades: hold cells
  1.55% (468 needed at no corner or mode), SLVT 8.73%, clock report 6 of 6
  at each grade with the spare flop as a sink, scan flush of all 8 chains,
  the four-state reset check and the clock gate check on the patched copy,
  the probe bench in both simulators with equal host counts at both grades,
  and the abstract equal to release 2.0's (`make eco2-lef-compare`).
- The review of the change at 769 and 833 ps (`doc/design_review.rst`,
  ECO2-1 to ECO2-8), each row fixed or stated, and the deliberate fault of
  the clear caught by the probe bench (`eco2_clear_register`, in sign-off's
  faults check).
- Mutants and coverage on the patched RTL: 26 of 30 and 19 of 20 caught,
  98.5% and 98.2%; the five survivors are release 2.0's, so no new one.

Open, and listed in `signoff/pending` as the project's own rows with their
best figure and cause, release 2.0's open rows stay with release 2.1's
figures, since a metal-only change keeps every cell:

- standard-cell area, 10,894.8 µm² against at most 9,809 µm²;
- hold cells needed at no corner or mode, 468 (19.3%) against under 10%,
  124 (5.1%) at the repair's 8 ps margin;
- starting utilization, 53.9% of the frozen outline against 52%;
- the two cache way groups of macro clock pins, 3.2 to 4.4 ps over the
  window's 50 ps at SS.

Not done, and weaknesses found:

- `make signoff` from a clean checkout, with all four configurations of
  release 2.0 and 2.1 and the derivative's, was not run: it needs about
  five hours. Its parts ran apart: release 2.0's configurations in R34 and
  R35 on the same DEF and GDS, release 2.1's in R37, the derivative's in
  R40, and every project check above. Its total time is therefore not
  measured.
- The clear loses the events registered in the write's two mclk cycles (up
  to 8 a field), unlike `ERR_STATUS` (R36).
- The spare flop, its five decode gates and the nine forcing gates are not
  tested by scan, and the flop has no reset: all three resets must be
  asserted at power-up (integration notes, Resets).
- The sign-off bench cannot make a cache check event, so only the probe
  bench's parity run and the deliberate fault exercise the clear; no mutant
  of the sign-off draw fell in it.
- The bench does not place `cclk_rst_n` in the write's second mclk cycle.
- Release 2.1's LEF equals release 2.0's in every pin, shape and
  obstruction, but the two supply pins come first in the file.
- The ECO stage of release 2.0 keeps the weakness of R33 (its shift pass
  reads an extraction without the wires that its functional pass changed).
  The metal-only stages extract the spliced layout afresh before timing it,
  and the derivative's ECO stage routes and extracts its functional repairs
  before its shift pass (`ECO_SHIFT_ROUTED`); release 2.0's stage runs as
  before, so its layout is unchanged.

## 6. Release 2.0

Release 2.0 is a new full layout with release 1.2's function, ports, pin
positions and outline, a drop-in replacement signed off at both grades:
`signoff/norwood_pme.toml` at 1.2 GHz with the specification's locked limits,
and `signoff/norwood_pme_5200.toml` at 1.3 GHz with the locked 5200 limits.
`ID` stays 0x504D_0002, since the grade is not visible to software. What
changed:

- Release 1.2's RTL change is part of the sources (`ERR_STATUS.cache_check`,
  `CACHE_ERRORS`), and the bench and reference model are release 1.2's.
- The functional constraints take the mclk period from `MCLK_PERIOD_PS`, and
  every other figure stays in picoseconds at both grades (specification,
  Speed grades, with each exception's reason at 769.23 ps).
  `design_5200.json`, generated by `scripts/grade_design.py`, gives the 5200
  grade's clocks and the bench's hclk phases at 769.23 ps.
- The RTL was retimed at the causes that the placed paths at 769.23 ps named,
  with every port's behaviour unchanged in every cycle and no added stage
  (R29, R30): registered copier requests, a command queue head picked by the
  previous pop, a one-hot tier queue pointer with a copy for each output
  lane, lane copies of the copier's tier bit, a nonzero-syndrome flag and a
  cache-write tag compare registered at L2, and narrowed late route steering.
- Placement times the macro clock pins with the tree's 27 ps lead (R30), and
  the tree stage searches every level of the mclk tree and every drive and
  flavour of the macro group buffers (R31).
- 100 groups of spare gates and a flop, fixed on a 15 um grid, inputs and
  flop clocks tied low, for metal-only changes (specification, Spare cells;
  integration notes, Spare cells).
- The tier and west pins and the macros keep release 1.2's places, so the
  LEF abstract equals release 1.2's in size, outline and all 2,530 pins
  (`make lef-compare`, R31).

Placed timing at SS went from -121.2 ps (481 failing ends, release 1.2's RTL
at 769 ps, R28) to -17.4 ps (14 ends) through the RTL attempt (R29) and the
placement attempt (R30), inside the gate of -38 ps, and global route showed
no overflow. No threshold-voltage attempt was needed: SLVT is 8.73% of the
cells.

The following table compares release 1.2 (R23, R25, R27) with release 2.0
(R32, rebuilt byte for byte and signed off again in R34) at each grade. Slack
is sign-off's, in picoseconds; the release 2.0 figures at 1.2 GHz come from
the whole 1.2 GHz runs and the project's checks at that grade. The hold cells
needed at no corner or mode come from the hold cell check as fixed in R33;
release 1.2's figure is from the check before the fix.

| Figure | Release 1.2 (1.2 GHz) | Release 2.0 at 1.2 GHz | Release 2.0 at 1.3 GHz |
|---|---|---|---|
| Setup, func, SS / TT / FF | +15.1 / +146.5 / +207.6 | +88.5 / +175.8 / +219.5 | +24.4 / +111.7 / +155.4 |
| Hold, func, SS / TT / FF | +16.2 / +12.7 / +4.3 | +13.6 / +9.3 / +5.9 | +13.6 / +9.3 / +5.9 |
| Hold, shift, SS / TT / FF | +8.1 / +6.5 / +1.2 | +4.4 / +2.6 / +0.5 | +4.4 / +2.6 / +0.5 |
| Hold cells (share of standard-cell area) | 2,147 (1.54%) | 2,423 (1.55%) | 2,423 (1.55%) |
| Hold cells needed at no corner or mode | 359 (16.7%, check before the fix) | 470 (19.4%); 124 (5.1%) at the repair's 8 ps margin | same |
| Spare cells | none | 100 groups, 1,800 cells, 193.9 µm² | same |
| Power at the workload, TT | 80.4 mW | 81.3 mW | 84.8 mW (at most 91.5) |
| Energy per mclk cycle | 67.0 pJ | 67.7 pJ | 65.2 pJ |
| Static IR drop, VDD / VSS | 1.73% / 2.04% | 2.00% / 2.34% | 2.16% / 2.53% |
| Standard-cell area, spares apart | 10,321.6 µm² | 10,894.8 µm² | 10,894.8 µm² |
| SLVT share of cells | 4.62% | 8.73% | 8.73% |
| mclk insertion, SS, func / shift (latest flop) | 299.8 / 340.8 ps | 288.4 / 327.3 ps | 288.4 / 327.3 ps |
| Worst skew within a domain (flops, SS) | 40.0 ps | 50.8 ps | 50.8 ps |
| Macro clock pins ahead of the mean flop | 3 of 6 groups short of 27 ps at FF | FF 28.1 to 36.7 ps, all in; SS 22.5 to 39.4 ps, cache ways 53.2 to 54.4 ps (over 50) | same |
| Scan chains | 7 x 1811 and 1 x 1812 flops | 8 x 1822 or 1823 flops | same |

The area that release 2.0 adds against release 1.2 is stated apart: the
retiming and synthesis at 769 ps add about 560 um² to the scan netlist at
the floorplan (9,852.8 against 9,289.4 um²), and the spare cells 193.9 um²,
which every figure above counts apart.

Release 2.0's layout is R32, built from commit 9963d31, with its views
committed in d533ae9. R34 rebuilt it from a clean checkout of 694c4dd, byte
for byte, with `make signoff SIGNOFF_ARGS=--record` as one command in 162
minutes (`SIGNOFF PASS norwood_pme_5200: 30 passed`, `SIGNOFF PASS
norwood_pme: 30 passed`, `make signoff: PASS`), and R35 ran the release bars
on that build (`SIGNOFF PASS ... 31 passed` at each grade, `release` true).
R33 fixed the project's hold cell check, which had clocked no register
behind a clock gate in shift mode. Release 2.0 stays buildable from every
commit of release 2.1 (`make` builds it first) and from 32ff304, and its
figures in this section come from R32's layout as R34 and R35 ran it.

## 7. Release 1.2 and earlier

Release 1.2 added `ERR_STATUS.cache_check` and `CACHE_ERRORS` (0x094) as an
all-layer ECO on release 1.1's layout, with `ID` 0x504D_0002 (runs R23 to
R26). It stays buildable from its commit 457e3af: `git checkout 457e3af &&
make` builds release 1.1 and then its ECO (`make eco1-layout`), and `make
signoff` there checks both. Its last open item ran in R27: `make signoff` as
one command on a fresh clone of 457e3af, with no lock beside it, gave
`make signoff: PASS` with `SIGNOFF PASS norwood_pme: 30 passed` and
`SIGNOFF PASS norwood_pme_eco1: 31 passed` (the lock check N/A, since the
lock now describes release 2.0), in 2 h 45 min, and rebuilt the layouts of
R23 with equal checksums. Release 1.1 stays buildable from 4920448 (layout)
and 219789f (R21), release 1.0 from 9f7a540 and 6847d45. The ECO scripts
stay as the block's tools for the next change (`eco/eco.mk`,
`flow/eco_*.tcl`, `scripts/eco_cones.py`, `scripts/eco_frozen.py`).

## 8. Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: units, lookup pipeline, memories, clocks and speed grades, resets, scan, floorplan, spare cells, grid, clock structure, derivations, and the derivative `norwood_pme_m64` |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet |
| `doc/protocol.rst` | the two protocol models and the rules they settled (included in the specification) |
| `doc/integration.rst` | integration notes: clock pins and insertion, the mclk-cclk rule, resets, scan, spare cells, power and feed points, the notch, port budgets, and the derivative's cell, outline, pins and grid |
| `doc/design_review.rst` | review findings with the test, run or deliberate fault that covers each |
| `runs/README.rst` | the table of runs, with a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## 9. Tools and commands

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists, with OpenROAD, KLayout, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make test` | the test that CI runs (`.ci/run`), every step of both parts in one make, side by side. The base part: the check that `design_5200.json` is current, `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage` at 1.2 GHz, each a run of its own, and `--only design,bench` at 1.3 GHz, `--only design,bench` of both release 2.1 configurations on the patched copy, the probe bench in both simulators with the host count check, the flow through placement at 1.3 GHz, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, the floorplan and scan check, and the checksums of both releases' netlists and of the placed DEF. The derivative: `signoff run --only design,bench`, `--only mutants` and `--only coverage` of `norwood_pme_m64`, its flow through placement with the floorplan check in its derivative mode, the equivalence of its placed netlist with its RTL and `signoff run --early` on its placed design. `CI_JOBS` and the `CI_*_JOBS` variables set the cores |
| `make` | synthesis, the layout flow to GDS at 1.3 GHz, the hand-off views and the picture of release 2.0, then release 2.1 (the patched copy and its synthesis, the metal-only stages to GDS, its views, change report and picture, `make eco2`), the checksums of both releases (`make base-unchanged`), and the derivative to GDS with its views and picture (`make m64`) |
| `make views`, `make views-update` | the hand-off views in `build/pnr/views/` (GDS, LEF, Liberty at SS, TT and FF for both modes, netlist, SPEF, each mode's SDC), and the copy of LEF and Liberty into `views/` |
| `make signoff` | everything above, the project's checks on release 2.0 at both grades (hold cells by cause, Vt share, clock report, scan flush, four-state reset check, clock gate check, probe bench and host count in both simulators, the comparison of the LEF abstract with release 1.2's), the same checks on release 2.1 (its abstract compared with release 2.0's), the derivative's layout, views, floorplan check and probe benches, and the whole sign-off of release 2.0's and 2.1's four configurations, two at a time on `SIGNOFF_JOBS` cores each, then the derivative's; it names every failed step. `SIGNOFF_ARGS=--record` records the runs. Never run it with `make -n`, since its recipe calls make |
| `make lef-compare`, `make pin-positions` | the boundary comparison with release 1.2's abstract, and the pin table taken from it (both read release 1.2's commit, so they need the history) |
| `make design-5200` | writes `design_5200.json` from `design.json` |
| `make hold-replay` | an analysis: repeats the ECO stage's hold repair on the routed database and prints the hold slack of `REPLAY_PINS` after each step (R33) |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make eco2`, `spare-layout`, `spare-views-update`, `spare-report`, `eco2-*` | release 2.1: the metal-only stages (`eco/spare.mk`) with release 2.1's settings (`eco/eco2.mk`), the copy of its LEF and Liberty into `views/eco2/`, the touched nets' lengths and slack at both grades, and its project checks |
| `make m64`, `m64-src`, `m64-synth`, `m64-place`, `m64-check`, `m64-gds`, `m64-views`, `m64-picture` | the derivative `norwood_pme_m64` (`m64/m64.mk`): its copy of the sources, synthesis, layout stages, floorplan check, GDS, hand-off views in `build/m64/src/build/pnr/views/` (committed copies in `views/m64/`) and picture |
| `make m64-benches`, `m64-equiv`, `m64-early`, `m64-signoff-rtl` | the derivative's probe bench in both simulators with the host count, the equivalence of its placed netlist, its early sign-off, and its RTL's sign-off bench, mutants and coverage |
| `make base-unchanged` | rebuilds and compares the base part's netlists and layouts with `tests/base_part/release.sha256` |
| `make eco-src`, `eco-layout`, ... | the all-layer ECO tools of release 1.2 for a change given as `ECO_PATCHES` (`eco/eco.mk`) |

`make test` passed in a clean clone with an empty HOME at commit f4dd65f in
1,027 s (17 min 7 s), with other layout runs on the machine. Every step of
both parts is a target of one make, so the layouts, their equivalence and
the early sign-off run beside the benches. The run took 9,565 s of processor
time, 9.3 cores on average, and the machine's 15 cores stayed busy until the
last Verilator builds ended. The table below gives the end of each part of
that run, in seconds from its start.

| Part | Ended at (s) |
|---|---|
| Synthesis of release 2.0, release 2.1 and the derivative | 26 |
| The derivative's placement and its equivalence | 182 |
| Release 2.0's placement and its equivalence | 282 |
| Release 2.0's lock, design, bench and coverage at 1.2 GHz, and its bench at 1.3 GHz | 539 |
| Probe bench in both simulators | 560 |
| Early sign-off of the derivative and of release 2.0 | 655 and 708 |
| Release 2.0's mutants | 749 |
| Release 2.1's bench at both grades, and the derivative's bench | 882 |
| The derivative's coverage | 934 |
| The derivative's mutants | 1,026 |

The longest path is the derivative's mutants. Their bench is a Verilator
build whose largest C++ file (15 MB) compiles on one core, in 811 s during
that run. The derivative's sign-off bench, of the same size, took 665 s with
one other build beside it at commit e028fd5. The 53 mutants and their proofs
then took 146 s on 12 cores. The limit is 20 minutes. At commit 474025e the
two parts ran as two make jobs, so release 2.0's placement waited for its
benches, and the run took 1,173 s while the deliberate faults of R40's
sign-off ran beside it for its first 10 minutes. Before the derivative it
passed at f33cc45 in 922 s. Before release 2.1 it passed at ac24036 in 923 s
and at 1b4e904 in 740 s.

`build/` is where every result goes. Point it at a scratch disk with a
symbolic link before the first run.
