# ==============================================================================
# bench.mk : bench runs with probes inside the design
# ==============================================================================

# The sign-off bench sees the ports alone, so the probes that reach into the
# request FIFO and the descriptor macros are built here, with BENCH_PROBES.
# They add the hit latency from the FIFO head to every run, and the descriptor
# parity run, which flips a bit in a descriptor macro. The including Makefile
# sets PYTHON and RTL_FILES, and tools.mk the macro and cell models.

PROBE_DIR    ?= build/bench_probes
PROBE_JOBS   ?= 4

BENCH_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PROBE_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
PROBE_RUNS   := $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))') \
                +test=parity

.PHONY: bench-probes

$(PROBE_DIR)/obj/bench: $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) tb/pme_probes.svh
	$(if $(strip $(KIT_MODELS)),,$(error KIT_MODELS is empty))
	mkdir -p $(PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  -DBENCH_PROBES --top-module norwood_pme_tb --Mdir $(PROBE_DIR)/obj -o bench -j $(PROBE_JOBS) -Itb -Imodel \
	  $(KIT_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(PROBE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(PROBE_DIR)/build.log; exit 1; }

# A run passes on exit 0 with BENCH PASS and no BENCH FAIL
bench-probes: $(PROBE_DIR)/obj/bench
	@status=0; \
	for run in $(PROBE_RUNS); do \
	  log=$(PROBE_DIR)/$$(echo $$run | tr -d + | tr ,= __).log; \
	  if $(PROBE_DIR)/obj/bench $$(echo $$run | tr , ' ') +period_ns=$(PROBE_PERIOD) > $$log 2>&1 \
	     && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-probes: PASS $$run"; \
	  else \
	    echo "bench-probes: FAIL $$run (see $$log)"; status=1; \
	  fi; \
	  grep -h "^latency:" $$log; \
	done; \
	exit $$status
