# PATCH
# The changed registers' cones from the synthesis of the revised RTL, mapped
# onto the base's spare cells and routed on Metal1 to Metal5
export ECO_DIR = $(FLOW_BUILD)/eco
export ECO_BASE_DB = $(abspath $(BASE_FINAL))/$(DESIGN).odb
export ECO_BASE_DEF = $(abspath $(BASE_FINAL))/$(DESIGN).def
export ECO_BASE_SPEF = $(abspath $(BASE_FINAL))/$(DESIGN).spef
export ECO_EDITS = $(ECO_DIR)/edits.tcl
export ECO_FINAL = $(ECO_DIR)/final
ECO_ANCHORS = eco/anchors.txt
ECO_AVOIDED = eco/avoided_spares.txt
STDCELL_SLOW_LIB = $(firstword $(SLOW_LIB_FILES))
eco_INPUTS = flow/eco_patch.py flow/eco_netlist.py flow/eco_base_timing.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_final.tcl flow/eco_splice.py \
  flow/eco_record.py flow/eco_def.py flow/eco_clock_check.py flow/eco_reports.tcl flow/eco_timing.tcl flow/load.tcl $(ECO_ANCHORS) $(ECO_AVOIDED) $(REVISION_SYNTH_NETLIST) $(wildcard constraints/*.sdc)
eco_SETTINGS = $(call settings_of,BASE_COMMIT BASE_DEF_SHA256 $(LOAD_SETTINGS) DONT_USE_CELLS MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER ECO_CLOCK_LAYERS ECO_MIN_SLACK GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER RCX_RULES STDCELL_SLOW_LIB)
# The clock branch keeps off Metal5, where the frozen TopMetal1 fill keeps
# clear of clock wires
export ECO_CLOCK_LAYERS = Metal2-Metal4
$(ECO_DIR)/inputs.sha256: $(REVISION_SYNTH_NETLIST)

# The base's arrival, slack and loads of every net, extracted, slow corner.
# The base is named by its DEF's hash, which make base checks, and is not
# rebuilt from here.
export ECO_BASE_TIMING = $(ECO_DIR)/base_timing.tsv
$(ECO_BASE_TIMING): $(ECO_DIR)/inputs.sha256
	sha256sum $(ECO_BASE_DEF) | grep -q '^$(BASE_DEF_SHA256) ' \
	  || { echo "eco: $(ECO_BASE_DEF) is missing or not release $(BASE_RELEASE)'s; run make base"; exit 1; }
	$(PNR_RUN) -log $(ECO_DIR)/base_timing.log flow/eco_base_timing.tcl > /dev/null
	grep '^eco:' $(ECO_DIR)/base_timing.log

# Netlist difference and spare mapping. A base net that takes a load of the
# patch needs this much setup slack in the base: two or three spare gates of
# the smallest drive and their wires add up to about 2.5 ns at the slow
# corner, which the derivative's decode nets can give at 8.68 ns. At 7.5 ns
# no decode net of the block has 3 ns, so it takes 0.8 ns; its inverters of
# base nets sit beside their drivers, which keeps the loads short.
ifeq ($(DESIGN),batken_tpr_1l)
ECO_MIN_SLACK = 3.0
else
ECO_MIN_SLACK = 0.8
endif
$(ECO_EDITS): $(ECO_BASE_TIMING)
	python3 flow/eco_patch.py --base-timing $(ECO_BASE_TIMING) --min-slack $(ECO_MIN_SLACK) --base-netlist $(BASE_FINAL)/$(DESIGN).v --base-def $(ECO_BASE_DEF) \
	  --new-netlist $(REVISION_SYNTH_NETLIST) --liberty $(STDCELL_SLOW_LIB) --anchors $(ECO_ANCHORS) --avoid $(ECO_AVOIDED) --design $(DESIGN) --tcl $@ \
	  --record $(ECO_DIR)/mapping.json --taken $(ECO_DIR)/spares_taken.txt \
	  > $(ECO_DIR)/mapping.log 2>&1 || { cat $(ECO_DIR)/mapping.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/mapping.log

# Connections on the base database, port and clock-sink timing before
# routing, and the patched DEF with the touched nets unrouted
$(ECO_DIR)/patched.def: $(ECO_EDITS)
	$(PNR_RUN) -log $(ECO_DIR)/patched.log flow/eco.tcl > /dev/null
	grep '^eco:' $(ECO_DIR)/patched.log

# Routing in a scratch session with every other net held
$(ECO_DIR)/routed.def: $(ECO_DIR)/patched.def
	$(PNR_RUN) -log $(ECO_DIR)/route.log flow/eco_route.tcl > /dev/null
	grep '^eco:' $(ECO_DIR)/route.log

# The routed nets and branches spliced into the patched DEF
$(ECO_FINAL)/$(DESIGN).def: $(ECO_DIR)/routed.def
	@mkdir -p $(ECO_FINAL)
	python3 flow/eco_splice.py --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/routed.def \
	  --edits $(ECO_EDITS) --route-nets $(ECO_DIR)/route_nets.txt \
	  --freed-nets $(ECO_DIR)/freed_nets.txt --output $@

# Rules, antennas, database and netlist; extraction and timing after the
# patch; the clock nets held to their base; cells, rerouted nets and record
$(ECO_FINAL)/$(DESIGN).odb: $(ECO_FINAL)/$(DESIGN).def
	$(PNR_RUN) -log $(ECO_DIR)/final.log flow/eco_final.tcl > /dev/null
	grep '^eco:' $(ECO_DIR)/final.log
	$(PNR_RUN) -log $(ECO_DIR)/timing.log flow/eco_timing.tcl > /dev/null
	grep '^eco:' $(ECO_DIR)/timing.log
	python3 flow/eco_clock_check.py --base $(ECO_BASE_DEF) --revised $< --tech-lef $(TECH_LEF) \
	  --layers $(ECO_CLOCK_LAYERS) --nets $$(sed -n 's/^eco clock net: //p' $(ECO_DIR)/route.log) \
	  > $(ECO_DIR)/clock_check.log || { cat $(ECO_DIR)/clock_check.log; rm $@; exit 1; }
	cat $(ECO_DIR)/clock_check.log
	python3 flow/eco_record.py --folder $(ECO_DIR) --base-def $(ECO_BASE_DEF) --def $< --period $(CORE_PERIOD) \
	  || { rm $@; exit 1; }

$(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/$(DESIGN).spef: $(ECO_FINAL)/$(DESIGN).odb

.PHONY: eco
eco: $(ECO_FINAL)/$(DESIGN).odb

# PATCH PICTURE
# Taken spares in yellow, the new registers in red and the patch's nets in
# green, over the cells, the macros and the spares left
ECO_PNG = doc/eco_r2$(if $(LEVEL),_$(LEVEL)).png
.PHONY: picture-eco
picture-eco: $(ECO_FINAL)/$(DESIGN).def
	klayout -zz -r flow/eco_map.py -rd input_def=$(ECO_FINAL)/$(DESIGN).def -rd patch=$(ECO_DIR)/patch.json \
	  -rd output_png=$(ECO_PNG) > $(ECO_DIR)/eco_map.log 2>&1 || { tail -n 20 $(ECO_DIR)/eco_map.log; exit 1; }
	grep '^eco map:' $(ECO_DIR)/eco_map.log
	convert $(ECO_PNG) -colors 32 $(ECO_PNG)

# CLOCK BRANCH CHECK CASES
# A branch on Metal2 and Metal3 that keeps every base wire must pass, and
# the same with a trunk segment moved and the branch on Metal5 must fail
ECO_CASES = tests/cases/eco
.PHONY: eco-check-cases
eco-check-cases:
	python3 flow/eco_clock_check.py --base $(ECO_CASES)/clock_base.def --revised $(ECO_CASES)/clock_branch.def \
	  --tech-lef $(TECH_LEF) --nets clknet_leaf_1
	! python3 flow/eco_clock_check.py --base $(ECO_CASES)/clock_base.def --revised $(ECO_CASES)/clock_branch_moved.def \
	  --tech-lef $(TECH_LEF) --nets clknet_leaf_1
	@echo "eco-check-cases: the kept branch passed and the moved one failed"
