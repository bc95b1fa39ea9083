# LEVELS
# The two-lane block by default. LEVEL=1l builds the one-lane derivative
# from its own design file, with its settings read after the block's and
# its own build folder.
LEVEL ?=
ifeq ($(LEVEL),1l)
DESIGN := batken_tpr_1l
DESIGN_FILE := design_1l.json
else ifeq ($(LEVEL),)
DESIGN := batken_tpr
DESIGN_FILE := design.json
else
$(error LEVEL=$(LEVEL) is no level; leave it empty for batken_tpr or give 1l)
endif
export DESIGN
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")

# GRADES
# One layout serves the specification's grade (core clock 8.68 ns) and the
# 133 MHz grade (7.5 ns). It is closed at the faster one, and the constraints
# take the core period from CORE_PERIOD.
GRADE_PERIODS = 8.68 7.5
export CORE_PERIOD ?= 7.5
# A configuration of the sign-off for each grade, the specification's first
CONFIGS = signoff/$(DESIGN).toml $(if $(LEVEL),,signoff/$(DESIGN)_133.toml)
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_FILE)'))['bench']['top'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['bench']['files']))")
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['bench']['plusargs']))")

include flow/settings.mk
ifneq ($(LEVEL),)
include flow/settings_$(LEVEL).mk
endif
PLACE_NETLIST ?= $(FLOW_BUILD)/place/$(DESIGN).v
PLACE_DEF ?= $(FLOW_BUILD)/place/$(DESIGN).def
include flow/base.mk
include flow/layout.mk
include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk
include flow/power.mk
include flow/fill.mk
include flow/fill_rc.mk
include flow/fill_sta.mk
include flow/fill_probe.mk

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
# Each level's signed-off layout (flow/layout.mk) and the start of its
# frozen check, checked by hash, then both grades in turn, one whole run at
# a time. The own checks run after the command, whatever its verdicts, since
# the EM check reads the supply currents of the 133 MHz grade's run.
# A release passes SIGNOFF_FLAGS=--release; a record, SIGNOFF_FLAGS=--record.
# The one-lane derivative follows as a level of its own (make LEVEL=1l
# signoff): its layout, configuration, own and fill checks.
SIGNOFF_FLAGS ?=
CHECKS_LOG = build/checks$(if $(LEVEL),_$(LEVEL)).log
signoff: $(LAYOUT_TARGETS) layout-start
	status=0; for config in $(CONFIGS); do \
	  signoff run $$config -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks > $(CHECKS_LOG) 2>&1; checks=$$?; \
	grep -E '^(PASS|FAIL)' $(CHECKS_LOG); \
	$(MAKE) --no-print-directory fill-checks; fills=$$?; \
	derivative=0; $(if $(LEVEL),,$(MAKE) --no-print-directory LEVEL=1l signoff || derivative=1;) \
	[ $$status -eq 0 ] && [ $$checks -eq 0 ] && [ $$fills -eq 0 ] && [ $$derivative -eq 0 ]

# FILL CHECKS
# On the sign-off's own runs, since the sign-off's extraction does not see
# the fill: the density report, the probe of that extraction, the filled
# layout's extraction, and its timing and peak power at both grades. Each
# session holds one thread, so NUM_CORES of them run
# side by side.
FILL_CHECKS = density fill-probe fill-rc fill-timing fill-power
FILL_CHECKS_LOGS = build/fill_checks$(if $(LEVEL),_$(LEVEL))
.PHONY: fill-checks
fill-checks:
	@mkdir -p $(FILL_CHECKS_LOGS)
	@status=0; for step in $(FILL_CHECKS); do \
	  if $(MAKE) -j $(NUM_CORES) --no-print-directory $$step > $(FILL_CHECKS_LOGS)/$$step.log 2>&1; then echo "PASS $$step"; \
	  else echo "FAIL $$step ($(FILL_CHECKS_LOGS)/$$step.log)"; status=1; fi; \
	done; exit $$status

# GRADE DESIGN FILE
# The 133 MHz grade's design file is design.json with the core clock at
# 7.5 ns, so that the sign-off runs its bench at that period. make
# design_133.json writes it; the CI step compares the committed one, and
# must find the stale case under tests/cases/grades different.
GRADE_DESIGN = sed 's/{"port": "core_clk", "period_ns": 8.68, "target_ns": 8.68}/{"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5}/'
design_133.json: design.json
	$(GRADE_DESIGN) $< > $@

# LINT
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(DESIGN) $(SIM_MODELS) $(RTL_FILES)

# CONTINUOUS INTEGRATION
# Every step runs even after another has failed, and any failure fails ci.
# The steps of the one-lane derivative (ci-*-1l) run its bench, probes,
# mutants and placement under LEVEL=1l.
CI_STEPS = ci-model ci-grades ci-bench ci-peak-window ci-macro-pins ci-macro-access ci-macro-mw ci-bist-faults ci-bounds ci-mutants ci-lanes1 ci-place \
  ci-equivalence ci-early ci-floorplan ci-checks ci-fill \
  ci-bench-1l ci-mutants-1l ci-place-1l ci-equivalence-1l ci-early-1l ci-floorplan-1l ci-checks-1l
DERIVATIVE_CONFIG = signoff/batken_tpr_1l.toml

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step: PASS"; \
	  else failed=$$((failed + 1)); echo "ci step $$step: FAIL"; fi; \
	done; echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: ci-model ci-grades ci-peak-window ci-macro-pins ci-macro-access ci-macro-mw ci-bist-faults ci-bounds ci-lanes1 ci-checks ci-bench ci-mutants ci-place \
  ci-equivalence ci-early ci-floorplan ci-fill ci-bench-1l ci-mutants-1l ci-place-1l ci-equivalence-1l ci-early-1l \
  ci-floorplan-1l ci-checks-1l
ci-model:
	python3 -m pytest -q tests/test_model.py

# The peak run's window at the ports against the design's own grants and
# writer pops, on both levels; the self-test feeds it a bench with the
# wrong lag
ci-peak-window:
	tools/peak_probe.sh --self-test
	tools/peak_probe.sh --design design_1l.json --self-test

# The SRAM datasheet's pin rules at the macros in every bench run, on both
# levels; the self-test feeds it the RTL with mutant 105
ci-macro-pins:
	tools/macro_probe.sh --self-test
	tools/macro_probe.sh --design design_1l.json --self-test

# The peak run's accesses at the macro pins on both levels: four bank words
# a ray, one beat a cycle into the banks and one table word a ray, from
# which the configurations' added macro power is counted
ci-macro-access:
	$(MAKE) --no-print-directory macro-access
	$(MAKE) --no-print-directory LEVEL=1l macro-access

# Each configuration's added macro power against the count of its own
# design file and grade, and the bad values that must fail
ci-macro-mw:
	$(MAKE) --no-print-directory check-macro-mw macro-mw-cases

# A stuck read bit planted in each macro in turn must raise its own fail bit
ci-bist-faults:
	tools/bist_faults.sh --self-test
	tools/bist_faults.sh --design design_1l.json --self-test

# Three bounds of the interface timed in every bench run of both levels and
# in the back-to-back bench, and the bad cases that must fail on them
ci-bounds:
	$(MAKE) --no-print-directory check-bounds bounds-cases

ci-lanes1:
	bash tools/bench_lanes1.sh "+test=helical +test=backpressure +test=rows +test=reset_core +test=corner_cases"

ci-checks: ci-place
	$(MAKE) --no-print-directory checks-cases views-cases power-cases checks-placed CHECK_DEF=$(PLACE_DEF) CHECK_NETLIST=$(PLACE_NETLIST) \
	  SCAN_REPORT=$(PLACE_DIR)/place.log SIMULATION_DESIGN_FILE=$(DESIGN_FILE)
ci-bench:
	status=0; for config in $(CONFIGS); do name=$$(basename $$config .toml); \
	  signoff run $$config -j $(NUM_CORES) --only lock,design,bench --out build/ci/bench_$$name || status=1; \
	done; exit $$status

ci-grades:
	$(GRADE_DESIGN) design.json | cmp -s - design_133.json \
	  || { echo "FAIL grades: design_133.json is not design.json with the core clock at 7.5 ns"; exit 1; }
	if $(GRADE_DESIGN) design.json | cmp -s - tests/cases/grades/design_133_stale.json; then \
	  echo "FAIL grades: the stale case passes"; exit 1; fi
	@echo "PASS grades: design_133.json is design.json with the core clock at 7.5 ns"

ci-mutants: ci-bench
	signoff run $(firstword $(CONFIGS)) -j $(NUM_CORES) --only coverage,mutants --out build/ci/mutants
	$(MAKE) --no-print-directory mutant-proof
	$(MAKE) --no-print-directory coef-order

ci-place: place

ci-equivalence: ci-place equivalence

ci-early: ci-place
	signoff run $(lastword $(CONFIGS)) -j $(NUM_CORES) --early $(PLACE_DEF) --out build/ci/early$(if $(LEVEL),_$(LEVEL))

ci-floorplan: ci-place floorplan-check

# The fill's checks on their bad inputs. CI builds no routed layout, so the
# fill, the density rules of the sign-off's drc check and the filled
# layout's timing and power are left to make signoff.
ci-fill:
	$(MAKE) --no-print-directory fill-cases fill-rc-cases fill-sta-cases fill-probe-cases

# THE ONE-LANE DERIVATIVE IN CI
ci-bench-1l:
	signoff run $(DERIVATIVE_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out build/ci/bench_batken_tpr_1l

ci-mutants-1l: ci-bench-1l
	signoff run $(DERIVATIVE_CONFIG) -j $(NUM_CORES) --only coverage,mutants --out build/ci/mutants_1l

ci-place-1l:
	$(MAKE) --no-print-directory LEVEL=1l place

ci-equivalence-1l: ci-place-1l
	$(MAKE) --no-print-directory LEVEL=1l equivalence

ci-early-1l: ci-place-1l
	$(MAKE) --no-print-directory LEVEL=1l ci-early

ci-floorplan-1l: ci-place-1l
	$(MAKE) --no-print-directory LEVEL=1l floorplan-check

ci-checks-1l: ci-place-1l
	$(MAKE) --no-print-directory LEVEL=1l checks-cases checks-placed CHECK_DEF=build/flow_1l/place/batken_tpr_1l.def \
	  CHECK_NETLIST=build/flow_1l/place/batken_tpr_1l.v SCAN_REPORT=build/flow_1l/place/place.log SIMULATION_DESIGN_FILE=design_1l.json
