# BASE
# A metal-only change is made on a released routed database, rebuilt from
# its release's own commit at the thread count of its release run, which
# must give the DEF of that run. Release 1.2 was made on release 1.1's.
# From release 2.1 on the base is release 2.0's layout, which is also the
# start of the frozen check.
BASE_RELEASE = 2.0
BASE_COMMIT = 75b7968aa8c2a39faef708fec523978cf94d1137
BASE_DEF_SHA256 = ee72533ae335a9cce02cf8367c14d3454bb6f05adf1d3e6f3535a93b0f21eaac
BASE_CORES = 8
# The base's final database, as a path in its own tree. Its Makefile names
# that file by its physical path, which build/ may reach through a link.
BASE_TARGET = build/flow/final/batken_tpr.odb
BASE_DIR = build/base
BASE_SRC = $(BASE_DIR)/src
BASE_FINAL = $(BASE_SRC)/build/flow/final
BASE_ENV = env -i HOME=$(HOME) PATH=$(PATH) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) LANG=C.UTF-8

$(BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_SRC)/Makefile: $(BASE_DIR)/commit
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	touch $@

$(BASE_FINAL)/batken_tpr.odb: $(BASE_SRC)/Makefile
	$(BASE_ENV) $(MAKE) -C $(BASE_SRC) $$(cd $(BASE_SRC) && pwd -P)/$(BASE_TARGET) NUM_CORES=$(BASE_CORES)
	sha256sum $(BASE_FINAL)/batken_tpr.def | grep -q '^$(BASE_DEF_SHA256) ' \
	  || { echo "base: the DEF differs from release $(BASE_RELEASE)'s"; exit 1; }
	@echo "base: release $(BASE_RELEASE) rebuilt, DEF sha256 $(BASE_DEF_SHA256)"

$(BASE_FINAL)/batken_tpr.def $(BASE_FINAL)/batken_tpr.v: $(BASE_FINAL)/batken_tpr.odb

.PHONY: base
base: $(BASE_FINAL)/batken_tpr.odb

# PATCH
# The changed registers' cones from the synthesis of this RTL, mapped onto
# the base's spare cells and routed on Metal1 to Metal5
ECO_DIR = $(FLOW_BUILD)/eco
export ECO_BASE_DB = $(abspath $(BASE_FINAL))/batken_tpr.odb
export ECO_EDITS = $(ECO_DIR)/edits.tcl
STDCELL_SLOW_LIB = $(firstword $(SLOW_LIB_FILES))
eco_INPUTS = flow/eco_patch.py flow/eco_netlist.py flow/eco.tcl flow/load.tcl $(SYNTH_NETLIST)
eco_SETTINGS = $(call settings_of,BASE_COMMIT BASE_DEF_SHA256 $(LOAD_SETTINGS) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER RCX_RULES STDCELL_SLOW_LIB)
$(ECO_DIR)/inputs.sha256: $(SYNTH_NETLIST)

$(ECO_EDITS): $(ECO_DIR)/inputs.sha256 $(BASE_FINAL)/batken_tpr.odb
	python3 flow/eco_patch.py --base-netlist $(BASE_FINAL)/batken_tpr.v --base-def $(BASE_FINAL)/batken_tpr.def \
	  --new-netlist $(SYNTH_NETLIST) --liberty $(STDCELL_SLOW_LIB) --tcl $@ --record $(ECO_DIR)/patch.json \
	  --taken $(ECO_DIR)/spares_taken.txt \
	  > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/patch.log

export ECO_FINAL = $(ECO_DIR)/final
$(ECO_FINAL)/batken_tpr.odb: $(ECO_EDITS)
	@mkdir -p $(ECO_FINAL)
	$(PNR_RUN) -log $(ECO_DIR)/eco.log flow/eco.tcl > /dev/null
	grep '^eco:' $(ECO_DIR)/eco.log
	cat $(ECO_DIR)/summary.rpt

$(ECO_FINAL)/batken_tpr.def $(ECO_FINAL)/batken_tpr.v $(ECO_FINAL)/batken_tpr.spef: $(ECO_FINAL)/batken_tpr.odb

.PHONY: eco
eco: $(ECO_FINAL)/batken_tpr.odb

# PATCH PICTURE
# Taken spares in yellow, the new registers in red and the patch's nets in
# green, over the cells, the macros and the spares left
ECO_PNG ?= doc/eco_1_2.png
.PHONY: picture-eco
picture-eco: $(ECO_FINAL)/batken_tpr.def
	klayout -zz -r flow/eco_map.py -rd input_def=$< -rd patch=$(ECO_DIR)/patch.json -rd output_png=$(ECO_PNG) \
	  > $(ECO_DIR)/eco_map.log 2>&1 || { tail -n 20 $(ECO_DIR)/eco_map.log; exit 1; }
	grep '^eco map:' $(ECO_DIR)/eco_map.log
	convert $(ECO_PNG) -colors 32 $(ECO_PNG)
