# Norwood-PME

Norwood-PME is the page migration and remap engine of a two-tier CXL memory
expander, in ASAP7. Host request headers arrive on hclk (1.0 GHz), are remapped
from a host page to a device frame through a four-way remap cache, and leave on
the near or far DDR5-4800 tier port on mclk (1.2 GHz). A migration copies a
4 KB page line by line from its source frame to its destination frame while
host traffic to the page goes on, and software starts migrations and reads
their completions over AXI4-Lite on cclk (600 MHz). The block is one flat level
of about 54,000 cells and 11 SRAM macros, 10 of them behind access clock gates, on an L-shaped outline, with 8 scan
chains on scan_clk (100 MHz). Release 1.2 is the current release.

<img src="doc/layout_eco1.png" width="800" alt="Layout of norwood_pme release 1.2 with its macros and pin groups">

The picture is the final layout of release 1.2, the ECO on release 1.1 (run
R23), drawn by `make eco1-picture` from `flow/picture.tcl`, with routing and
supply straps hidden. `doc/layout.png` is release 1.1's (run R20).

## 1. Release 1.2

Release 1.2 is the block's first functional change, made as an ECO on the
signed-off release 1.1 layout. A cache way whose check bits give a non-zero
syndrome is treated as empty and refetched, and release 1.1 recorded nothing
of it. Release 1.2 adds:

- `ERR_STATUS` bit 1 `cache_check`, RW1C with the rules of bit 0;
- `CACHE_ERRORS` at 0x094, read-only, cleared by `mclk_rst_n`: single-bit
  events in bits 15:0 and multi-bit events in bits 31:16, each saturating at
  0xFFFF;
- `ID` 0x504D_0002.

The interface specification (Registers, and Cache check events) gives the
registers, which reads count and the behaviour at a clear and at saturation,
and the specification's Releases section the revision table. Release 1.1's RTL, bench, reference model,
constraints and layout scripts are unchanged, so `make` still builds release
1.1. The change is two patches in `eco/` (`eco1_rtl.patch`, and
`eco1_bench.patch` for the bench and model), which `make eco1-src` applies to
a copy of the project under `build/eco1/src`.

The ECO is scripted on release 1.1's final database (`flow/eco1_*.tcl`, run
by `eco/eco1.mk`, each stage saved and restarted from its checkpoint):

1. The patched RTL is synthesized with the release's script and settings, and
   compared with the release's netlist register by register
   (`scripts/eco_cones.py`: random simulation, and a SAT proof of every
   point it finds equal). It found 41 new and 37 changed registers
   (`axi_rdata`, `axi_rresp`, `axi_bresp`, the ERR_STATUS clear), and proved
   every other register equal.
2. Their fan-in cones (1,011 gates) and the 41 new registers, as scan flops,
   go into the database, and 482 cells of the release's old cones that
   nothing else reads are swept.
3. The new cells are placed at the mean of their neighbours and legalized with
   every release cell locked. Each new flop joins the nearest leaf of the mclk
   tree, and goes into a scan chain in front of an mclk flop, so the chains
   become 7 x 1811 and 1 x 1812 flops.
4. The new and changed nets are routed incrementally, then slew, setup and
   hold are repaired with the release's cells held and locked, fill is placed
   again, and the GDS and views are written.

Release 1.2 is an all-layer ECO, because release 1.1 has no spare cells. Spare
cells for later metal-only changes are an open item (`signoff/pending`).

The ECO has its own sign-off configuration, `signoff/norwood_pme_eco1.toml`,
with the locked limits of the top level after the ECO (equal to the
release's), a `[frozen]` table whose start is release 1.1's final DEF, and its
own targets as goals.

The release 1.1 layout did not move. A clean build at commit e3296e2, before
the ECO, and a clean clone of commit 2e6fa36, after it, gave the same release
files, and the clone gave the same ECO files as the working build (SHA-256):

| File | Before the ECO | After the ECO (clean clone) |
|---|---|---|
| `build/pnr/final.def` | `e33124770f77…` | `e33124770f77…` |
| `build/pnr/final.gds` | `2f243cf6e97a…` | `2f243cf6e97a…` |
| `build/eco1/pnr/final.def` | | `ca3361ba60b7…` |
| `build/eco1/pnr/final.gds` | | `5fcd17996e55…` |

The GDS merge writes no dates since commit ebc81cf; before it, two builds of
one DEF gave GDS files that differed only in their dates. The full checksums
are in `runs/R23.rst`.

The following table compares release 1.1 (R21, R24) with release 1.2 (R23 and
its whole sign-off, R25). Slack is sign-off's, in picoseconds.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Cells added / removed / moved (sign-off's frozen check) | | 1,310 / 482 / 0 |
| Nets rerouted (sign-off's frozen check) | | 3,536 |
| Setup, func, SS / TT / FF | +10.0 / +147.2 / +207.5 | +15.1 / +146.5 / +207.6 |
| Hold, func, SS / TT / FF | +16.1 / +12.4 / +4.4 | +16.2 / +12.7 / +4.3 |
| Hold, shift, SS / TT / FF | +7.9 / +5.9 / +0.1 | +8.1 / +6.5 / +1.2 |
| Hold cells (share of standard-cell area) | 2,138 (1.54%) | 2,147 (1.54%) |
| Hold cells needed at no corner or mode, judged alone | 347 (16.2%) | 359 (16.7%) |
| Power at the workload, TT | 80.7 mW | 80.4 mW |
| Static IR drop, VDD / VSS | 1.76% / 2.07% | 1.73% / 2.04% |
| Standard-cell area (sign-off) | 10,240.2 µm² | 10,321.6 µm² |
| Placed cells (sign-off) | 66,276 | 67,104 |
| mclk insertion, SS, func / shift | 299.8 / 340.8 ps | 299.8 / 340.8 ps |
| Worst skew within a domain (flops) | 40.0 ps | 40.0 ps |
| Scan chains | 8 x 1806 flops | 7 x 1811 and 1 x 1812 flops |

The ECO's own targets, derived in R23 from the patch's size (1,011 gates and
41 registers in the resynthesized cones, and 498 cells of the release's
cones that nothing else reads), are goals of its sign-off configuration:

| ECO target | Bound | Measured (R25) | State |
|---|---|---|---|
| Cells moved | at most 0 | 0 | met |
| Cells added | at most 1,580 (the cones' 1,052 cells and half again for repair) | 1,310 | met |
| Cells removed | at most 550 (the release's 498 exclusive cone cells and a tenth) | 482 | met |
| Nets rerouted | at most 5,000 (7% of the block's nets) | 3,536 | met |
| Frozen ports, pins, pin order, outline, placement, clock tree | no change but the listed | 41 added registers and 482 removed cells, each listed | met |

Release 1.1 stays buildable: `make` builds it first, and its configuration
`signoff/norwood_pme.toml` passed its whole sign-off again on the rebuilt
layout (R24).

## 2. Release 1.1

Release 1.1 is the recovery pass on release 1.0: hold cells, power and area,
with function, ports, port budgets, the frozen outline and every specification
target as in 1.0. Its layout is that of run R20, built from commit 4920448,
with its LEF and Liberty views committed in 2407fd9. A fresh clone of commit
219789f rebuilt it with `make signoff` (run R21):

- every project check passed: hold cells (1.54% of standard-cell area), Vt
  share, clock report (6 of 6), scan flush, four-state reset check, probe
  bench (12 of 12 runs), four-state bench (12 of 12 runs), clock gate check
  (11 of 11 runs);
- its sign-off step was given `--record --release` together, which the
  sign-off command refuses (`make signoff: FAIL: signoff(SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your own)`),
  so the whole sign-off was run again on the same build with `--record` alone,
  and gave `SIGNOFF PASS norwood_pme: 30 passed; not applicable: frozen,
  antenna, levels, record`;
- the release run, `signoff run signoff/norwood_pme.toml --release`, on the
  same build (pulled to commit ad2d2be) gave `SIGNOFF PASS norwood_pme: 31
  passed; not applicable: frozen, antenna, levels` (run R22).

What changed against release 1.0:

- Hold repair mends only the ends that miss its margin, runs at the ECO on
  extracted wires, and alone may use the delay cells (R18, R19, R20). R14's
  repair also padded ends that met hold, and its setup repair sized 2,679
  buffers down to delay cells.
- The macros of the cache ways, page buffers and copied bitmaps are clocked
  through access clock gates behind their wrappers (commit dbfd891), because
  the macro views charge 2.69 pJ on every clock cycle whatever the access. The
  descriptor macros keep a free-running clock, because the locked probe bench
  flips a descriptor bit on that clock (review finding CG-2). The tree stage
  hangs each gate's clock pin on the tree in place of the macro pin.
- The ECO repairs the slew of the scan enable tree, and times the shift mode's
  hold at FF alone, as sign-off counts its port budgets (R20).
- `make test` also runs the probe bench in Verilator, and `make signoff` the
  macro clock gate check.

The following table compares the two releases. Figures of 1.0 are those of
R14 to R16, and figures of 1.1 those of R20 and R21. Slack is sign-off's, in
picoseconds.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold cells (share of standard-cell area) | 7,761 (4.54%) | 2,138 (1.54%) |
| Hold cells needed at no corner or mode, judged alone | 7,658 | 347 (16.2%) |
| Standard cells (area) | 68,913 (10,324.6 µm²) | 66,276 (10,240.2 µm²) |
| Power at the workload, TT | 100.4 mW | 80.7 mW |
| Macros (views + Memories table) | 42.1 + 27.0 mW | 23.1 + 27.0 mW |
| Sequential / clock / combinational | 18.7 / 8.7 / 3.9 mW | 18.6 / 8.3 / 3.8 mW |
| Setup, func, SS / TT / FF | +17.2 / +147.4 / +205.0 | +10.0 / +147.2 / +207.5 |
| Hold, func, SS / TT / FF | +38.1 / +23.8 / +13.3 | +16.1 / +12.4 / +4.4 |
| Hold, shift, SS / TT / FF | +33.9 / +23.8 / +13.3 | +7.9 / +5.9 / +0.1 |
| mclk insertion, SS, func / shift | 269.2 / 308.3 ps | 299.8 / 340.8 ps |
| Worst skew within a domain (flops) | 38 ps | 40 ps |
| Macro clock pins ahead of the flops, SS | 3 of 6 groups outside the window | 17.6 to 53.3 ps (R20, flow report); 3 of 6 groups short of 27 ps at FF |
| Static IR drop, VDD / VSS | 2.00% / 2.35% | 1.76% VDD, 2.07% VSS |

Release 1.0 stays buildable from its commits: its layout from 9f7a540, its
clean-checkout run from 6847d45 (R16) and its README from 9ff67ba.

## 3. Closed and open

Closed in 1.2, on the layout of R23 built from commit ce88abb and run again
unchanged at 5e591fe:

- the new registers behave as specified in both simulators: the probe bench
  passes 12 of 12 runs in Verilator and in the four-state simulator, and both
  accept the same number of host requests in every run (`make
  eco1-host-count`);
- the ECO's whole sign-off with `--record` (R25, commit 2e6fa36: `SIGNOFF
  PASS norwood_pme_eco1: 31 passed; not applicable: antenna, levels,
  record`) and its release run (R26, commit 33c12df: `SIGNOFF PASS
  norwood_pme_eco1: 32 passed; not applicable: antenna, levels`, release
  true), with the frozen keeps and the ECO's targets;
- release 1.1's whole sign-off on the rebuilt layout (R24, commit 2e6fa36:
  `SIGNOFF PASS norwood_pme: 31 passed; not applicable: frozen, antenna,
  levels`), whose final DEF and GDS did not change;
- the project's checks on the ECO layout: hold cells 1.54% (at most 2.0%),
  SLVT 4.62%, clock report 6 of 6, scan flush, four-state reset check on the
  patched RTL, clock gate check.

Closed in 1.1: the whole sign-off and the release run (R21, R22), the
hold-cell share, the power at the workload (80.7 mW, target at most 95.4 mW),
hold at SS, TT and FF in both modes with the 8 ps uncertainty.

Open, and listed in `signoff/pending` as the project's own rows with their
best figure, cause and attempts:

- Standard-cell area: 10,240.2 µm² in release 1.1 against at most 9,809 µm²,
  and release 1.2 adds its cones. The best trial reached 10,149.6 µm² (R19).
  About 7,000 rebuffers (515 µm²) of setup repair remain, with setup within
  10 ps of zero at SS, and three attempts to give slack for area did not lower
  it (R19).
- Hold cells needed at no corner or mode: 347 (16.2%) in release 1.1 and 359
  (16.7%) in release 1.2, against under 10% of the hold cells, the best of any
  layout (R19's trials gave 21.7% to 66.2%). Strings of two or more delay
  cells share their margin, and cells placed for the ECO's 8 ps margin are
  judged against zero. No trim stage was run.
- Spare cells: release 1.1 has none, so release 1.2 is an all-layer ECO.
  Release 2.0 places 100 groups of spare gates and a flop for later
  metal-only changes (specification, Spare cells).
- The release 1.1 bench's draw-order fault (below), listed and not fixed in
  the locked bench; the release 1.2 bench patch fixes it.

Not run: `make signoff` from a clean checkout as one command for both
configurations. Its parts ran separately at the commits named here: the
clean clone built both layouts with `make` and reproduced their checksums,
the project's checks on both layouts ran in the working build, and each
configuration's whole sign-off ran on that build (R24, R25, R26).

Three of the six macro clock pin groups miss their window of 27 ps at FF by
1.3 to 11.8 ps by the tree stage's estimate. The tree's levels are about 20
ps apart at FF, and no tap within reach lands them in the window with the
gate's stage (R20). Hold repair pads those inputs.

## 4. Targets and results

The specification's targets against the measured results of release 1.2, the
ECO layout of R23, are given below. "Sign-off" marks the whole `signoff run
signoff/norwood_pme_eco1.toml` of R25, and "own check" the project's scripts
in `scripts/`, `tests/`, `tb/bench.mk` and `eco/`, run on the ECO layout and
the patched copy in the working build at commit 2e6fa36.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, func | 0 ps | +15.1 ps at SS (TT +146.5, FF +207.6) | sign-off | met |
| Hold at SS, TT, FF, func | 0 ps | +16.2 / +12.7 / +4.3 ps | sign-off | met |
| Hold at SS, TT, FF, shift | 0 ps | +8.1 / +6.5 / +1.2 ps | sign-off | met |
| Lookup capacity | at least 76.8 GB/s | 76.8 GB/s | bench, capacity run | met |
| Hit latency without contention | 6 mclk cycles from the FIFO | at most 6 in every run, both simulators | own check (probe bench) | met |
| Cells | planned 47,000 (ceiling 94,000) | 54162 in sign-off's size check | sign-off | planned size corrected to 54,000 in the specification |
| Static IR drop per rail | 3% | 1.73% VDD, 2.04% VSS | sign-off | met |
| Hold buffers and delay cells | under 10% of cell area (2.0% for this release) | 1.54% | own check | met |
| Skew within each domain | 80 ps | 40.0 ps | own check | met |
| Insertion delay | 350 ps | 299.8 ps func, 340.8 ps shift (mclk, SS) | own check | met |
| SLVT share | at most 32% | 4.62% | own check | met |
| Outline | frozen 3:2 box less its northeast quarter, at most 49,600 µm² | 271.73 x 182.52 µm, 49,595 µm² | sign-off goal | met |
| Signals on M1 to M7 | M7 | M7 | sign-off (routing) | met |
| DRC, LVS | no marker beyond a stock block's | none | sign-off | met |
| Scan: 8 chains within one flop, shift | | 7 x 1811 and 1 x 1812 flops shifted 3656 cycles without a wrong bit | own check | met |
| Coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 98.5% and 98.1%; 27 of 30; 19 of 20 | sign-off | met |
| Power at the workload | at most 95.4 mW | 80.4 mW | sign-off | met |
| Both simulators, one stimulus | equal host request counts in every run | 12 of 12 runs equal | own check (`make eco1-host-count`) | met |

Flat timing across a hierarchy does not apply, because the block is one flat
level. The SRAMs have typical-only timing views, so every figure on a path
through them is an estimate, and so is every macro power figure. ASAP7
carries no antenna rules, so antennas are not checked (`runs/antenna.rst`).

## 5. Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: units, lookup pipeline, memories, clocks, resets, scan, floorplan, grid, clock structure, derivations |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet |
| `doc/protocol.rst` | the two protocol models and the rules they settled (included in the specification) |
| `doc/integration.rst` | integration notes: clock pins and insertion, the mclk-cclk rule, resets, scan, power and feed points, the notch, port budgets |
| `doc/design_review.rst` | review findings with the test, run or deliberate fault that covers each |
| `runs/README.rst` | the table of runs, with a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## 6. Tools and commands

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists, with OpenROAD, KLayout, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make test` | the test that CI runs (`.ci/run`): `signoff run --only lock,design,bench,mutants,coverage` on release 1.1, the probe bench in Verilator (`make bench-probes`), the ECO's `signoff run --only lock,design,bench,mutants` and probe bench on the patched copy (`make ci-eco1`), the flow through placement, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, and the floorplan and scan check |
| `make` | release 1.1 (synthesis, the layout flow to GDS, the hand-off views and the picture), then the ECO of release 1.2 on its final database with its views and picture |
| `make views` | the hand-off views in `build/pnr/views/`: merged GDS with the SRAMs as outlines, LEF abstract with the L outline, Liberty at SS, TT and FF for the functional and shift modes, netlist, SPEF and each mode's SDC |
| `make views-update` | copies a new build of the LEF and Liberty views into `views/`, which is committed |
| `make signoff` | everything above, the project's checks on both layouts (hold cells by cause, Vt share, clock report, scan flush, four-state reset check, probe bench in both simulators, clock gate check, and for the ECO the host count check), and the whole sign-off of both configurations; it names every failed step at the end. `ECO_SIGNOFF_ARGS=--record` records the ECO's run |
| `make clock-gates` | the macro clock gate check: the bench in Verilator with a checker on each gated macro clock pin (a step of `make signoff`) |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make eco1-src` | applies `eco/eco1_rtl.patch` and `eco/eco1_bench.patch` to a copy of the project in `build/eco1/src`, where every release target runs (`make -C build/eco1/src bench-probes`) |
| `make eco1-layout` | the ECO stages on release 1.1's final database: cone comparison, netlist edit, placement, clock and scan, incremental route, repair and fill, GDS in `build/eco1/pnr/` |
| `make eco1-views`, `eco1-views-update` | the ECO layout's hand-off views, and the copy of its LEF and Liberty into `views/eco1/` |
| `make eco1-frozen-update` | writes the frozen exceptions of the ECO's sign-off (`signoff/norwood_pme_eco1_frozen.toml`) from the netlist stage's report |
| `make eco1-bench-probes`, `eco1-bench-4state`, `eco1-host-count` | the probe bench of the patched copy in both simulators, and the comparison of their host request counts |

`make test` runs the release's and the ECO's bench groups side by side
(`make ci-benches`), which took 13 min 48 s in a clean clone at commit
a8c4757, with a whole sign-off running beside it. The whole of `make test`
was not timed after the ECO's steps were added.

`build/` is where every result goes. Point it at a scratch disk with a
symbolic link before the first run.

## 7. Known weaknesses

Weaknesses found by the tests, the probes, the review or reading, which no
check fails on:

- The release 1.1 bench's workload and random runs accept different numbers
  of host requests in Verilator and in the four-state simulator, because its
  traffic generator draws the line and the read or write choice of a request
  as two arguments of one call (`send_random` in `tb/norwood_pme_tb.sv`),
  which Verilator evaluates from right to left and the four-state simulator
  from left to right (workload: 2,748 against 2,760 requests). The bench is
  locked, so the fault is listed in `signoff/pending`. The release 1.2 bench
  patch takes every such pair of draws in separate statements, and both
  simulators then accept the same requests in all twelve runs.
- `CACHE_ERRORS` counts reads of failing ways, not failing words: a bad word
  counts at every read of its set until it is rewritten, and one failing word
  in a busy set saturates its field in about 55 µs (review finding ECO-2).
  `ERR_STATUS.cache_check` shows presence.
- A word that a write replaces in the read's L3 cycle is counted, although
  the lookup uses the written entry. The specification states it, and no
  directed test makes that case (ECO-3).
- For two mclk cycles after `cclk_rst_n` is released an event is counted but
  sets no `ERR_STATUS` bit, as for `desc_parity` since release 1.0 (ECO-4).
- The sign-off bench sees only the ports and cannot make a check-bit error, so
  the new logic's deliberate fault and mutant survivor 28 (one way's
  syndrome weight decoded wrongly) are caught by the probe bench's parity run
  alone, which runs in CI. The ECO's configuration carries only the fault of
  its new logic; release 1.1's eleven faults stay with its own configuration.
- The power check adds the Memories table's per-macro power (27.0 mW) to each
  macro's Liberty power, so the workload figure counts the macros twice.
- A fault in a macro clock gate that keeps the function (an enable stuck at 1)
  is caught only by `make clock-gates`, not by sign-off's bench or its
  mutants (review finding CG-4).
- The hit latency from the FIFO head and the descriptor parity run need
  probes inside the design, which sign-off's bench does not allow. They run in
  the probe bench, now in CI as well.
- The abstract's SIZE is the whole 3:2 box. A floorplanner sees the notch as
  free only when the chip's technology LEF defines an OVERLAP layer.
- The equivalence check ends a real deep fault as "no answer" after five
  minutes rather than with a trace; the make target fails on it either way.
- The protocol models leave out the second copy context, cache ways and
  sets, resets and the request FIFO (`doc/protocol.rst`).
