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

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------

# Each patch removes the RTL fix of one high-severity review row, and the
# bench run that covers the row must fail with it.
[[fault]]
patch = "tests/cases/fault_dr01_admission.patch"
fails = "bench:run/test=queues"

[[fault]]
patch = "tests/cases/fault_dr03_hold_compare.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/cases/fault_dr04_stale_fill.patch"
fails = "bench:run/test=stale"

[[fault]]
patch = "tests/cases/fault_dr06_fifo_unit_reset.patch"
fails = "bench:run/test=reset_mclk"

[[fault]]
patch = "tests/cases/fault_dr07_unknown_response.patch"
fails = "bench:run/test=reset_mclk"

[[fault]]
patch = "tests/cases/fault_dr09_update_bubble.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
patch = "tests/cases/fault_rc1_commit_with_held.patch"
fails = "bench:run/test=slots"

[[fault]]
# With the mended sources reset_hclk no longer fails with this fault, in
# either simulator (R42), and reset_all, which also resets each side alone
# in traffic, fails with it.
patch = "tests/cases/fault_rc3_fifo_clear_order.patch"
fails = "bench:run/test=reset_all"

[[fault]]
patch = "tests/cases/fault_rc5_cache_init.patch"
fails = "bench:run/test=reset_mclk"

[[fault]]
patch = "tests/cases/fault_mc1_fill_admission.patch"
fails = "bench:run/test=queues"

[[fault]]
patch = "tests/cases/fault_mc2_replay_admission.patch"
fails = "bench:run/test=queues"

# A clearing write to ERR_STATUS must not hide a cache check event of the same
# cycle. Only the probe bench can corrupt a cache word. The bench is built
# afresh in a folder of its own, because the copied build's bench may look
# newer than the patched RTL.
[[fault]]
name    = "cc1_clear_priority"
patch   = "tests/cases/fault_cc1_clear_priority.patch"
command = "make --no-print-directory bench-probes PROBE_RUNS=+test=parity PROBE_JOBS=4 PROBE_DIR=build/fault_cc1_probes"
says    = "bench-probes: FAIL +test=parity"
