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

Not signed off. RESULTS_PLACEHOLDER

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
