# ==============================================================================
# norwood_pme_5200.toml : sign-off at the 5200 grade, 1.3 GHz
# ==============================================================================

include = ["signoff/norwood_pme_5200.limits.toml", "signoff/norwood_pme_layout.toml"]
design  = "design_5200.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints take the grade's mclk period in ps.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan.sdc"]
vars = { MCLK_PERIOD_PS = "769.23" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Energy per lookup within 5% of release 1.2's: its 80.4 mW on the workload
# at 1.2 GHz, scaled by 1.3 / 1.2, and 5% more.
[[goal]]
figure = "power_mw"
max    = 91.5
