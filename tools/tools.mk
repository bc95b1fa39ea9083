# SYNTHESIS
SYNTH_DIR := $(FLOW_BUILD)/synth
synth_INPUTS = $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(DESIGN_FILE)
synth_SETTINGS = CORE_PERIOD=$(CORE_PERIOD) $(SLOW_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(DONT_USE_CELLS) $(shell gatesyn --version)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# LAYOUT
# laypnr takes OpenROAD's command line and Tcl. Its own commands stay in
# the hooks, which the layout scripts source where they exist.
PNR := laypnr
export PNR_HOOKS = tools/pnr_hooks.tcl

# SIMULATION
# The kit's macro models need FUNCTIONAL and their behavioral cores
SIM := poppy
SIM_MODELS = -DFUNCTIONAL \
  $(patsubst $(SRAM_DIR)/lef/%.lef,$(SRAM_DIR)/verilog/%.v,$(ADDITIONAL_LEFS)) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_DIR := build/bench

# The routed netlist in one workload, with a dump of its nets for power
POWER_SIMULATOR = tools/power_sim.sh

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@failed=0; for period in $(GRADE_PERIODS); do for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$${run#+test=}_$$period.log; \
	  poppy sim --cache $(BENCH_DIR)/cache --seed 1 $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    --top $(BENCH_TOP) $$run +period_ns=$$period > $$log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $$run at $$period ns"; \
	  else echo "FAIL $$run at $$period ns ($$log)"; failed=1; fi; \
	done; done; exit $$failed

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
EQUIVALENCE_DIR = $(realpath $(dir $(FLOW_BUILD)))/$(notdir $(FLOW_BUILD))/equivalence
REFERENCE_LIBS = $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib))

.PHONY: equivalence
equivalence: $(PLACE_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN) $(REFERENCE_LIBS) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/reference.found -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -n 40 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/in/hints
	python3 tools/equivalence_job.py --design $(DESIGN) --netlist $(PLACE_NETLIST) --folder $(EQUIVALENCE_DIR) \
	  --findings $(EQUIVALENCE_DIR)/reference.found --hints in/hints --clocks core_clk hclk tck --hold scan_en test_mode --resets core_rst_n hresetn trst_n --remove-port scan_out \
	  --threads $(NUM_CORES) --libs $(SLOW_LIB_FILES)
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > equivalence.log 2>&1 \
	  || { tail -n 40 equivalence.log; exit 1; }
	tail -n 5 $(EQUIVALENCE_DIR)/equivalence.log

# MACRO ACCESSES
# The peak window's accesses at every macro's pins in the simulator, priced
# with the typical Liberty by joint state and by independent pins; the
# self-test must fail a window that reads three bank words in one edge
.PHONY: macro-access
macro-access:
	tools/macro_access.sh --design $(DESIGN_FILE) --self-test

# The counted accesses of each workload for the power figures
MACRO_ACCESS = tools/macro_access.sh

# ADDED MACRO POWER
# Every configuration's [power] macro_mw against the count of the peak
# window of the design file that it runs by default, at its own grade
MACRO_MW_CONFIGS = signoff/batken_tpr.toml signoff/batken_tpr_133.toml signoff/batken_tpr_1l.toml
MACRO_MW_DIR ?= build/macro_mw

.PHONY: check-macro-mw macro-mw-cases
check-macro-mw:
	@mkdir -p $(MACRO_MW_DIR)
	@failed=0; for config in $(MACRO_MW_CONFIGS); do \
	  count=$(MACRO_MW_DIR)/$$(basename $$config .toml).count; rm -f $$count; \
	  design=$$(python3 checks/macro_mw.py --config $$config --design-of) \
	    && BUILD_ROOT=$(MACRO_MW_DIR) $(MACRO_ACCESS) --design $$design > $$count 2>&1; \
	  python3 checks/macro_mw.py --config $$config --count $$count || failed=1; \
	done; exit $$failed

# The derivative's values with the coefficient table 0.10 mW high, without
# the channel tables, and under a 7.5 ns mode must each fail on the count
# of its design file, and the right values must fail without a count
MACRO_MW_CASES = wrong_value:'RM_IHPSG13_1P_64x64_c2_bm_bist is 0.24, 0.1' \
  missing_macro:'RM_IHPSG13_1P_512x64_c2_bm_bist has no value' \
  other_grade:"the configuration's grade is 7.5 ns, the count is at 8.68 ns"
macro-mw-cases:
	@mkdir -p $(MACRO_MW_DIR)/cases
	@BUILD_ROOT=$(MACRO_MW_DIR)/cases $(MACRO_ACCESS) --design design_1l.json > $(MACRO_MW_DIR)/cases/design_1l.count 2>&1 \
	  || { tail -n 1 $(MACRO_MW_DIR)/cases/design_1l.count; exit 1; }
	@failed=0; for case in $(MACRO_MW_CASES) 'signoff/batken_tpr_1l:cannot read the count'; do \
	  name=$${case%%:*}; reason=$${case#*:}; config=tests/cases/macro_mw/$$name.toml; \
	  count=$(MACRO_MW_DIR)/cases/design_1l.count; \
	  case $$name in signoff/*) config=$$name.toml; count=$(MACRO_MW_DIR)/cases/none.count ;; esac; \
	  if out=$$(python3 checks/macro_mw.py --config $$config --count $$count); then \
	    echo "FAIL macro_mw cases: $$config passed: $$out"; failed=1; \
	  elif echo "$$out" | grep -qF "$$reason"; then echo "PASS macro_mw cases: $$out"; \
	  else echo "FAIL macro_mw cases: $$config failed for another reason: $$out"; failed=1; fi; \
	done; exit $$failed

# INTERFACE BOUNDS
# tb/bounds_probe.sv in every bench run and in the back-to-back bench, at
# both grades of the block and at the derivative's period, then the bad cases,
# each of which must fail on its own bound. BOUNDS_JOBS runs go side by side.
BOUNDS_PROBE = tools/bounds_probe.sh
export BOUNDS_JOBS ?= 4

.PHONY: check-bounds bounds-cases
check-bounds:
	$(BOUNDS_PROBE) --design design.json --design design_1l.json

bounds-cases:
	$(BOUNDS_PROBE) --cases tests/cases/bounds/cases.txt
