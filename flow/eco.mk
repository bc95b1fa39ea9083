# RELEASED LAYOUTS
# A released routed database is rebuilt from its release's own commit at
# the thread count of its release run, which must give the DEF of that run.
# Its final database is named by its path in its own tree, since its
# Makefile names that file by its physical path, which build/ may reach
# through a link; a target without a path is a name in its Makefile. $(1)
# is the prefix of the settings, $(2) the make target here.
RELEASE_ENV = env -i HOME=$(HOME) PATH=$(PATH) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) LANG=C.UTF-8
define release_rebuild
$(1)_SRC = $$($(1)_DIR)/src
$(1)_FINAL = $$($(1)_SRC)/build/flow/final

$$($(1)_DIR)/commit: FORCE
	@mkdir -p $$(@D)
	@echo $$($(1)_COMMIT) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_SRC)/Makefile: $$($(1)_DIR)/commit
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	git archive $$($(1)_COMMIT) | tar -x -C $$($(1)_SRC)
	touch $$@

$$($(1)_FINAL)/batken_tpr.odb: $$($(1)_SRC)/Makefile
	$$(RELEASE_ENV) $$(MAKE) -C $$($(1)_SRC) $$(if $$(findstring /,$$($(1)_TARGET)),$$$$(cd $$($(1)_SRC) && pwd -P)/)$$($(1)_TARGET) NUM_CORES=$$($(1)_CORES)
	sha256sum $$($(1)_FINAL)/batken_tpr.def | grep -q '^$$($(1)_DEF_SHA256) ' \
	  || { echo "$(2): the DEF differs from release $$($(1)_RELEASE)'s"; exit 1; }
	@echo "$(2): release $$($(1)_RELEASE) rebuilt, DEF sha256 $$($(1)_DEF_SHA256)"

$$($(1)_FINAL)/batken_tpr.def $$($(1)_FINAL)/batken_tpr.v: $$($(1)_FINAL)/batken_tpr.odb

.PHONY: $(2)
$(2): $$($(1)_FINAL)/batken_tpr.odb
endef

# BASE
# The routed database that a metal-only change starts from, and whose
# abstract the hand-off must keep: release 2.0's from release 2.1 on
# (release 1.2 was made on release 1.1's). The fill leaves the database as
# it is, so the final DEF must equal it byte for byte (make check-database).
BASE_RELEASE = 2.0
BASE_COMMIT = 75b7968aa8c2a39faef708fec523978cf94d1137
BASE_DEF_SHA256 = ee72533ae335a9cce02cf8367c14d3454bb6f05adf1d3e6f3535a93b0f21eaac
BASE_CORES = 8
BASE_TARGET = build/flow/final/batken_tpr.odb
BASE_DIR = build/base
$(eval $(call release_rebuild,BASE,base))

# FROZEN START
# Release 1.1's routed database, the start of the sign-off's frozen check
# of ports, pins, pin order and outline, as at release 2.0. The check
# refuses release 2.0's database as a start, since that is the final
# layout itself.
FROZEN_RELEASE = 1.1
FROZEN_COMMIT = b61d3097300d7c11824342b172a93797f8e69a01
FROZEN_DEF_SHA256 = b3a3924b820d299001e14a29ae4342089b24c894560e643615784fbd4fb5dcc9
FROZEN_CORES = 8
FROZEN_TARGET = route
FROZEN_DIR = build/frozen_start
$(eval $(call release_rebuild,FROZEN,frozen-start))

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
