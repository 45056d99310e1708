# ==============================================================================
#  m64.mk : derivative with 64 in-flight migrations
# ==============================================================================

# The derivative is release 2.1's sources with MIGRATIONS at 64 and its top
# named norwood_pme_m64. Its copy of the project holds those sources and runs
# the project's own targets in a build folder of its own, at the 4800 grade.
M64_DIR    := build/m64
M64_SRC    := $(M64_DIR)/src
M64_TOP    := norwood_pme_m64
M64_CONFIG := signoff/norwood_pme_m64.toml
M64_VARS   ?= SYNTH_TOP=$(M64_TOP) PNR_TOP=$(M64_TOP) MCLK_PERIOD_PS=$(GRADE_PERIOD_PS_4800)
M64_MAKE    = $(MAKE) --no-print-directory -C $(M64_SRC) $(M64_VARS)

.PHONY: m64 m64-src m64-synth m64-bench-probes m64-bench-4state m64-host-count m64-benches

m64: m64-src

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

# Built afresh beside the copy and synchronised by content, so unchanged files
# keep their dates and the copy's stages stay built.
m64-src: $(M64_DIR)/design.json

$(M64_DIR)/design.json: $(ECO_DIR)/design.json scripts/m64_sources.py FORCE
	rm -rf $(M64_DIR)/src.new
	mkdir -p $(M64_DIR)/src.new $(M64_SRC)/build
	rsync -r --exclude /build $(ECO_SRC)/ $(M64_DIR)/src.new/
	$(PYTHON) scripts/m64_sources.py $(M64_DIR)/src.new --prefix $(M64_SRC) --out $@.new
	rsync -rc --delete --exclude /build $(M64_DIR)/src.new/ $(M64_SRC)/
	rm -rf $(M64_DIR)/src.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
#  Synthesis and simulation
# ------------------------------------------------------------------------------

m64-synth: m64-src
	$(M64_MAKE) synth

m64-bench-probes: m64-src
	$(M64_MAKE) bench-probes

m64-bench-4state: m64-src
	$(M64_MAKE) bench-4state

m64-host-count: m64-src
	$(M64_MAKE) host-count

# Probe bench in both simulators at 64 slots, then the host request counts of
# the two compared
m64-benches: m64-src
	$(M64_MAKE) bench-probes
	$(M64_MAKE) bench-4state
	$(M64_MAKE) host-count
