# REVISION 2
# Revision 2 is made from the RTL of release 3.0, taken from its commit
# with the base (make base). eco/revision2.patch makes revision 2 from a
# copy of it, which both levels read, and the patch flow maps that copy's
# synthesis onto the released, routed layout of each level.
REVISION_DIR = build/revision2
REVISION_DESIGN_FILE = $(patsubst %.json,%_r2.json,$(DESIGN_FILE))
REVISION_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(REVISION_DESIGN_FILE)'))['files']))")
export REVISION_SYNTH_DIR = $(FLOW_BUILD)/revision_synth
export REVISION_SYNTH_NETLIST = $(REVISION_SYNTH_DIR)/$(DESIGN).v

# The copy is made again only when the released RTL or the patch changes
$(REVISION_DIR)/inputs.sha256: $(BASE_DIR)/src/Makefile FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard $(BASE_DIR)/src/rtl/*.sv)) eco/revision2.patch > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVISION_DIR)/applied: $(REVISION_DIR)/inputs.sha256
	rm -rf $(REVISION_DIR)/rtl
	cp -r $(BASE_DIR)/src/rtl $(REVISION_DIR)/rtl
	patch -p1 --no-backup-if-mismatch -d $(REVISION_DIR) < eco/revision2.patch
	touch $@

$(REVISION_RTL_FILES): $(REVISION_DIR)/applied

.PHONY: revision-rtl revision-synth
revision-rtl: $(REVISION_DIR)/applied
revision-synth: $(REVISION_SYNTH_NETLIST)

# DESIGN FILES
# Each configuration's design file of release 3.0 with the patched copy's
# sources and the bench settings of revision 2: IDCODE version 2 and
# CONFIG.REVISION 2. make design-files writes them; the committed ones must
# be equal.
REVISION_DESIGN_FILES = design_r2.json design_133_r2.json design_1l_r2.json
revision_design = python3 flow/revision_design.py $(BASE_DIR)/src/$(1).json
%_r2.json: $(BASE_DIR)/src/Makefile flow/revision_design.py
	$(call revision_design,$*) > $@

.PHONY: design-files
design-files: $(REVISION_DESIGN_FILES)

# THE REVISED LAYOUT
# Release 3.1 at each level: the patched routed database and the released
# filled GDS with the patch's metal and its fill redone
REVISION_FINAL = $(FLOW_BUILD)/eco/final
REVISION_FILL_DIR = $(FLOW_BUILD)/revision_fill
REVISION_GDS = $(REVISION_FILL_DIR)/$(DESIGN).gds

.PHONY: revision
revision: base eco refill
