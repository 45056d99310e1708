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

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------

# Each patch removes the RTL fix of one high-severity review row, and the
# bench run that covers the row must fail with it, with the first error that
# the run prints, while the clean copy passes the same run. The runs are made
# in the four-state simulator, which compiles and runs each in seconds; a
# build of the sign-off bench for each fault took 89 of R42's 170 minutes.
# The bench is built afresh in a folder of its own for each fault. Only the
# probe bench, which both simulators build, can corrupt a cache word (cc1).
# With the mended sources reset_hclk no longer fails with rc3 (R42), and
# reset_all, which also resets each side alone in traffic, fails with it.

[[fault]]
name    = "dr01_admission"
patch   = "tests/cases/fault_dr01_admission.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=queues,+hclk_phase_ps=27 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_dr01_admission"
says    = "miss queue: park into a full queue"

[[fault]]
name    = "dr03_hold_compare"
patch   = "tests/cases/fault_dr03_hold_compare.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=directed,+hclk_phase_ps=22 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_dr03_hold_compare"
says    = "the last host write left"

[[fault]]
name    = "dr04_stale_fill"
patch   = "tests/cases/fault_dr04_stale_fill.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=stale PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_dr04_stale_fill"
says    = "host write to page 600 line 5 went to tier 1"

[[fault]]
name    = "dr06_fifo_unit_reset"
patch   = "tests/cases/fault_dr06_fifo_unit_reset.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=reset_mclk,+hclk_phase_ps=20 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_dr06_fifo_unit_reset"
says    = "host request dropped by an mclk reset still left the block"

[[fault]]
name    = "dr07_unknown_response"
patch   = "tests/cases/fault_dr07_unknown_response.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=reset_mclk,+hclk_phase_ps=20 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_dr07_unknown_response"
says    = "DROPPED_RSP reads 2"

[[fault]]
name    = "dr09_update_bubble"
patch   = "tests/cases/fault_dr09_update_bubble.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=random,+seed=1,+hclk_phase_ps=30 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_dr09_update_bubble"
says    = "remap cache: read and write in one macro cycle"

[[fault]]
name    = "rc1_commit_with_held"
patch   = "tests/cases/fault_rc1_commit_with_held.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=slots,+hclk_phase_ps=12 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_rc1_commit_with_held"
says    = "before held request 0 left"

[[fault]]
name    = "rc3_fifo_clear_order"
patch   = "tests/cases/fault_rc3_fifo_clear_order.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=reset_all,+hclk_phase_ps=12 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_rc3_fifo_clear_order"
says    = "host request not outstanding at the host port"

[[fault]]
name    = "rc5_cache_init"
patch   = "tests/cases/fault_rc5_cache_init.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=reset_mclk,+hclk_phase_ps=20 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_rc5_cache_init"
says    = "read with unknown bits"

[[fault]]
name    = "mc1_fill_admission"
patch   = "tests/cases/fault_mc1_fill_admission.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=queues,+hclk_phase_ps=27 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_mc1_fill_admission"
says    = "no tier transfer for 4000 cycles"

[[fault]]
name    = "mc2_replay_admission"
patch   = "tests/cases/fault_mc2_replay_admission.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=queues,+hclk_phase_ps=27 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_mc2_replay_admission"
says    = "hold queue: hold into a full queue"

[[fault]]
name    = "cc1_clear_priority"
patch   = "tests/cases/fault_cc1_clear_priority.patch"
command = "make --no-print-directory bench-4state PROBE_RUNS=+test=parity,+hclk_phase_ps=20 PROBE_PERIOD=0.76923 BENCH_4STATE_DIR=build/fault_4state_cc1_clear_priority"
says    = "ERR_STATUS.cache_check reads 00000000"
