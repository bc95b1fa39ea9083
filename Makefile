DESIGN := batken_tpr
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONFIG := signoff/$(DESIGN).toml
CORE_PERIOD := 8.68
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")

include flow/settings.mk
PLACE_NETLIST ?= $(FLOW_BUILD)/place/$(DESIGN).v
PLACE_DEF ?= $(FLOW_BUILD)/place/$(DESIGN).def
include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk
include flow/power.mk
include flow/eco.mk

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts route final signoff lint bench ci FORCE
all: final

# STAGE INPUTS
# Each stage lists its files in STAGE_INPUTS and its other settings in
# STAGE_SETTINGS. The hash file is rewritten only when they change, so a
# stage that depends on it is redone only then.
$(FLOW_BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $($*_INPUTS)) && echo '$($*_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# SIGN-OFF
# The own checks run after the command, whatever its verdict, since the EM
# check reads its supply currents
# A release passes SIGNOFF_FLAGS="--release --record"
SIGNOFF_FLAGS ?=
signoff: final
	signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory checks > build/checks.log 2>&1; checks=$$?; \
	grep -E '^(PASS|FAIL)' build/checks.log; [ $$status -eq 0 ] && [ $$checks -eq 0 ]

# LINT
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(DESIGN) $(SIM_MODELS) $(RTL_FILES)

# CONTINUOUS INTEGRATION
# Every step runs even after another has failed, and any failure fails ci
CI_STEPS = ci-model ci-bench ci-peak-window ci-macro-pins ci-mutants ci-lanes1 ci-place ci-equivalence ci-early ci-floorplan ci-checks

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "ci step $$step: FAIL"; fi; \
	done; echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: ci-model ci-peak-window ci-macro-pins ci-lanes1 ci-checks ci-bench ci-mutants ci-place ci-equivalence ci-early ci-floorplan
ci-model:
	python3 -m pytest -q tests/test_model.py

# The peak run's window at the ports against the design's own grants and
# writer pops; the self-test feeds it a bench with the wrong lag
ci-peak-window:
	tools/peak_probe.sh --self-test

# The SRAM datasheet's pin rules at the macros in every bench run; the
# self-test feeds it the RTL with mutant 105
ci-macro-pins:
	tools/macro_probe.sh --self-test

ci-lanes1:
	bash tools/bench_lanes1.sh "+test=helical +test=backpressure +test=rows +test=reset_core"

ci-checks: ci-place
	$(MAKE) --no-print-directory checks-cases views-cases power-cases checks-placed CHECK_DEF=$(PLACE_DEF) CHECK_NETLIST=$(PLACE_NETLIST) \
	  SCAN_REPORT=$(PLACE_DIR)/place.log SPARES_TAKEN=
ci-bench:
	signoff run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench --out build/ci/bench

ci-mutants: ci-bench
	signoff run $(CONFIG) -j $(NUM_CORES) --only mutants --out build/ci/mutants

ci-place: place

ci-equivalence: ci-place equivalence

ci-early: ci-place
	signoff run $(CONFIG) -j $(NUM_CORES) --early $(PLACE_DEF) --out build/ci/early

ci-floorplan: ci-place floorplan-check
