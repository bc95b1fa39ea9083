# LAYOUT STAGES
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(NUM_CORES)
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PDN_DIR = $(FLOW_BUILD)/pdn
PLACE_DIR = $(FLOW_BUILD)/place
PLACE_DEF ?= $(PLACE_DIR)/batken_tpr.def
PLACE_NETLIST ?= $(PLACE_DIR)/batken_tpr.v

$(FLOORPLAN_FRAGMENT): flow/floorplan.py flow/settings.mk
	@mkdir -p $(@D)
	python3 flow/floorplan.py --output $@

$(PIN_FRAGMENT): flow/pins.py flow/pin_order.txt flow/settings.mk $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 flow/pins.py --netlist $(SYNTH_NETLIST) --output $@

$(FLOORPLAN_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/load.tcl $(FLOORPLAN_FRAGMENT) $(PIN_FRAGMENT) \
  $(SYNTH_NETLIST) $(wildcard constraints/*.sdc)
	$(PNR_RUN) -log $(FLOORPLAN_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null

$(FLOORPLAN_DIR)/2_scan.odb: flow/scan_swap.tcl $(FLOORPLAN_DIR)/1_floorplan.odb
	$(PNR_RUN) -log $(FLOORPLAN_DIR)/2_scan.log flow/scan_swap.tcl > /dev/null
	grep '^scan:' $(FLOORPLAN_DIR)/2_scan.log

$(PDN_DIR)/3_pdn.odb: flow/pdn.tcl $(FLOORPLAN_DIR)/2_scan.odb
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(PDN_DIR)/3_pdn.log flow/pdn.tcl > /dev/null

$(PLACE_DEF): flow/place.tcl flow/scan_stitch.tcl $(PDN_DIR)/3_pdn.odb
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null
	grep '^scan:' $(PLACE_DIR)/place.log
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
