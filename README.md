# Norwood-PME

Norwood-PME is the page migration and remap engine of a two-tier CXL memory
expander, in ASAP7. Host request headers arrive on hclk (1.0 GHz), are remapped
from a host page to a device frame through a four-way remap cache, and leave on
the near or far DDR5-4800 tier port on mclk (1.2 GHz). A migration copies a
4 KB page line by line from its source frame to its destination frame while
host traffic to the page goes on, and software starts migrations and reads
their completions over AXI4-Lite on cclk (600 MHz). The block is one flat level
of about 54,000 cells and 11 SRAM macros on an L-shaped outline, with 8 scan
chains on scan_clk (100 MHz).

<img src="doc/layout.png" width="480" alt="Routed layout of norwood_pme">

The picture is the routed layout (`make picture`, from `flow/picture.tcl`) of
the run named in section 2.

## 1. Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: units, lookup pipeline, memories, clocks, resets, scan, floorplan, grid, derivations |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet |
| `doc/protocol.rst` | the two protocol models and the rules they settled (included in the specification) |
| `doc/integration.rst` | integration notes for the chip team |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `runs/README.rst` | the runs table and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## 2. Status

The layout and its figures come from run R8 of `runs/README.rst`, built from
commit 2efeff9 (the scripts are unchanged since). The design is **not signed
off**: the last whole sign-off run (R8) passed 26 checks and failed ir and
slack, which stand in `signoff/pending` with the project's own clock report;
a rerun of those two checks with the rows in place ends with both open. The RTL is frozen at commit 05eff05; later RTL changes
need a reason from a report, a review or a failing test.

The specification's targets against the measured results are given below. A
figure marked "sign-off" comes from `signoff run` on R8; "own check" from the
project's scripts in `scripts/` on the same layout.

| Target | Limit | Measured (R8) | Source | State |
|---|---|---|---|---|
| Setup at SS, func (mclk 833.33 ps, cclk, hclk) | 0 ps | +3.4 ps at SS (TT +157.7 ps) | sign-off | met |
| Hold at SS, TT, FF, func | 0 ps | +49.0 / +32.5 / +20.4 ps | sign-off | met |
| Hold at SS, TT, FF, shift | 0 ps | -88.8 ps (57 FIFO head endpoints) | sign-off | open |
| Lookup capacity | at least 76.8 GB/s | 76.8 GB/s | bench, capacity run | met |
| Memory and host throughput (workload) | reported | 123.2 and 62.7 GB/s | bench, workload run | reported |
| Cells | planned 47,000 (ceiling 94,000) | 53,861 after synthesis, MIGRATIONS = 16 | synthesis | planned size corrected to 54,000 in the specification |
| Static IR drop per rail | 3% | 3.77% VDD, 3.71% VSS | sign-off | open |
| Hold buffers and delay cells | under 10% of cell area | R8: 6.17% (10,622 cells) from the shift sessions; the report by cause did not finish. R3: 3.55% | own check | not run on R8 |
| Skew within each domain | 80 ps | 34 ps at most (registers) | own check | met |
| Insertion delay | 350 ps | 357 ps mclk func SS, 381 ps shift SS | own check | open |
| SLVT share | at most 32% | 5.13% | own check | met |
| Utilization at the floorplan, over the L | 52% | 51.98% | floorplan check | met |
| Signals on M1 to M7 | M7 | M7 | sign-off (routing) | met |
| DRC, LVS | no marker beyond a stock block's | 0 | sign-off | met |
| Scan: 8 chains within one flop, shift | | 1,796 to 1,797 flops, flush passes | own check | met |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 99% and 98%; 29/30 and 20/20 | sign-off | met |

Flat timing across a hierarchy does not apply: the block is one flat level.
The SRAMs have typical-only timing views, so every figure on a path through
them is an estimate.

## 3. Tools and commands

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists, with OpenROAD, KLayout, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make test` | the test that CI runs (`.ci/run`): `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the equivalence of the placed netlist with the RTL, `signoff run --early` on the placed design, and the floorplan and scan check |
| `make` | synthesis, the layout flow to GDS, the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and the picture |
| `make signoff` | everything above, the project's own checks and the whole sign-off |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |

`build/` is where every result goes. Point it at a scratch disk with a
symbolic link before the first run.

## 4. Open items and known weaknesses

The sign-off misses stand in `signoff/pending` with their figures and causes,
and the runs that found them are recorded in `runs/README.rst` (R8). In short:

- Static IR drop is 3.77% on VDD and 3.71% on VSS against 3%. The grid met
  the limit (2.11% and 2.31%) before M7 straps were added to clear the deck's
  V6 spacing and M7 width rules; the M7 path to the M8 pairs is the next fix.
- Hold in the shift mode misses by 88.8 ps on the 57 bits of the FIFO head
  register, which the scan rules keep out of the chains; its inputs are
  launched by the hclk tree about 200 ps ahead of the mclk tree in shift.
- Clock insertion at SS is 357 ps on mclk in the functional mode and up to
  381 ps in shift, against 350 ps (the project's clock report).

Weaknesses found by the tests, the models or reading, which no check fails on:

- Descriptor parity is written and checked only by a simulation assertion; no
  hardware acts on a parity error (`doc/spec.rst`, last section).
- One mutant survives (the copier's turn between its two contexts stuck);
  the specification gives no rule on that turn, so no bench run can see it.
- The four-state simulator sees two of eight hits in the directed run leave on
  the twelfth mclk edge, where the bench asserts eleven; Verilator, which the
  sign-off uses, never exceeds eleven. The cause was not found.
- With random start values the RTL's queue-full assertions in the tier port
  and completion queue can fire before reset acts.
- The equivalence check ends a real deep fault as "no answer" after five
  minutes rather than with a trace; the make target fails on it either way.
- The protocol models leave out the second copy context, cache ways and
  sets, resets and the request FIFO (`doc/protocol.rst`), and four of their
  rules are kept by the RTL in a stricter form that the models do not repeat.
- The hold-cell report takes about twenty minutes a corner and mode on the
  full layout.
