# FILL EXTRACTION
# The signed-off layout with the fill's boxes from its GDS, each piece a
# floating conductor, extracted at the sign-off's three corners. The
# sign-off's own extraction reads no fill from the database.
ifeq ($(DESIGN),batken_tpr_1l)
FILL_RC_DIR ?= build/fill_rc_1l
else
FILL_RC_DIR ?= build/fill_rc
endif
FILL_GDS ?= $(LAYOUT_GDS)
FILL_WINDOW_GDS ?= $(FLOW_BUILD)/fill_window/$(DESIGN).gds
# Set, not defaulted, because a make of the block that calls the derivative
# would pass the block's DEF in the environment
export FILL_RC_DEF = $(LAYOUT_FINAL)/$(DESIGN).def

# The sign-off's rules, cut resistances and corners, whose RC is the
# nominal capacitance scaled by C_UNIT
export FILL_RC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export FILL_RC_CUT_OHMS = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export FILL_RC_COUPLING_THRESHOLD = 0.001
FILL_RC_CORNERS = slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88
FILL_RC_TYPICAL = typ_1p20V_25C
FILL_RC_REFERENCE ?= build/signoff/$(DESIGN)/parasitics

# Couplings that the elimination makes between design nodes and that are
# smaller than this (pF) go to ground at both ends
FILL_RC_MIN_COUPLING = 1e-5

# Data activity of the specification's grade power workload, and the
# typical corner's supply for the energy
FILL_RC_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl
FILL_RC_CLOCK_PORT = core_clk
FILL_RC_VOLTS = 1.2

# The sign-off extracts in OpenROAD, with one thread. The router's own
# extraction gave other figures (up to 2.7 times on a net), so OpenROAD
# runs these sessions.
FILL_RC_RUN = openroad -no_init -no_splash -exit -threads 1
FILL_RC_SCRIPT = python3 flow/fill_parasitics.py
FILL_RC_CORNER_NAMES = $(foreach corner,$(FILL_RC_CORNERS),$(firstword $(subst :, ,$(corner))))

# STAGE INPUTS
# As for the layout stages: a stage is redone when the content of its
# inputs or its settings change
fill_rc_unfilled_INPUTS = $(FILL_RC_DEF) flow/fill_extract.tcl flow/fill_parasitics.py $(FILL_RC_RULES) \
  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(wildcard constraints/*.sdc)
fill_rc_unfilled_SETTINGS = $(FILL_RC_CUT_OHMS) $(FILL_RC_COUPLING_THRESHOLD) $(FILL_RC_CORNERS) \
  $(FILL_RC_MIN_COUPLING) $(FLOW_SDC) $(CORE_PERIOD)
fill_rc_compare_INPUTS = $(FILL_RC_CORNER_NAMES:%=$(FILL_RC_REFERENCE)/%.spef) $(FILL_RC_DIR)/unfilled/inputs.sha256
fill_rc_whole_INPUTS = $(FILL_GDS) $(FILL_RC_ACTIVITY) $(FILL_RC_DIR)/unfilled/inputs.sha256
fill_rc_window_INPUTS = $(FILL_WINDOW_GDS) $(FILL_RC_ACTIVITY) $(FILL_RC_DIR)/unfilled/inputs.sha256

$(FILL_RC_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(fill_rc_$*_INPUTS)) && echo '$(fill_rc_$*_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FILL_RC_DIR)/compare/inputs.sha256 $(FILL_RC_DIR)/whole/inputs.sha256 $(FILL_RC_DIR)/window/inputs.sha256: \
  $(FILL_RC_DIR)/unfilled/inputs.sha256

# WITHOUT FILL
# The same session on an empty list of pieces, which must give the
# sign-off's SPEFs net for net
FILL_RC_UNFILLED = $(FILL_RC_DIR)/unfilled
$(FILL_RC_UNFILLED)/$(FILL_RC_TYPICAL).spef: $(FILL_RC_UNFILLED)/inputs.sha256
	rm -f $(FILL_RC_UNFILLED)/*.spef
	: > $(FILL_RC_UNFILLED)/pieces.tsv
	FILL_RC_PIECES=$(FILL_RC_UNFILLED)/pieces.tsv FILL_RC_NETS=$(FILL_RC_UNFILLED)/nets.tsv \
	  FILL_RC_EXTENT=$(FILL_RC_UNFILLED)/extent.txt FILL_RC_SPEF=$(FILL_RC_UNFILLED)/raw.spef \
	  FILL_RC_COORDINATES=$(FILL_RC_UNFILLED)/coordinates.spef \
	  $(FILL_RC_RUN) -log $(FILL_RC_UNFILLED)/extract.log flow/fill_extract.tcl > /dev/null
	$(FILL_RC_SCRIPT) reduce --raw $(FILL_RC_UNFILLED)/raw.spef --nets $(FILL_RC_UNFILLED)/nets.tsv \
	  --output-dir $(FILL_RC_UNFILLED) --corners $(FILL_RC_CORNERS) --min-coupling $(FILL_RC_MIN_COUPLING)
	FILL_RC_CHECK_SPEF=$@ FILL_RC_UNANNOTATED=$(FILL_RC_UNFILLED)/unannotated.txt \
	  $(FILL_RC_RUN) -log $(FILL_RC_UNFILLED)/annotation.log flow/fill_annotation.tcl > /dev/null

$(FILL_RC_DIR)/compare/compare.txt: $(FILL_RC_DIR)/compare/inputs.sha256 $(FILL_RC_UNFILLED)/$(FILL_RC_TYPICAL).spef
	$(FILL_RC_SCRIPT) compare --spef-dir $(FILL_RC_UNFILLED) --reference-dir $(FILL_RC_REFERENCE) \
	  --corners $(FILL_RC_CORNER_NAMES) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

# WITH FILL
# $(1): stage folder, $(2): fill GDS, $(3): where the SPEFs, table and
# summary go, $(4): summary options. The SPEFs are moved there only once
# the timer has read each of them back.
define fill_rc_stage
$(3)/summary.txt: $(1)/inputs.sha256 $(FILL_RC_UNFILLED)/$(FILL_RC_TYPICAL).spef
	rm -rf $(3)/summary.txt $(FILL_RC_CORNER_NAMES:%=$(3)/%.spef) $(1)/spef
	$(FILL_RC_SCRIPT) pieces --gds $(2) --output $(1)/pieces.tsv
	FILL_RC_PIECES=$(1)/pieces.tsv FILL_RC_NETS=$(1)/nets.tsv FILL_RC_EXTENT=$(1)/extent.txt \
	  FILL_RC_SPEF=$(1)/raw.spef $(FILL_RC_RUN) -log $(1)/extract.log flow/fill_extract.tcl > /dev/null
	grep '^fill:' $(1)/extract.log
	$(FILL_RC_SCRIPT) reduce --raw $(1)/raw.spef --nets $(1)/nets.tsv --output-dir $(1)/spef \
	  --corners $(FILL_RC_CORNERS) --min-coupling $(FILL_RC_MIN_COUPLING)
	for corner in $(FILL_RC_CORNER_NAMES); do \
	  FILL_RC_CHECK_SPEF=$(1)/spef/$$$$corner.spef FILL_RC_UNANNOTATED=$(1)/spef/unannotated_$$$$corner.txt \
	    $(FILL_RC_RUN) -log $(1)/spef/annotation_$$$$corner.log flow/fill_annotation.tcl > /dev/null || exit 1; \
	done
	$(FILL_RC_SCRIPT) annotation --reference $(FILL_RC_UNFILLED)/unannotated.txt \
	  --reports $(FILL_RC_CORNER_NAMES:%=$(1)/spef/unannotated_%.txt)
	mv $(FILL_RC_CORNER_NAMES:%=$(1)/spef/%.spef) $(3)/
	$(FILL_RC_SCRIPT) summary --unfilled-dir $(FILL_RC_UNFILLED) --filled-dir $(3) --bounds $(1)/spef/bounds.tsv \
	  --nets $(1)/nets.tsv --corners $(FILL_RC_CORNER_NAMES) --typical $(FILL_RC_TYPICAL) \
	  --activity $(FILL_RC_ACTIVITY) --clock-port $(FILL_RC_CLOCK_PORT) --volts $(FILL_RC_VOLTS) $(4) \
	  --table $(3)/added_capacitance.tsv --summary $(3)/summary.txt
endef

$(eval $(call fill_rc_stage,$(FILL_RC_DIR)/whole,$(FILL_GDS),$(FILL_RC_DIR),))
$(eval $(call fill_rc_stage,$(FILL_RC_DIR)/window,$(FILL_WINDOW_GDS),$(FILL_RC_DIR)/window,\
  --window --extent $(FILL_RC_DIR)/window/extent.txt --coordinates $(FILL_RC_UNFILLED)/coordinates.spef))

.PHONY: fill-rc fill-rc-window fill-rc-compare fill-rc-cases
fill-rc: $(FILL_RC_DIR)/summary.txt fill-rc-compare
fill-rc-window: $(FILL_RC_DIR)/window/summary.txt fill-rc-compare
fill-rc-compare: $(FILL_RC_DIR)/compare/compare.txt

# BAD INPUTS
# Each must fail its check for the reason given, and the complete SPEF
# must pass
FILL_RC_CASES = tests/cases/fill_rc
fill-rc-cases:
	@mkdir -p $(FILL_RC_DIR)/cases
	-$(FILL_RC_SCRIPT) check --spef $(FILL_RC_CASES)/fill_left.spef --nets $(FILL_RC_CASES)/nets.tsv \
	  > $(FILL_RC_DIR)/cases/fill_left.log
	grep -q '^FAIL fill parasitics: .*fill_left.spef: net core_clk: node \*4:1 of a fill piece' \
	  $(FILL_RC_DIR)/cases/fill_left.log
	-$(FILL_RC_SCRIPT) check --spef $(FILL_RC_CASES)/net_missing.spef --nets $(FILL_RC_CASES)/nets.tsv \
	  > $(FILL_RC_DIR)/cases/net_missing.log
	grep -q '^FAIL fill parasitics: .*net_missing.spef: design net data_b missing' $(FILL_RC_DIR)/cases/net_missing.log
	-$(FILL_RC_SCRIPT) compare --spef-dir $(FILL_RC_CASES) --reference-dir $(FILL_RC_CASES)/reference \
	  --corners complete > $(FILL_RC_DIR)/cases/resistance_changed.log
	grep -q '^FAIL fill parasitics: without fill at complete, .* and 0.500000 ohm (data_a)' \
	  $(FILL_RC_DIR)/cases/resistance_changed.log
	-$(FILL_RC_SCRIPT) annotation --reference $(FILL_RC_CASES)/unannotated.txt \
	  --reports $(FILL_RC_CASES)/unannotated_extra.txt > $(FILL_RC_DIR)/cases/unannotated_extra.log
	grep -q '^FAIL fill parasitics: .*unannotated_extra.txt: 1 unannotated drivers more than without fill, u_register_a/Q' \
	  $(FILL_RC_DIR)/cases/unannotated_extra.log
	$(FILL_RC_SCRIPT) check --spef $(FILL_RC_CASES)/complete.spef --nets $(FILL_RC_CASES)/nets.tsv
