# ==============================================================================
# norwood_pme_eco2_5200.toml : sign-off of release 2.1 at the 5200 grade, 1.3 GHz
# ==============================================================================

include = ["signoff/norwood_pme_eco2_5200.limits.toml", "signoff/norwood_pme_eco2_layout.toml"]
design  = "build/eco2/design_5200.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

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

# Energy per lookup within 5% of release 1.2's, as in release 2.0
[[goal]]
figure = "power_mw"
max    = 91.5
