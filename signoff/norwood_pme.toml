# ==============================================================================
# norwood_pme.toml : sign-off configuration of the top level
# ==============================================================================

include = "signoff/norwood_pme.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/syn/norwood_pme.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
