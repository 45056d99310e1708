# ==============================================================================
#  eco1_bench.mk : host requests of the ECO's runs in both simulators
# ==============================================================================

# Both simulators run one stimulus, so every run of the probe bench must
# report the same host request counts in Verilator and in the four-state
# simulator. The target reads the logs of eco1-bench-probes and
# eco1-bench-4state, and fails on a difference or on a missing log or line.
ECO1_PROBE_LOGS  ?= $(ECO_SRC)/build/bench_probes
ECO1_4STATE_LOGS ?= $(ECO_SRC)/build/bench_4state

.PHONY: eco1-host-count

eco1-host-count:
	$(PYTHON) scripts/host_count.py $(ECO1_PROBE_LOGS) $(ECO1_4STATE_LOGS)
