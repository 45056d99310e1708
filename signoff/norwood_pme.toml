# ==============================================================================
# norwood_pme.toml : sign-off configuration of the top level
# ==============================================================================

include = "signoff/norwood_pme.limits.toml"
design  = "design.json"
patience = 3

# cclk is mclk / 2 from the same PLL, phase aligned
related_clocks = [["mclk", "cclk"]]

[files]
synth = "build/syn/norwood_pme.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
