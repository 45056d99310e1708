# ==============================================================================
# norwood_pme_m64.toml : derivative with 64 slots, 1.2 GHz
# ==============================================================================

include = ["signoff/norwood_pme_m64.limits.toml"]
design  = "build/m64/design.json"

patience = 3

# cclk is mclk / 2 from the same PLL, phase aligned
related_clocks = [["mclk", "cclk"]]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan.sdc"]
vars = { MCLK_PERIOD_PS = "833.33" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The derivative's copy of the project holds its sources and its build.
[files]
synth = "build/m64/src/build/syn/norwood_pme_m64.v"
def   = "build/m64/src/build/pnr/final.def"
gds   = "build/m64/src/build/pnr/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["mclk_rst_n", "cclk_rst_n", "hclk_rst_n"]
modes  = ["shift"]
reason = "reset inputs into the reset synchronizers, which scan_clk clocks in shift"

[[crossing]]
scheme = "reset"
from   = ["mclk_rst_n", "cclk_rst_n", "hclk_rst_n"]
reason = "reset inputs, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray-coded pointers of the request FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_write_reset_sync.second_stage", "u_fifo.u_read_reset_sync.second_stage",
          "u_fifo.write_block", "u_fifo.read_block", "u_fifo.read_ready"]
reason = "reset, block and ready levels of each FIFO side"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage"]
reason = "header words, read only behind the synchronized write pointer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched in the layout; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
          "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]",
          "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]",
          "host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]",
          "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]"]
reason = "registers are word aligned, protection is not used, and host requests address whole lines"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock domains in the scan chains"

# ------------------------------------------------------------------------------
# Registers that synthesis shares or recodes
# ------------------------------------------------------------------------------

# The register-by-register comparison with the RTL loses these (59 of 14,396
# have no partner, 367 differ through them). The project's own equivalence
# check (make equiv-placed) proves the whole netlist equal to the RTL with
# registers free, and the rest rests on the random runs.
[[retimed]]
registers = ["u_engine.u_lookup.*", "u_engine.u_miss.*", "u_engine.u_cache.*",
             "u_engine.u_copier.filled*", "u_engine.u_inflight.active_slots*",
             "near_pipe_free*", "far_pipe_free*"]
reason    = "synthesis shares and recodes registers of the lookup pipeline, miss queue and cache, which the project's equivalence check proves"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The derivative's LEF and Liberty views name the cell norwood_pme_m64. They
# are committed; make m64-views builds them again from its final layout.
[[rebuilt]]
committed = "views/m64/norwood_pme_m64.lef"
built     = "build/m64/src/build/pnr/views/norwood_pme_m64.lef"

[[rebuilt]]
committed = "views/m64/norwood_pme_m64_*.lib"
built     = "build/m64/src/build/pnr/views/norwood_pme_m64_*.lib"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points on the M9 straps by the base part's rule over the derivative's
# outline, generated by flow/pdn.tcl into power_sources.toml of its layout
# build and copied here.
[power]
sources.VDD = [
  ["M9", 272.476, 18.276],
  ["M9", 272.476, 50.526],
  ["M9", 272.476, 82.775],
  ["M9", 248.556, 18.276],
  ["M9", 248.556, 50.526],
  ["M9", 248.556, 82.775],
  ["M9", 224.636, 18.276],
  ["M9", 224.636, 50.526],
  ["M9", 224.636, 82.775],
  ["M9", 200.716, 18.276],
  ["M9", 200.716, 50.526],
  ["M9", 200.716, 82.775],
  ["M9", 176.796, 18.276],
  ["M9", 176.796, 50.526],
  ["M9", 176.796, 82.775],
  ["M9", 152.876, 18.276],
  ["M9", 152.876, 50.526],
  ["M9", 152.876, 82.775],
  ["M9", 128.956, 18.082],
  ["M9", 128.956, 49.945],
  ["M9", 128.956, 81.808],
  ["M9", 128.956, 113.672],
  ["M9", 128.956, 145.535],
  ["M9", 128.956, 177.398],
  ["M9", 105.036, 18.082],
  ["M9", 105.036, 49.945],
  ["M9", 105.036, 81.808],
  ["M9", 105.036, 113.672],
  ["M9", 105.036, 145.535],
  ["M9", 105.036, 177.398],
  ["M9", 81.116, 18.082],
  ["M9", 81.116, 49.945],
  ["M9", 81.116, 81.808],
  ["M9", 81.116, 113.672],
  ["M9", 81.116, 145.535],
  ["M9", 81.116, 177.398],
  ["M9", 57.196, 18.082],
  ["M9", 57.196, 49.945],
  ["M9", 57.196, 81.808],
  ["M9", 57.196, 113.672],
  ["M9", 57.196, 145.535],
  ["M9", 57.196, 177.398],
  ["M9", 33.276, 18.082],
  ["M9", 33.276, 49.945],
  ["M9", 33.276, 81.808],
  ["M9", 33.276, 113.672],
  ["M9", 33.276, 145.535],
  ["M9", 33.276, 177.398],
  ["M9", 9.356, 18.082],
  ["M9", 9.356, 49.945],
  ["M9", 9.356, 81.808],
  ["M9", 9.356, 113.672],
  ["M9", 9.356, 145.535],
  ["M9", 9.356, 177.398],
]
sources.VSS = [
  ["M9", 269.876, 18.276],
  ["M9", 269.876, 50.526],
  ["M9", 269.876, 82.775],
  ["M9", 245.956, 18.276],
  ["M9", 245.956, 50.526],
  ["M9", 245.956, 82.775],
  ["M9", 222.036, 18.276],
  ["M9", 222.036, 50.526],
  ["M9", 222.036, 82.775],
  ["M9", 198.116, 18.276],
  ["M9", 198.116, 50.526],
  ["M9", 198.116, 82.775],
  ["M9", 174.196, 18.276],
  ["M9", 174.196, 50.526],
  ["M9", 174.196, 82.775],
  ["M9", 150.276, 18.276],
  ["M9", 150.276, 50.526],
  ["M9", 150.276, 82.775],
  ["M9", 126.356, 18.082],
  ["M9", 126.356, 49.945],
  ["M9", 126.356, 81.808],
  ["M9", 126.356, 113.672],
  ["M9", 126.356, 145.535],
  ["M9", 126.356, 177.398],
  ["M9", 102.436, 18.082],
  ["M9", 102.436, 49.945],
  ["M9", 102.436, 81.808],
  ["M9", 102.436, 113.672],
  ["M9", 102.436, 145.535],
  ["M9", 102.436, 177.398],
  ["M9", 78.516, 18.082],
  ["M9", 78.516, 49.945],
  ["M9", 78.516, 81.808],
  ["M9", 78.516, 113.672],
  ["M9", 78.516, 145.535],
  ["M9", 78.516, 177.398],
  ["M9", 54.596, 18.082],
  ["M9", 54.596, 49.945],
  ["M9", 54.596, 81.808],
  ["M9", 54.596, 113.672],
  ["M9", 54.596, 145.535],
  ["M9", 54.596, 177.398],
  ["M9", 30.676, 18.082],
  ["M9", 30.676, 49.945],
  ["M9", 30.676, 81.808],
  ["M9", 30.676, 113.672],
  ["M9", 30.676, 145.535],
  ["M9", 30.676, 177.398],
  ["M9", 6.756, 18.082],
  ["M9", 6.756, 49.945],
  ["M9", 6.756, 81.808],
  ["M9", 6.756, 113.672],
  ["M9", 6.756, 145.535],
  ["M9", 6.756, 177.398],
]

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------

# Both runs are made in the four-state simulator, which compiles and runs
# each in seconds, on the derivative's copy of the sources, and the clean copy
# must pass the same run.

# DV-2: a derivative with release 2.0's register map reads ID 0x504D_0002.
# Every run reads ID first and expects 0x504D_0003.
[[fault]]
name    = "dv2_release20_sources"
patch   = "tests/cases/fault_dv2_release20_sources.patch"
command = "make --no-print-directory m64-src && make --no-print-directory -C build/m64/src bench-4state PROBE_RUNS=+test=workload BENCH_4STATE_DIR=build/fault_4state_dv2_release20"
says    = "ID reads 504d0002"

# DV-2: the clear of CACHE_ERRORS must act in the derivative. Only the probe
# bench can corrupt a cache word, so its parity run at 64 slots catches the
# fault.
[[fault]]
name    = "dv2_clear_ignored"
patch   = "tests/cases/fault_dv2_clear_ignored.patch"
command = "make --no-print-directory -C build/m64/src bench-4state PROBE_RUNS=+test=parity BENCH_4STATE_DIR=build/fault_4state_dv2_clear"
says    = "CACHE_ERRORS reads"
