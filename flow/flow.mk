# LAYOUT STAGES
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(NUM_CORES)

# Each stage is redone when the content of its inputs changes: its scripts,
# the settings it reads and the hash of the stage before it (see STAGE
# INPUTS in the Makefile). File dates alone redo nothing.
settings_of = $(foreach name,$(1),$(name)=$($(name)))
LOAD_SETTINGS = CORE_PERIOD FAST_LIB_FILES SLOW_LIB_FILES FLOW_SDC MACRO_HOLD_EXTRA PORT_HOLD_PORTS PORT_HOLD_EXTRA PNR_HOOKS SETRC_FILE SHIFT_MODES
floorplan_INPUTS = flow/floorplan.tcl flow/load.tcl flow/floorplan.py flow/pins.py flow/pin_order.txt \
  flow/scan_swap.tcl $(SYNTH_NETLIST) $(wildcard constraints/*.sdc) $(PNR_HOOKS)
floorplan_SETTINGS = $(call settings_of,$(LOAD_SETTINGS) TECH_LEF SC_LEF ADDITIONAL_LEFS DIE_WIDTH \
  CORE_MARGIN PLACE_SITE MACRO_PLACE_HALO MACRO_SPACING BANK_CHANNEL BANK_COLUMNS CORE_UTILIZATION \
  CORE_UTILIZATION_TOLERANCE IO_PLACER_H IO_PLACER_V TRACK_PITCH_X TRACK_PITCH_Y SCAN_FLOP_MAP \
  SCAN_CLOCK_GATE SCAN_ENABLE_PORT)
pdn_INPUTS = flow/pdn.tcl $(FLOW_BUILD)/floorplan/inputs.sha256
pdn_SETTINGS = $(call settings_of,$(filter-out PDN_DIR,$(filter PDN_% SUPPLY_%,$(.VARIABLES))))
place_INPUTS = flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_BUILD)/pdn/inputs.sha256
place_SETTINGS = $(call settings_of,DONT_USE_CELLS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  $(filter-out SCAN_REPORT,$(filter SCAN_%,$(.VARIABLES))) $(sort $(filter SPARE_%,$(.VARIABLES))))
cts_INPUTS = flow/cts.tcl $(FLOW_BUILD)/place/inputs.sha256
cts_SETTINGS = $(call settings_of,$(filter-out CTS_DIR,$(filter CTS_% MACRO_CLOCK_LEAD %_SLACK_MARGIN,$(.VARIABLES))))
route_INPUTS = flow/route.tcl $(FLOW_BUILD)/cts/inputs.sha256
route_SETTINGS = $(call settings_of,$(filter GRT_% ANTENNA_% FILL_CELLS RCX_RULES %_SLACK_MARGIN,$(.VARIABLES)))
$(FLOW_BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST)
$(FLOW_BUILD)/pdn/inputs.sha256: $(FLOW_BUILD)/floorplan/inputs.sha256
$(FLOW_BUILD)/place/inputs.sha256: $(FLOW_BUILD)/pdn/inputs.sha256
$(FLOW_BUILD)/cts/inputs.sha256: $(FLOW_BUILD)/place/inputs.sha256
$(FLOW_BUILD)/route/inputs.sha256: $(FLOW_BUILD)/cts/inputs.sha256
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PDN_DIR = $(FLOW_BUILD)/pdn
PLACE_DIR = $(FLOW_BUILD)/place
PLACE_DEF ?= $(PLACE_DIR)/$(DESIGN).def
PLACE_NETLIST ?= $(PLACE_DIR)/$(DESIGN).v

$(FLOORPLAN_FRAGMENT): $(FLOORPLAN_DIR)/inputs.sha256
	@mkdir -p $(@D)
	python3 flow/floorplan.py --output $@

$(PIN_FRAGMENT): $(FLOORPLAN_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 flow/pins.py --netlist $(SYNTH_NETLIST) --output $@

$(FLOORPLAN_DIR)/1_floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256 $(FLOORPLAN_FRAGMENT) $(PIN_FRAGMENT)
	$(PNR_RUN) -log $(FLOORPLAN_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null

$(FLOORPLAN_DIR)/2_scan.odb: $(FLOORPLAN_DIR)/1_floorplan.odb
	$(PNR_RUN) -log $(FLOORPLAN_DIR)/2_scan.log flow/scan_swap.tcl > /dev/null
	grep '^scan:' $(FLOORPLAN_DIR)/2_scan.log

$(PDN_DIR)/3_pdn.odb: $(PDN_DIR)/inputs.sha256 $(FLOORPLAN_DIR)/2_scan.odb
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(PDN_DIR)/3_pdn.log flow/pdn.tcl > /dev/null

$(PLACE_DEF): $(PLACE_DIR)/inputs.sha256 $(PDN_DIR)/3_pdn.odb
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null
	grep '^scan:' $(PLACE_DIR)/place.log
	grep '^spares:' $(PLACE_DIR)/place.log
	cat $(PLACE_DIR)/summary.rpt

$(PLACE_NETLIST): $(PLACE_DEF)

floorplan: $(FLOORPLAN_DIR)/2_scan.odb
pdn: $(PDN_DIR)/3_pdn.odb
place: $(PLACE_DEF)

# FLOORPLAN CHECK
.PHONY: floorplan-check
floorplan-check: $(PLACE_DEF)
	python3 checks/floorplan_check.py --settings flow/settings.mk --def $(PLACE_DEF)

# PICTURE
PICTURE_PNG ?= doc/layout_placed.png
.PHONY: picture
picture: $(PLACE_DEF)
	PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=1000 PICTURE_HIDDEN_LAYERS="Metal1 Metal5 TopMetal2" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	convert $(PICTURE_PNG) -colors 32 $(PICTURE_PNG)

# CLOCK TREE
CTS_DIR = $(FLOW_BUILD)/cts
$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.sha256 $(PLACE_DEF)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null
	grep '^cts:' $(CTS_DIR)/cts.log
	cat $(CTS_DIR)/summary.rpt

cts: $(CTS_DIR)/$(DESIGN).odb

# CLOCK TREE REPORT
# Tree cells, wire capacitance, insertion delay, spread and depth of the
# core clock, by tree below the trunk. Give CLOCK_REPORT_DB and
# CLOCK_REPORT_SPEF to read another stage or layout.
CLOCK_REPORT_DB ?= $(CTS_DIR)/$(DESIGN).odb
CLOCK_REPORT_SPEF ?=
CLOCK_REPORT ?= $(CTS_DIR)/clock_tree.rpt
.PHONY: clock-report
clock-report:
	@mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_REPORT_DB=$(abspath $(CLOCK_REPORT_DB)) CLOCK_REPORT_SPEF=$(if $(CLOCK_REPORT_SPEF),$(abspath $(CLOCK_REPORT_SPEF))) \
	  CLOCK_REPORT=$(abspath $(CLOCK_REPORT)) $(PNR_RUN) -log $(CLOCK_REPORT:.rpt=.log) flow/clock_report.tcl > /dev/null
	cat $(CLOCK_REPORT)

# ROUTING
# The whole flow of this RTL ends in the released layout. A metal-only patch
# on a routed base is built apart from it (flow/eco.mk).
ROUTE_DIR = $(FLOW_BUILD)/route
FINAL_DIR = $(FLOW_BUILD)/final
$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/inputs.sha256 $(CTS_DIR)/$(DESIGN).odb
	@mkdir -p $(ROUTE_DIR)
	$(PNR_RUN) -log $(ROUTE_DIR)/route.log flow/route.tcl > /dev/null
	grep '^route:' $(ROUTE_DIR)/route.log
	cat $(ROUTE_DIR)/summary.rpt

$(ROUTE_DIR)/$(DESIGN).def $(ROUTE_DIR)/$(DESIGN).v $(ROUTE_DIR)/$(DESIGN).spef: $(ROUTE_DIR)/$(DESIGN).odb

route: $(ROUTE_DIR)/$(DESIGN).odb

# FINAL DATABASE
# The routed database as it is released
FINAL_FILES = $(DESIGN).odb $(DESIGN).def $(DESIGN).v $(DESIGN).spef
$(FINAL_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/$(DESIGN).odb
	@mkdir -p $(FINAL_DIR)
	cp $(FINAL_FILES:%=$(ROUTE_DIR)/%) $(FINAL_DIR)/

$(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef: $(FINAL_DIR)/$(DESIGN).odb

# GDS
# The layout of every cell comes from the kit's GDS, merged by KLayout
GDS_FILE = $(FINAL_DIR)/$(DESIGN).gds
$(GDS_FILE): flow/gds.py $(FINAL_DIR)/$(DESIGN).odb
	klayout -zz -r flow/gds.py -rd input_def=$(FINAL_DIR)/$(DESIGN).def -rd output_gds=$@ \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	grep '^gds:' $(FINAL_DIR)/gds.log

.PHONY: gds views
gds: $(GDS_FILE)

# HAND-OFF VIEWS
# Each corner and each mode is written in a session of its own
VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func scan_shift mbist
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib) \
  $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc) $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef

$(VIEWS_DIR)/$(DESIGN)_%.lib: flow/views.tcl flow/model_margins.py $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(PNR_RUN) -log $(VIEWS_DIR)/view_$*.log flow/views.tcl > /dev/null

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_slow.lib

$(VIEWS_DIR)/$(DESIGN)_%.sdc: flow/views.tcl $(FINAL_DIR)/$(DESIGN).odb $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	VIEW_CORNER=slow VIEW_MODE=$* $(PNR_RUN) -log $(VIEWS_DIR)/sdc_$*.log flow/views.tcl > /dev/null

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES)

final: $(GDS_FILE) $(VIEW_FILES)

# ROUTED PICTURE
ROUTED_PNG ?= doc/layout.png
.PHONY: picture-routed
picture-routed: $(FINAL_DIR)/$(DESIGN).def
	PICTURE_DEF=$< PICTURE_PNG=$(ROUTED_PNG) PICTURE_WIDTH=800 PICTURE_HIDDEN_LAYERS="Metal1 TopMetal1 TopMetal2" \
	  PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	convert $(ROUTED_PNG) -colors 32 $(ROUTED_PNG)

# SPARE FIELD PICTURE
SPARES_PNG ?= doc/spares.png
.PHONY: picture-spares
picture-spares: $(FINAL_DIR)/$(DESIGN).def
	klayout -zz -r flow/spares_map.py -rd input_def=$< -rd output_png=$(SPARES_PNG) > $(FINAL_DIR)/spares_map.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/spares_map.log; exit 1; }
	grep '^spares map:' $(FINAL_DIR)/spares_map.log
	convert $(SPARES_PNG) -colors 32 $(SPARES_PNG)

# GRID PICTURE
GRID_PNG ?= doc/grid.png
.PHONY: picture-grid
picture-grid: $(FINAL_DIR)/$(DESIGN).odb
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(GRID_PNG) PICTURE_WIDTH=1000 \
	  PICTURE_HIDDEN_LAYERS="Metal1 Metal2 Metal3 Metal4" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture_grid.log 2>&1
	convert $(GRID_PNG) -colors 32 $(GRID_PNG)

# PATHS
# The worst path at each pin of PATHS_LIST ("to PIN" or "from PIN" a
# line), on a routed database with sign-off's slow extraction, for the run
# records. Give PATHS_DB and PATHS_SPEF to read another layout.
PATHS_LIST ?= runs/paths_7_5.txt
PATHS_DB ?= $(FINAL_DIR)/$(DESIGN).odb
PATHS_SPEF ?= build/signoff/$(DESIGN)_133/parasitics/slow_1p08V_125C.spef
PATHS_REPORT ?= build/paths.rpt
.PHONY: paths
paths:
	PATHS_DB=$(abspath $(PATHS_DB)) PATHS_SPEF=$(abspath $(PATHS_SPEF)) PATHS_LIST=$(PATHS_LIST) \
	  PATHS_REPORT=$(PATHS_REPORT) $(PNR_RUN) -log $(PATHS_REPORT:.rpt=.log) flow/paths.tcl > /dev/null
	grep -E '^(Startpoint|Endpoint)|slack' $(PATHS_REPORT)
