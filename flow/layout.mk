# THE SIGNED-OFF LAYOUT
# What the sign-off, the own checks, the fill checks, the power figures and
# the hand-off read at each level: a new layout of the whole flow (make
# final fill) that drops into the released place. Its frozen check starts
# from release 3.0's DEF of the level (make base), whose ports, pins, pin
# order, outline and top metals every later release kept.
LAYOUT_TARGETS = final fill
LAYOUT_FINAL = $(FINAL_DIR)
LAYOUT_GDS = $(FLOW_BUILD)/fill/$(DESIGN).gds
LAYOUT_DESIGN_FILE = $(DESIGN_FILE)
LAYOUT_SCAN_REPORT = $(FLOW_BUILD)/place/place.log
LAYOUT_SPARES_TAKEN =
LAYOUT_START_TARGETS = base
LAYOUT_START_RELEASE = $(BASE_RELEASE)
LAYOUT_START_DEF = $(BASE_FINAL)/$(DESIGN).def
LAYOUT_START_SHA256 = $(BASE_DEF_SHA256)

# The start must be the release run's DEF byte for byte before the
# sign-off reads it
.PHONY: layout-start
layout-start: $(LAYOUT_START_TARGETS)
	sha256sum $(LAYOUT_START_DEF) | grep -q '^$(LAYOUT_START_SHA256) ' \
	  || { echo "layout-start: $(LAYOUT_START_DEF) is not release $(LAYOUT_START_RELEASE)'s DEF"; exit 1; }
	@echo "layout-start: release $(LAYOUT_START_RELEASE) of $(DESIGN), DEF sha256 $(LAYOUT_START_SHA256)"
