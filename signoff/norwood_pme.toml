# ==============================================================================
# norwood_pme.toml : sign-off at the specification's grade, 1.2 GHz
# ==============================================================================

include = ["signoff/norwood_pme.limits.toml", "signoff/norwood_pme_layout.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints take the grade's mclk period in ps.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan.sdc"]
vars = { MCLK_PERIOD_PS = "833.33" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
