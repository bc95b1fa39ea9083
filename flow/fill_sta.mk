# TIMING WITH THE FILL
# The sign-off's extraction does not see the metal fill, so the signed-off
# DEF is timed here on the filled layout's parasitics, beside the same
# sessions on the sign-off's own extraction of each grade.
FILL_SPEF_DIR ?= $(FILL_RC_DIR)
FILL_STA_DEF = $(LAYOUT_FINAL)/$(DESIGN).def
# The derivative has one grade, 115.2 MHz
ifeq ($(DESIGN),batken_tpr_1l)
FILL_STA_DIR = build/fill_sta_1l
FILL_STA_GRADES = $(DESIGN):8.68
else
FILL_STA_DIR = build/fill_sta
FILL_STA_GRADES = $(DESIGN):8.68 $(DESIGN)_133:7.5
endif
FILL_STA_MODES = func scan_shift mbist
FILL_STA_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# The sign-off times in OpenROAD. The router's own timer gave slacks up to
# 0.14 ns apart from the sign-off's at the ports, so OpenROAD runs these.
STA_RUN = openroad -no_init -no_splash -exit -threads 1
STA_VERSION = $(shell openroad -version)

FILL_STA_NAMES = $(foreach grade,$(FILL_STA_GRADES),$(firstword $(subst :, ,$(grade))))
grade_period = $(lastword $(subst :, ,$(filter $(1):%,$(FILL_STA_GRADES))))
slow_1p08V_125C_LIBS = $(SLOW_LIB_FILES)
typ_1p20V_25C_LIBS = $(TYP_LIB_FILES)
fast_1p32V_m40C_LIBS = $(FAST_LIB_FILES)

# A session is SET/GRADE/MODE/CORNER, SET being fill or reference
fill_sessions = $(foreach grade,$(FILL_STA_NAMES),$(foreach mode,$(FILL_STA_MODES),$(foreach corner,$(FILL_STA_CORNERS),\
  $(FILL_STA_DIR)/timing/$(1)/$(grade)/$(mode)/$(corner)/result.tsv)))
session_spef = $(if $(filter reference,$(word 1,$(1))),build/signoff/$(word 2,$(1))/parasitics,$(FILL_SPEF_DIR))/$(word 4,$(1)).spef
session_inputs = flow/fill_timing.tcl $(FILL_STA_DEF) $(call session_spef,$(1)) $($(word 4,$(1))_LIBS) \
  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(wildcard constraints/*.sdc)
session_settings = $(word 3,$(1)) CORE_PERIOD=$(call grade_period,$(word 2,$(1))) $(STA_VERSION)

$(FILL_STA_DIR)/timing/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(call session_inputs,$(subst /, ,$*))) && echo '$(call session_settings,$(subst /, ,$*))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FILL_STA_DIR)/timing/%/result.tsv: $(FILL_STA_DIR)/timing/%/inputs.sha256
	rm -f $@
	TIMING_LIBS="$($(word 4,$(subst /, ,$*))_LIBS)" TIMING_DEF=$(FILL_STA_DEF) \
	  TIMING_SPEF=$(call session_spef,$(subst /, ,$*)) TIMING_SDC=constraints/$(word 3,$(subst /, ,$*)).sdc \
	  CORE_PERIOD=$(call grade_period,$(word 2,$(subst /, ,$*))) TIMING_DIR=$(@D) \
	  $(STA_RUN) -log $(@D)/session.log flow/fill_timing.tcl > /dev/null

.PRECIOUS: $(FILL_STA_DIR)/timing/%/inputs.sha256 $(FILL_STA_DIR)/power/%/inputs.sha256

# The filled parasitics are made first where the fill extraction writes them
FILL_SPEF_STAGE ?= $(if $(and $(FILL_RC_DIR),$(filter $(FILL_RC_DIR),$(FILL_SPEF_DIR))),$(FILL_RC_DIR)/summary.txt)
$(patsubst %/result.tsv,%/inputs.sha256,$(call fill_sessions,fill)): $(FILL_SPEF_STAGE)

# SUMMARIES
# Each fails on a negative slack and on a session that is missing, cut
# short or unreadable. The filled figures stand beside the sign-off's only
# while the reference gives the sign-off's slacks.
FILL_STA_LISTS = --modes $(FILL_STA_MODES) --corners $(FILL_STA_CORNERS)
.PHONY: fill-timing fill-timing-reference fill-power fill-sta-cases
fill-timing: fill-timing-reference $(call fill_sessions,fill)
	python3 flow/fill_timing.py summary --sessions $(FILL_STA_DIR)/timing/fill \
	  --reference $(FILL_STA_DIR)/timing/reference --grades $(FILL_STA_NAMES) $(FILL_STA_LISTS) \
	  --output $(FILL_STA_DIR)/fill_timing.txt

fill-timing-reference: $(call fill_sessions,reference)
	python3 flow/fill_timing.py signoff --sessions $(FILL_STA_DIR)/timing/reference \
	  --reports $(foreach name,$(FILL_STA_NAMES),$(name)=build/signoff/$(name)/report.json) $(FILL_STA_LISTS) \
	  --output $(FILL_STA_DIR)/fill_timing_reference.txt

# PEAK POWER WITH THE FILL
# The sign-off's peak power plus the switching power of the fill's
# capacitance, net by net, at the typical corner and the grade's own
# peak-window activity. The timer's power on both SPEFs is a cross-check.
FILL_CAPACITANCE ?= $(FILL_SPEF_DIR)/added_capacitance.tsv
FILL_POWER_DIR = $(FILL_STA_DIR)/power
FILL_POWER_CORNER = typ_1p20V_25C
power_spef = $(if $(filter unfilled,$(word 2,$(1))),build/signoff/$(word 1,$(1))/parasitics,$(FILL_SPEF_DIR))/$(FILL_POWER_CORNER).spef
power_inputs = flow/fill_power.tcl flow/fill_power.py $(FILL_STA_DEF) $(call power_spef,$(1)) $(TYP_LIB_FILES) \
  $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(wildcard constraints/*.sdc) build/signoff/$(word 1,$(1))/activity/activity.tcl

$(FILL_POWER_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(call power_inputs,$(subst /, ,$*))) \
	  && echo 'CORE_PERIOD=$(call grade_period,$(firstword $(subst /, ,$*))) $(STA_VERSION)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FILL_POWER_DIR)/%/power.rpt: $(FILL_POWER_DIR)/%/inputs.sha256
	rm -f $@
	python3 flow/fill_power.py activity --input build/signoff/$(firstword $(subst /, ,$*))/activity/activity.tcl \
	  --output $(@D)/activity.tsv
	POWER_LIBS="$(TYP_LIB_FILES)" POWER_DEF=$(FILL_STA_DEF) POWER_SPEF=$(call power_spef,$(subst /, ,$*)) \
	  POWER_SDC=constraints/func.sdc CORE_PERIOD=$(call grade_period,$(firstword $(subst /, ,$*))) \
	  POWER_ACTIVITY=$(@D)/activity.tsv POWER_DIR=$(@D) $(STA_RUN) -log $(@D)/session.log flow/fill_power.tcl > /dev/null

$(FILL_STA_NAMES:%=$(FILL_POWER_DIR)/%/filled/inputs.sha256): $(FILL_SPEF_STAGE)

fill-power: $(foreach name,$(FILL_STA_NAMES),$(FILL_POWER_DIR)/$(name)/unfilled/power.rpt $(FILL_POWER_DIR)/$(name)/filled/power.rpt)
	status=0; for grade in $(FILL_STA_NAMES); do \
	  python3 flow/fill_power.py summary --grade $$grade --capacitance $(FILL_CAPACITANCE) \
	    --activity $(FILL_POWER_DIR)/$$grade/unfilled/activity.tsv --drivers $(FILL_POWER_DIR)/$$grade/unfilled/drivers.tsv \
	    --report build/signoff/$$grade/report.json --limits signoff/$$grade.limits.toml \
	    --liberty $(firstword $(TYP_LIB_FILES)) --unfilled $(FILL_POWER_DIR)/$$grade/unfilled \
	    --filled $(FILL_POWER_DIR)/$$grade/filled --output $(FILL_POWER_DIR)/$$grade/summary.txt || status=1; \
	done; exit $$status

# BAD INPUTS
# Each case must fail its script for the reason given, and the good
# session pair must pass
FILL_STA_CASES = tests/cases/fill_sta
FILL_CASE_LOGS = $(FILL_STA_DIR)/cases
# The cases hold figures of the two-lane block at the specification's
# grade, whose name they carry at either level
FILL_CASE_GRADE = batken_tpr
FILL_CASE_SESSION = --grades $(FILL_CASE_GRADE) --corners slow_1p08V_125C
# A grade 0.1 mW under its goal, with 1 pF of fill on a clock net
FILL_POWER_CASE = --grade $(FILL_CASE_GRADE) --activity $(FILL_STA_CASES)/power_over_goal/activity.tsv \
  --drivers $(FILL_STA_CASES)/power_over_goal/drivers.tsv --report $(FILL_STA_CASES)/power_over_goal/report.json \
  --limits signoff/$(FILL_CASE_GRADE).limits.toml --liberty $(firstword $(TYP_LIB_FILES)) \
  --unfilled $(FILL_STA_CASES)/power_over_goal/unfilled --filled $(FILL_STA_CASES)/power_over_goal/filled
fill-sta-cases:
	@mkdir -p $(FILL_CASE_LOGS)
	python3 flow/fill_timing.py summary --sessions $(FILL_STA_CASES)/timing/fill --reference $(FILL_STA_CASES)/timing/reference \
	  $(FILL_CASE_SESSION) --modes func --output $(FILL_CASE_LOGS)/good.txt > $(FILL_CASE_LOGS)/good.log
	-python3 flow/fill_timing.py check $(FILL_STA_CASES)/negative_slack > $(FILL_CASE_LOGS)/negative_slack.log
	grep -q '^FAIL fill timing: .*negative_slack: hold slack -0.0123 ns' $(FILL_CASE_LOGS)/negative_slack.log
	-python3 flow/fill_timing.py check $(FILL_STA_CASES)/truncated > $(FILL_CASE_LOGS)/truncated.log
	grep -q "^FAIL fill timing: .*truncated/result.tsv: no closing 'end' line" $(FILL_CASE_LOGS)/truncated.log
	-python3 flow/fill_timing.py check $(FILL_STA_CASES)/unannotated \
	  --reference $(FILL_STA_CASES)/timing/reference/$(FILL_CASE_GRADE)/func/slow_1p08V_125C > $(FILL_CASE_LOGS)/unannotated.log
	grep -q '^FAIL fill timing: .*unannotated: 1 drivers without parasitics' $(FILL_CASE_LOGS)/unannotated.log
	-python3 flow/fill_timing.py summary --sessions $(FILL_STA_CASES)/timing/fill --reference $(FILL_STA_CASES)/timing/reference \
	  $(FILL_CASE_SESSION) --modes func scan_shift --output $(FILL_CASE_LOGS)/missing.txt > $(FILL_CASE_LOGS)/missing.log
	grep -q '^FAIL fill timing: .*fill/$(FILL_CASE_GRADE)/scan_shift/slow_1p08V_125C: no result.tsv' $(FILL_CASE_LOGS)/missing.log
	-python3 flow/fill_timing.py signoff --sessions $(FILL_STA_CASES)/timing/reference \
	  --reports $(FILL_CASE_GRADE)=$(FILL_STA_CASES)/report_differs.json --modes func --corners slow_1p08V_125C \
	  --output $(FILL_CASE_LOGS)/signoff_differs.txt > $(FILL_CASE_LOGS)/signoff_differs.log
	grep -q "^FAIL fill timing reference: $(FILL_CASE_GRADE) setup/func/slow_1p08V_125C: 1.640998 ns against the sign-off's 1.646000" \
	  $(FILL_CASE_LOGS)/signoff_differs.log
	-python3 flow/fill_power.py activity --input $(FILL_STA_CASES)/activity_unparsed.tcl \
	  --output $(FILL_CASE_LOGS)/activity.tsv > $(FILL_CASE_LOGS)/activity_unparsed.log
	grep -q '^FAIL fill power: .*activity_unparsed.tcl:5: unparsed line' $(FILL_CASE_LOGS)/activity_unparsed.log
	-python3 flow/fill_power.py summary $(FILL_POWER_CASE) --capacitance $(FILL_STA_CASES)/capacitance_unparsed.tsv \
	  > $(FILL_CASE_LOGS)/capacitance_unparsed.log
	grep -q '^FAIL fill power: .*capacitance_unparsed.tsv:3: unparsed line' $(FILL_CASE_LOGS)/capacitance_unparsed.log
	-python3 flow/fill_power.py summary $(FILL_POWER_CASE) --capacitance $(FILL_STA_CASES)/power_over_goal/capacitance.tsv \
	  > $(FILL_CASE_LOGS)/power_over_goal.log
	grep -q '^FAIL fill power: $(FILL_CASE_GRADE) 82.066 mW with the fill (81.900 mW signed off), goal at most 82 mW' \
	  $(FILL_CASE_LOGS)/power_over_goal.log
	@echo "PASS fill cases: 8 bad inputs fail, the good session pair passes"
