# HAND-OFF
# Gathers the views of the signed-off database that sign-off judged at each
# grade, with its reports and a manifest. It builds nothing but the
# derivative's abstract: a missing or stale input stops it, so make signoff
# comes first.
# Each grade by its configuration's name and core period. The specification's
# grade keeps the file names of release 1.2; the 133 MHz grade's timing
# models and constraints carry its name. The derivative has one grade.
# Each level is a new layout in the released place, so its abstract keeps
# the pins and outline of the frozen check's start.
ifeq ($(DESIGN),batken_tpr_1l)
HANDOFF_DIR = build/handoff_1l
HANDOFF_LOGS = build/handoff_logs_1l
HANDOFF_GRADES = $(DESIGN):8.68
VIEWS_CONFIG = signoff/$(DESIGN).toml
else
HANDOFF_DIR = build/handoff
HANDOFF_LOGS = build/handoff_logs
HANDOFF_GRADES = $(DESIGN):8.68 $(DESIGN)_133:7.5
VIEWS_CONFIG =
endif
# Written by make final
HANDOFF_LEF = $(VIEWS_DIR)/$(DESIGN).lef
HANDOFF_STAGES = synth floorplan pdn place cts route fill
HANDOFF_ABSTRACT_FLAGS = --pins-outline
HANDOFF_ABSTRACT_KEPT = has release $(LAYOUT_START_RELEASE)'s pins and outline
HANDOFF_DB = $(LAYOUT_FINAL)/$(DESIGN).odb
HANDOFF_DEF = $(LAYOUT_FINAL)/$(DESIGN).def
HANDOFF_RELEASED_DB = $(LAYOUT_START_DEF:.def=.odb)
HANDOFF_NAMES = $(foreach grade,$(HANDOFF_GRADES),$(firstword $(subst :, ,$(grade))))
HANDOFF_REPORTS = $(HANDOFF_NAMES:%=build/signoff/%/report.json)
# Parasitics, supply currents and the clock trunk come from the run of
# EM_GRADE, whose currents are the higher. Each run writes its own date
# into the SPEF, which the comparison of the runs' extractions leaves out.
SIGNOFF_DIR = build/signoff/$(EM_GRADE)
HANDOFF_REPORT = $(SIGNOFF_DIR)/report.json
HANDOFF_CORNERS = slow typ fast
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(wildcard $(SIGNOFF_DIR)/parasitics/$(corner)_*.spef))
# The shipped parasitics and the timing models are those of the filled
# layout, which the sign-off's extraction does not see (make fill-probe)
HANDOFF_FILL_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(wildcard $(FILL_RC_DIR)/$(corner)_*.spef))
# Reports of make fill-checks, which make signoff runs
HANDOFF_FILL_REPORTS = $(DENSITY_REPORT) $(FILL_STA_DIR)/fill_timing.txt $(HANDOFF_NAMES:%=$(FILL_POWER_DIR)/%/summary.txt)
# A stage whose scripts, settings or inputs differ from those that built it
# would make the hand-off disagree with the tree (HANDOFF_STAGES). A
# released database that is compared with is held by its commit and DEF
# hash instead.
STAGE_HASHES = $(HANDOFF_STAGES:%=$(FLOW_BUILD)/%/inputs.sha256)

HANDOFF_INPUTS = $(FILL_GDS) $(LAYOUT_FINAL)/$(DESIGN).v $(HANDOFF_DEF) $(HANDOFF_DB) \
  $(HANDOFF_LEF) $(PIN_ORDER) $(HANDOFF_REPORTS) \
  $(foreach net,VDD VSS,$(SIGNOFF_IR_DIR)/$(net).current.csv $(SIGNOFF_IR_DIR)/$(net).voltage.csv) \
  $(STAGE_HASHES) $(HANDOFF_RELEASED_DB) $(HANDOFF_FILL_SPEF) $(HANDOFF_FILL_REPORTS)

# What the manifest says of each file
ifeq ($(DESIGN),batken_tpr_1l)
HANDOFF_LAYOUT_NOTES = "$(DESIGN).gds=layout of the one-lane derivative: a new layout of the whole flow with Activ and metal fill and no-fill markers over the outline, no date records" \
  "$(DESIGN).lef=abstract with pins, obstructions and the ten supply taps; pins and outline as in release 3.0" \
  "ir_report.txt=static drop per rail, worst points and current per tap" \
  "em_report.txt=supply EM per layer at 1.25 times the derivative's peak at 115.2 MHz, current and width of each tap" \
  "fill_timing_report.txt=slack of every mode and corner on the filled layout's SPEFs, against the sign-off's" \
  "fill_power_report.txt=peak power with the switching power that the fill adds, net by net"
GRADE_LABEL = one-lane derivative (8.68 ns)
HANDOFF_UNFILLED_NOTE = the sign-off's own extraction
else
HANDOFF_LAYOUT_NOTES = "$(DESIGN).gds=layout of revision 3: a new layout of the whole flow with Activ and metal fill and no-fill markers over the outline, no date records" \
  "$(DESIGN).lef=abstract with pins, obstructions and the ten supply taps; pins and outline as in release 3.0" \
  "ir_report.txt=static drop per rail at each grade, worst points and current per tap" \
  "em_report.txt=supply EM per layer at 1.25 times the 133 MHz grade's peak, current and width of each tap" \
  "fill_timing_report.txt=slack of every mode and corner at both grades on the filled layout's SPEFs, against the sign-off's" \
  "fill_power_report.txt=peak power of each grade with the switching power that the fill adds, net by net"
GRADE_LABEL = $(if $(filter $(DESIGN)_133,$(1)),133 MHz grade (7.5 ns),specification's grade (8.68 ns))
HANDOFF_UNFILLED_NOTE = the sign-off's own extraction, the same at both grades
endif
HANDOFF_NOTES = $(HANDOFF_LAYOUT_NOTES) \
  "$(DESIGN).v=routed netlist with the scan chains stitched" \
  "pin_order.txt=edge, span and order of every signal pin" \
  "$(DESIGN)_slow.spef=parasitics of the filled layout at the slow corner (maximum RC), the fill's added capacitance to ground" \
  "$(DESIGN)_typ.spef=parasitics of the filled layout at the typical corner, the fill's added capacitance to ground" \
  "$(DESIGN)_fast.spef=parasitics of the filled layout at the fast corner (minimum RC), the fill's added capacitance to ground" \
  "$(DESIGN)_slow_unfilled.spef=sign-off's own extraction of the routed database at the slow corner (maximum RC), without the fill" \
  "$(DESIGN)_typ_unfilled.spef=sign-off's own extraction of the routed database at the typical corner, without the fill" \
  "$(DESIGN)_fast_unfilled.spef=sign-off's own extraction of the routed database at the fast corner (minimum RC), without the fill" \
  $(foreach name,$(HANDOFF_NAMES),$(call grade_notes,$(name))) \
  "clock_trunk_report.txt=core clock trunk width and current at $(CLOCK_TRUNK_MHZ) MHz on the routed database" \
  "views_check.txt=checks of the abstract, and of each grade's timing models and constraints in this folder" \
  "density_report.txt=global and 800 um window density of each layer of the GDS against the kit's limits"
grade_notes = "$(1)_slow.lib=timing model of the $(GRADE_LABEL) at the slow corner (1.08 V, 125 C), setup arcs from $(DESIGN)_slow.spef (filled layout) and hold arcs from $(DESIGN)_slow_unfilled.spef, with derates and clock uncertainty" \
  "$(1)_typ.lib=timing model of the $(GRADE_LABEL) at the typical corner (1.2 V, 25 C), setup arcs from $(DESIGN)_typ.spef (filled layout) and hold arcs from $(DESIGN)_typ_unfilled.spef, with derates and clock uncertainty" \
  "$(1)_fast.lib=timing model of the $(GRADE_LABEL) at the fast corner (1.32 V, -40 C), setup arcs from $(DESIGN)_fast.spef (filled layout) and hold arcs from $(DESIGN)_fast_unfilled.spef, with derates and clock uncertainty" \
  "$(1)_func.sdc=constraints of the functional mode of the $(GRADE_LABEL), port delays resolved" \
  "$(1)_scan_shift.sdc=constraints of scan shift, with the crossing bounds of the $(GRADE_LABEL), port delays resolved" \
  "$(1)_mbist.sdc=constraints of the memory BIST mode of the $(GRADE_LABEL), port delays resolved"

.PHONY: handoff check-views views-cases

handoff:
	python3 flow/handoff.py inputs --report $(HANDOFF_REPORTS) --def $(HANDOFF_DEF) \
	  --database $(HANDOFF_DB) --view-script flow/views.tcl \
	  --views $(HANDOFF_LEF) --files $(HANDOFF_INPUTS)
	@for corner in $(HANDOFF_CORNERS); do \
	  set -- $(SIGNOFF_DIR)/parasitics/$${corner}_*.spef; \
	  if [ $$# -ne 1 ] || [ ! -s "$$1" ]; then echo "handoff: no single $$corner SPEF from sign-off"; exit 1; fi; \
	  for name in $(HANDOFF_NAMES); do \
	    [ "$$(grep -v '^\*DATE' build/signoff/$$name/parasitics/$$(basename $$1) | sha256sum)" = \
	      "$$(grep -v '^\*DATE' "$$1" | sha256sum)" ] \
	      || { echo "handoff: the $$corner SPEF of $$name differs from $(EM_GRADE)'s beyond its date"; exit 1; }; \
	  done; \
	done
	@$(foreach stage,$(HANDOFF_STAGES),{ sha256sum $(sort $($(stage)_INPUTS)) && echo '$($(stage)_SETTINGS)'; } \
	  | cmp -s - $(FLOW_BUILD)/$(stage)/inputs.sha256 \
	  || { echo "handoff: the $(stage) stage was built from other inputs or settings than the tree's"; exit 1; };)

# FILES
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FILL_GDS) $(LAYOUT_FINAL)/$(DESIGN).v $(HANDOFF_LEF) $(PIN_ORDER) $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
	  set -- $(FILL_RC_DIR)/$${corner}_*.spef; \
	  if [ $$# -ne 1 ] || [ ! -s "$$1" ]; then echo "handoff: no single $$corner SPEF of the filled layout"; exit 1; fi; \
	  cp "$$1" $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; \
	  cp $(SIGNOFF_DIR)/parasitics/$${corner}_*.spef $(HANDOFF_DIR)/$(DESIGN)_$${corner}_unfilled.spef; \
	done
	cp $(DENSITY_REPORT) $(HANDOFF_DIR)/density_report.txt
	cp $(FILL_STA_DIR)/fill_timing.txt $(HANDOFF_DIR)/fill_timing_report.txt
	for name in $(HANDOFF_NAMES); do echo "$$name"; cat $(FILL_POWER_DIR)/$$name/summary.txt; echo; done \
	  > $(HANDOFF_DIR)/fill_power_report.txt

# ABSTRACT
# Against the released database of the frozen check's start, checked by
# its DEF hash
	rm -rf $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LOGS)
	sha256sum $(LAYOUT_START_DEF) | grep -q '^$(LAYOUT_START_SHA256) ' \
	  || { echo "handoff: $(LAYOUT_START_DEF) is not release $(LAYOUT_START_RELEASE)'s DEF"; exit 1; }
	VIEW_CORNER=slow VIEW_DB=$(abspath $(HANDOFF_RELEASED_DB)) VIEW_LEF=$(HANDOFF_LOGS)/released.lef \
	  $(PNR_RUN) -log $(HANDOFF_LOGS)/released_lef.log flow/views.tcl > /dev/null
	python3 flow/handoff.py abstract $(HANDOFF_ABSTRACT_FLAGS) $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LOGS)/released.lef \
	  || { echo "handoff: the abstract differs from release $(LAYOUT_START_RELEASE)'s"; exit 1; }
	@echo "handoff: the abstract $(HANDOFF_ABSTRACT_KEPT)"

# TIMING MODELS AND CONSTRAINTS
# For each grade, from the parasitics of each corner (maximum RC at slow,
# minimum at fast), one corner a session: the filled layout's for setup,
# which count the fill's capacitance to ground, and the unfilled layout's
# for hold, the two ends between which the floating fill lies, with the derates and clock
# uncertainty of the functional constraints; then each mode's constraints
# with port delays resolved. The report of the clock ports' drivers is for
# the view check and stays with the logs.
	for grade in $(HANDOFF_GRADES); do name=$${grade%%:*}; period=$${grade##*:}; \
	  for corner in $(HANDOFF_CORNERS); do \
	    CORE_PERIOD=$$period VIEW_NAME=$$name VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) VIEW_DB=$(abspath $(HANDOFF_DB)) \
	      VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$corner.spef VIEW_SPEF_MIN=$(HANDOFF_DIR)/$(DESIGN)_$${corner}_unfilled.spef \
	      $(PNR_RUN) -log $(HANDOFF_LOGS)/view_$${name}_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	    test -s $(HANDOFF_DIR)/$${name}_$$corner.lib || { echo "handoff: no $$corner timing model of $$name"; exit 1; }; \
	    mv $(HANDOFF_DIR)/$${name}_$$corner.clocks.rpt $(HANDOFF_LOGS)/ || exit 1; \
	  done; \
	  for mode in $(VIEW_MODES); do \
	    CORE_PERIOD=$$period VIEW_NAME=$$name VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(HANDOFF_DIR) VIEW_DB=$(abspath $(HANDOFF_DB)) \
	      VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN)_slow.spef \
	      $(PNR_RUN) -log $(HANDOFF_LOGS)/sdc_$${name}_$$mode.log flow/views.tcl > /dev/null || exit 1; \
	    test -s $(HANDOFF_DIR)/$${name}_$$mode.sdc || { echo "handoff: no $$mode constraints of $$name"; exit 1; }; \
	  done; \
	done

# REPORTS
	for name in $(HANDOFF_NAMES); do \
	  python3 flow/handoff.py ir --report build/signoff/$$name/report.json --ir-dir build/signoff/$$name/ir \
	    --def $(HANDOFF_DEF) --scale $(EM_SCALE) >> $(HANDOFF_DIR)/ir_report.txt \
	    || { cat $(HANDOFF_DIR)/ir_report.txt; exit 1; }; echo >> $(HANDOFF_DIR)/ir_report.txt; \
	done
	$(MAKE) -s --no-print-directory check-em CHECK_DEF=$(HANDOFF_DEF) > $(HANDOFF_DIR)/em_report.txt \
	  || { cat $(HANDOFF_DIR)/em_report.txt; exit 1; }
	python3 flow/handoff.py taps --def $(HANDOFF_DEF) --em-report $(HANDOFF_DIR)/em_report.txt \
	  --tech-lef $(TECH_LEF) --derate $(EM_DERATE) >> $(HANDOFF_DIR)/em_report.txt || { tail -n 3 $(HANDOFF_DIR)/em_report.txt; exit 1; }
	$(MAKE) -s --no-print-directory check-clock-trunk CHECK_DEF=$(HANDOFF_DEF) CLOCK_TRUNK_FLAGS=--pieces \
	  > $(HANDOFF_DIR)/clock_trunk_report.txt \
	  || { cat $(HANDOFF_DIR)/clock_trunk_report.txt; exit 1; }
	grep -h -E '^(PASS|FAIL)' $(HANDOFF_DIR)/em_report.txt $(HANDOFF_DIR)/clock_trunk_report.txt

# VIEW CHECKS
	status=0; for name in $(HANDOFF_NAMES); do \
	  echo "$$name" >> $(HANDOFF_DIR)/views_check.txt; \
	  $(MAKE) -s --no-print-directory check-views VIEWS_CHECK_DIR=$(HANDOFF_DIR) VIEWS_GRADE=$$name \
	    >> $(HANDOFF_DIR)/views_check.txt || status=1; \
	done; cat $(HANDOFF_DIR)/views_check.txt; exit $$status

# MANIFEST
	python3 flow/handoff.py manifest --folder $(HANDOFF_DIR) --output $(HANDOFF_DIR)/MANIFEST.tsv \
	  --report $(HANDOFF_REPORTS) --def $(HANDOFF_DEF) --stage-hashes $(STAGE_HASHES) --note $(HANDOFF_NOTES) \
	  --spef-note "$(DESIGN)_CORNER.spef: extraction of the filled layout, each fill piece a floating conductor, with the rules, cut resistances and corners of the sign-off's own extraction of the final DEF, which does not see the fill; the rules couple no piece to a signal wire, so the added capacitance is to ground, an upper bound ($(notdir $(HANDOFF_FILL_SPEF))). $(DESIGN)_CORNER_unfilled.spef: $(HANDOFF_UNFILLED_NOTE) ($(notdir $(HANDOFF_SPEF)))"

# VIEW CHECKS
# On the hand-off folder. The flow's own models come from the nominal
# extraction, so they read better than sign-off and fail the comparison.
VIEWS_CHECK_DIR ?= $(HANDOFF_DIR)
VIEWS_CHECK_CLOCKS ?= $(HANDOFF_LOGS)
VIEWS_GRADE ?= $(DESIGN)
VIEW_CELLS = slow=$(firstword $(SLOW_LIB_FILES)) typ=$(firstword $(TYP_LIB_FILES)) fast=$(firstword $(FAST_LIB_FILES))
check-views:
	python3 checks/views_check.py --top $(DESIGN) $(if $(VIEWS_CONFIG),--config $(VIEWS_CONFIG)) \
	  --lef $(VIEWS_CHECK_DIR)/$(DESIGN).lef --netlist $(VIEWS_CHECK_DIR)/$(DESIGN).v \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(VIEWS_CHECK_DIR)/$(VIEWS_GRADE)_$(corner).lib) \
	  --sdc $(foreach mode,$(VIEW_MODES),$(mode)=$(VIEWS_CHECK_DIR)/$(VIEWS_GRADE)_$(mode).sdc) \
	  --limits signoff/$(VIEWS_GRADE).limits.toml \
	  --timing build/signoff/$(VIEWS_GRADE)/timing/$(firstword $(VIEW_MODES)) --cells $(VIEW_CELLS) \
	  --clock-drive $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(VIEWS_CHECK_CLOCKS)/$(VIEWS_GRADE)_$(corner).clocks.rpt)

# BAD VIEWS
# Each case must fail its check for the reason given; a pass is the fault.
# The abstract of a new layout, with other antenna figures and
# obstructions, must pass the comparison of pins and outline and fail the
# whole one, and a moved pin or another size must fail both.
# The optimistic model reads one output 10 ps better than sign-off, which
# only the 5 ps bound of the view check catches.
VIEW_CASES = tests/cases/views
VIEW_CASES_CLOCKS = slow=$(VIEW_CASES)/clocks_slow.rpt fast=$(VIEW_CASES)/clocks_fast.rpt
# The cases' abstract has the two-lane block's outline at either level
VIEW_CASES_WIDTH = 2598
views-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	python3 flow/handoff.py abstract $(VIEW_CASES)/pins_moved.lef $(VIEW_CASES)/pins_moved.lef > $(CHECKS_BUILD)/cases/abstract_same.log
	-python3 flow/handoff.py abstract $(VIEW_CASES)/pins_moved.lef $(VIEW_CASES)/obstruction_gap.lef \
	  > $(CHECKS_BUILD)/cases/abstract_other.log
	grep -q '^handoff: abstract failed: .* differ in ' $(CHECKS_BUILD)/cases/abstract_other.log
	awk 'FNR == NR { if (/^  OBS/) obstruction = 1; if (obstruction) kept = kept $$0 "\n"; if (/^  END$$/) obstruction = 0; next } \
	  /^END batken_tpr$$/ { printf "%s", kept } { print } /^    USE SIGNAL ;$$/ { print "    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;" }' \
	  $(VIEW_CASES)/obstruction_gap.lef $(VIEW_CASES)/pins_moved.lef > $(CHECKS_BUILD)/cases/new_layout.lef
	sed 's/RECT  0 571.52 1 571.72/RECT  0 575.52 1 575.72/' $(CHECKS_BUILD)/cases/new_layout.lef > $(CHECKS_BUILD)/cases/pin_moved.lef
	sed 's/SIZE 2598 BY 1299/SIZE 2600 BY 1299/' $(CHECKS_BUILD)/cases/new_layout.lef > $(CHECKS_BUILD)/cases/outline_other.lef
	python3 flow/handoff.py abstract --pins-outline $(CHECKS_BUILD)/cases/new_layout.lef $(VIEW_CASES)/pins_moved.lef \
	  > $(CHECKS_BUILD)/cases/abstract_new_layout.log
	-python3 flow/handoff.py abstract $(CHECKS_BUILD)/cases/new_layout.lef $(VIEW_CASES)/pins_moved.lef \
	  > $(CHECKS_BUILD)/cases/abstract_new_layout_whole.log
	grep -q '^handoff: abstract failed: .* differ in 7 places' $(CHECKS_BUILD)/cases/abstract_new_layout_whole.log
	-python3 flow/handoff.py abstract --pins-outline $(CHECKS_BUILD)/cases/pin_moved.lef $(VIEW_CASES)/pins_moved.lef \
	  > $(CHECKS_BUILD)/cases/abstract_pin_moved.log
	grep -q '^handoff: pin fm_tdata\[0\] differs' $(CHECKS_BUILD)/cases/abstract_pin_moved.log
	-python3 flow/handoff.py abstract --pins-outline $(CHECKS_BUILD)/cases/outline_other.lef $(VIEW_CASES)/pins_moved.lef \
	  > $(CHECKS_BUILD)/cases/abstract_outline_other.log
	grep -q '^handoff: the outline differs' $(CHECKS_BUILD)/cases/abstract_outline_other.log
	-python3 flow/handoff.py abstract --pins-outline $(VIEW_CASES)/pins_moved.lef $(VIEW_CASES)/obstruction_gap.lef \
	  > $(CHECKS_BUILD)/cases/abstract_no_pin.log
	grep -q '^handoff: abstract failed: .*obstruction_gap.lef has no pin' $(CHECKS_BUILD)/cases/abstract_no_pin.log
	-DIE_WIDTH=$(VIEW_CASES_WIDTH) python3 checks/views_check.py --checks pins --lef $(VIEW_CASES)/pins_moved.lef \
	  --pin-order $(VIEW_CASES)/pin_order.txt > $(CHECKS_BUILD)/cases/views_pins.log
	grep -q '^FAIL views pins: 4 faults' $(CHECKS_BUILD)/cases/views_pins.log
	-python3 checks/views_check.py --checks obstructions --lef $(VIEW_CASES)/obstruction_gap.lef \
	  > $(CHECKS_BUILD)/cases/views_obstructions.log
	grep -q '^FAIL views obstructions: 2 faults' $(CHECKS_BUILD)/cases/views_obstructions.log
	-python3 checks/views_check.py --checks supply --lef $(VIEW_CASES)/taps_wrong.lef \
	  > $(CHECKS_BUILD)/cases/views_supply.log
	grep -q '^FAIL views supply: 4 faults' $(CHECKS_BUILD)/cases/views_supply.log
	-python3 checks/views_check.py --checks arcs --liberty slow=$(VIEW_CASES)/arcs_missing.lib \
	  --sdc func=$(VIEW_CASES)/func.sdc > $(CHECKS_BUILD)/cases/views_arcs.log
	grep -q '^FAIL views arcs: 3 faults' $(CHECKS_BUILD)/cases/views_arcs.log
	-python3 checks/views_check.py --checks values --liberty slow=$(VIEW_CASES)/values_slow.lib \
	  fast=$(VIEW_CASES)/values_fast.lib --sdc func=$(VIEW_CASES)/func.sdc --timing $(VIEW_CASES)/timing \
	  --cells $(VIEW_CELLS) --clock-drive $(VIEW_CASES_CLOCKS) > $(CHECKS_BUILD)/cases/views_values.log
	grep -q '^FAIL views values: 3 faults' $(CHECKS_BUILD)/cases/views_values.log
	-python3 checks/views_check.py --checks values --liberty slow=$(VIEW_CASES)/optimistic_slow.lib \
	  fast=$(VIEW_CASES)/optimistic_fast.lib --sdc func=$(VIEW_CASES)/func.sdc --timing $(VIEW_CASES)/timing_optimistic \
	  --cells $(VIEW_CELLS) --clock-drive $(VIEW_CASES_CLOCKS) > $(CHECKS_BUILD)/cases/views_optimistic.log
	grep -q '^  slow: bp_tdata\[0\] output setup reads .* 10.0 ps better' $(CHECKS_BUILD)/cases/views_optimistic.log
	grep -q '^FAIL views values: 1 fault$$' $(CHECKS_BUILD)/cases/views_optimistic.log
	-python3 checks/views_check.py --checks sdc --sdc func=$(VIEW_CASES)/unresolved.sdc \
	  > $(CHECKS_BUILD)/cases/views_sdc.log
	grep -q '^FAIL views sdc: 2 faults' $(CHECKS_BUILD)/cases/views_sdc.log
