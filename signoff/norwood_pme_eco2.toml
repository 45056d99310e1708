# ==============================================================================
# norwood_pme_eco2.toml : sign-off of release 2.1 at the specification's grade, 1.2 GHz
# ==============================================================================

include = ["signoff/norwood_pme_eco2.limits.toml", "signoff/norwood_pme_eco2_layout.toml"]
design  = "build/eco2/design.json"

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
