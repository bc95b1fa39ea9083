# PATCH
# The changed registers' cones from the synthesis of this RTL, mapped onto
# the base's spare cells and routed on Metal1 to Metal5
ECO_DIR = $(FLOW_BUILD)/eco
export ECO_BASE_DB = $(abspath $(BASE_FINAL))/$(DESIGN).odb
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
