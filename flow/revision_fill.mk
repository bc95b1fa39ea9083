# REFILL
# The released, filled GDS with the revised wiring on Metal1 to Metal5 and
# Via1 to Via4. Metal fill is cleared and redone by the fill stage's own
# rules around every wire that the patch moved, and stays as released
# elsewhere. Every other layer is the release's.
REFILL_WORKERS = 4
REVISION_DEF = $(REVISION_FINAL)/$(DESIGN).def
REROUTED_NETS = $(FLOW_BUILD)/eco/rerouted_nets.txt
REVISION_UNFILLED = $(REVISION_FILL_DIR)/unfilled.gds
KEEPOUT_RUN = CORE_PERIOD=8.68 FILL_NETS=$(REROUTED_NETS) $(PNR) -no_init -no_splash -exit flow/fill_keepouts.tcl

.PHONY: refill gds-compare gds-compare-cases gds-compare-small-cases refill-cases

# The released DEF and GDS are inputs by content alone. A rule on them
# would reach make base, which is never run from here.
REFILL_INPUTS = flow/gds.py flow/fill.py flow/refill.py flow/fill_keepouts.tcl $(BASE_GDS) $(BASE_FINAL)/$(DESIGN).def \
  $(REVISION_DEF) $(REROUTED_NETS) $(wildcard constraints/*.sdc)
REFILL_SETTINGS = $(call settings_of,REFILL_WORKERS CORE_MARGIN FLOW_SDC TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES)
# The same under the stage's name, which the hand-off holds to the tree
revision_fill_INPUTS = $(REFILL_INPUTS)
revision_fill_SETTINGS = $(REFILL_SETTINGS)
$(REVISION_FILL_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(REFILL_INPUTS)) && echo '$(REFILL_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVISION_UNFILLED): $(REVISION_FILL_DIR)/inputs.sha256
	klayout -zz -r flow/gds.py -rd input_def=$(REVISION_DEF) -rd output_gds=$@ \
	  > $(REVISION_FILL_DIR)/gds.log 2>&1 || { tail -n 20 $(REVISION_FILL_DIR)/gds.log; exit 1; }
	grep '^gds:' $(REVISION_FILL_DIR)/gds.log

# Keep-outs of the revised DEF, and the listed nets' wires in both DEFs
$(REVISION_FILL_DIR)/keepouts.txt: $(REVISION_FILL_DIR)/inputs.sha256
	FILL_DEF=$(REVISION_DEF) FILL_KEEPOUTS=$@ FILL_NET_SHAPES=$(REVISION_FILL_DIR)/nets_revised.txt $(KEEPOUT_RUN) \
	  > $(REVISION_FILL_DIR)/keepouts.log 2>&1 || { tail -n 20 $(REVISION_FILL_DIR)/keepouts.log; exit 1; }
	grep '^fill keep-outs:' $(REVISION_FILL_DIR)/keepouts.log

$(REVISION_FILL_DIR)/nets_revised.txt: $(REVISION_FILL_DIR)/keepouts.txt

$(REVISION_FILL_DIR)/nets_base.txt: $(REVISION_FILL_DIR)/inputs.sha256
	FILL_DEF=$(BASE_FINAL)/$(DESIGN).def FILL_KEEPOUTS=$(REVISION_FILL_DIR)/keepouts_base.txt FILL_NET_SHAPES=$@ $(KEEPOUT_RUN) \
	  > $(REVISION_FILL_DIR)/keepouts_base.log 2>&1 || { tail -n 20 $(REVISION_FILL_DIR)/keepouts_base.log; exit 1; }
	grep '^fill keep-outs:' $(REVISION_FILL_DIR)/keepouts_base.log

$(REVISION_GDS): $(REVISION_UNFILLED) $(REVISION_FILL_DIR)/keepouts.txt $(REVISION_FILL_DIR)/nets_revised.txt \
  $(REVISION_FILL_DIR)/nets_base.txt
	python3 flow/refill.py --released $(BASE_GDS) --revised $(REVISION_UNFILLED) --top $(DESIGN) \
	  --keepouts $(REVISION_FILL_DIR)/keepouts.txt --rerouted $(REROUTED_NETS) \
	  --base-nets $(REVISION_FILL_DIR)/nets_base.txt --revised-nets $(REVISION_FILL_DIR)/nets_revised.txt \
	  --output $@ --workers $(REFILL_WORKERS) --core-margin $(CORE_MARGIN) \
	  > $(REVISION_FILL_DIR)/refill.log 2>&1 || { tail -n 20 $(REVISION_FILL_DIR)/refill.log; exit 1; }
	grep '^refill:' $(REVISION_FILL_DIR)/refill.log

refill: $(REVISION_GDS)

# COMPARISON WITH THE RELEASE
# Flattened, layer by layer. Only Metal1 to Metal5 and Via1 to Via4 may
# differ. Give GDS_COMPARE_REVISED to read another layout as it lies.
GDS_COMPARE_RELEASED ?= $(BASE_GDS)
GDS_COMPARE_REVISED ?= $(REVISION_GDS)
GDS_COMPARE_REPORT ?= $(REVISION_FILL_DIR)/gds_compare.rpt
gds-compare: $(filter $(REVISION_GDS),$(GDS_COMPARE_REVISED))
	@mkdir -p $(dir $(GDS_COMPARE_REPORT))
	python3 checks/gds_compare.py $(GDS_COMPARE_RELEASED) $(GDS_COMPARE_REVISED) --threads $(REFILL_WORKERS) \
	  --report $(GDS_COMPARE_REPORT)

# The comparison must fail the released layout with one Activ fill square
# moved, and with one TopMetal1 strap widened, and a layout that is not
# there. The small cases need no routed layout: a metal change passes, an
# Activ fill change, a TopMetal1 change and a moved cell label fail.
GDS_COMPARE_CASES_DIR = $(REVISION_FILL_DIR)/compare_cases
GDS_COMPARE_SMALL_DIR = build/gds_compare_cases
GDS_COMPARE_RUN = python3 checks/gds_compare.py --threads $(REFILL_WORKERS)
define compare_must_fail
	if $(GDS_COMPARE_RUN) $(1) $(2) > $(3) 2>&1; then echo "FAIL $(4): $(notdir $(2)) passes"; exit 1; fi
	tail -n 1 $(3) | grep -q '^FAIL gds-compare: ' || { echo "FAIL $(4): $(notdir $(2)) gives no FAIL line"; exit 1; }
endef

gds-compare-cases:
	@mkdir -p $(GDS_COMPARE_CASES_DIR)
	python3 tests/cases/gds_compare/make_case.py --case activ_fill --source $(BASE_GDS) --output $(GDS_COMPARE_CASES_DIR)/activ_fill.gds
	python3 tests/cases/gds_compare/make_case.py --case top_metal --source $(BASE_GDS) --output $(GDS_COMPARE_CASES_DIR)/top_metal.gds
	$(call compare_must_fail,$(BASE_GDS),$(GDS_COMPARE_CASES_DIR)/activ_fill.gds,$(GDS_COMPARE_CASES_DIR)/activ_fill.rpt,$@)
	grep -q '^Activ 1/22 .* FAIL frozen layer changed' $(GDS_COMPARE_CASES_DIR)/activ_fill.rpt \
	  || { echo "FAIL $@: the moved Activ fill square is not named"; exit 1; }
	$(call compare_must_fail,$(BASE_GDS),$(GDS_COMPARE_CASES_DIR)/top_metal.gds,$(GDS_COMPARE_CASES_DIR)/top_metal.rpt,$@)
	grep -q '^TopMetal1 126/0 .* FAIL frozen layer changed' $(GDS_COMPARE_CASES_DIR)/top_metal.rpt \
	  || { echo "FAIL $@: the changed TopMetal1 shape is not named"; exit 1; }
	$(call compare_must_fail,$(BASE_GDS),$(GDS_COMPARE_CASES_DIR)/missing.gds,$(GDS_COMPARE_CASES_DIR)/missing.rpt,$@)
	@echo "PASS $@: the moved Activ fill square, the changed TopMetal1 shape and a missing layout fail"

gds-compare-small-cases:
	@mkdir -p $(GDS_COMPARE_SMALL_DIR)
	for case in released metal activ_fill top_metal label; do \
	  python3 tests/cases/gds_compare/make_case.py --case $$case --output $(GDS_COMPARE_SMALL_DIR)/$$case.gds || exit 1; \
	done
	$(GDS_COMPARE_RUN) $(GDS_COMPARE_SMALL_DIR)/released.gds $(GDS_COMPARE_SMALL_DIR)/metal.gds > $(GDS_COMPARE_SMALL_DIR)/metal.rpt 2>&1 \
	  || { cat $(GDS_COMPARE_SMALL_DIR)/metal.rpt; echo "FAIL $@: a change on Metal2 and Via1 alone fails"; exit 1; }
	grep -q '^Metal2 10/0 .* changed$$' $(GDS_COMPARE_SMALL_DIR)/metal.rpt \
	  || { echo "FAIL $@: the Metal2 change is not reported"; exit 1; }
	$(call compare_must_fail,$(GDS_COMPARE_SMALL_DIR)/released.gds,$(GDS_COMPARE_SMALL_DIR)/activ_fill.gds,$(GDS_COMPARE_SMALL_DIR)/activ_fill.rpt,$@)
	grep -q '^Activ 1/22 .* FAIL frozen layer changed' $(GDS_COMPARE_SMALL_DIR)/activ_fill.rpt \
	  || { echo "FAIL $@: the moved Activ fill square is not named"; exit 1; }
	$(call compare_must_fail,$(GDS_COMPARE_SMALL_DIR)/released.gds,$(GDS_COMPARE_SMALL_DIR)/top_metal.gds,$(GDS_COMPARE_SMALL_DIR)/top_metal.rpt,$@)
	grep -q '^TopMetal1 126/0 .* FAIL frozen layer changed' $(GDS_COMPARE_SMALL_DIR)/top_metal.rpt \
	  || { echo "FAIL $@: the changed TopMetal1 shape is not named"; exit 1; }
	$(call compare_must_fail,$(GDS_COMPARE_SMALL_DIR)/released.gds,$(GDS_COMPARE_SMALL_DIR)/label.gds,$(GDS_COMPARE_SMALL_DIR)/label.rpt,$@)
	$(call compare_must_fail,$(GDS_COMPARE_SMALL_DIR)/released.gds,$(GDS_COMPARE_SMALL_DIR)/missing.gds,$(GDS_COMPARE_SMALL_DIR)/missing.rpt,$@)
	@echo "PASS $@: the metal change passes; the Activ fill, TopMetal1, label and missing layout cases fail"

# The refill must redo the fill around a moved net in a small block, and
# must refuse a list of rerouted nets that leaves out a net whose wires
# changed
REFILL_CASES_DIR = build/refill_cases
REFILL_CASE_RUN = python3 flow/refill.py --released $(REFILL_CASES_DIR)/released.gds --revised $(REFILL_CASES_DIR)/revised.gds \
  --top refill_case --keepouts $(REFILL_CASES_DIR)/keepouts.txt --base-nets $(REFILL_CASES_DIR)/nets_base.txt \
  --revised-nets $(REFILL_CASES_DIR)/nets_revised.txt --workers 1 --core-margin $(CORE_MARGIN)
refill-cases:
	python3 tests/cases/refill/make_case.py --output $(REFILL_CASES_DIR)
	python3 flow/fill.py --gds $(REFILL_CASES_DIR)/base.gds --top refill_case --keepouts $(REFILL_CASES_DIR)/keepouts.txt \
	  --output $(REFILL_CASES_DIR)/released.gds --workers 1 --core-margin $(CORE_MARGIN) > $(REFILL_CASES_DIR)/fill.log 2>&1 \
	  || { cat $(REFILL_CASES_DIR)/fill.log; echo "FAIL $@: the small block is not filled"; exit 1; }
	$(REFILL_CASE_RUN) --rerouted $(REFILL_CASES_DIR)/rerouted.txt --output $(REFILL_CASES_DIR)/refilled.gds \
	  > $(REFILL_CASES_DIR)/refilled.log 2>&1 || { cat $(REFILL_CASES_DIR)/refilled.log; echo "FAIL $@: the full list fails"; exit 1; }
	$(GDS_COMPARE_RUN) $(REFILL_CASES_DIR)/released.gds $(REFILL_CASES_DIR)/refilled.gds > $(REFILL_CASES_DIR)/compare.rpt 2>&1 \
	  || { cat $(REFILL_CASES_DIR)/compare.rpt; echo "FAIL $@: the refill changes a frozen layer"; exit 1; }
	grep -q '^Metal2 10/22 .* changed$$' $(REFILL_CASES_DIR)/compare.rpt \
	  || { echo "FAIL $@: the Metal2 fill around the moved net is not redone"; exit 1; }
	if $(REFILL_CASE_RUN) --rerouted $(REFILL_CASES_DIR)/rerouted_short.txt --output $(REFILL_CASES_DIR)/short.gds \
	  > $(REFILL_CASES_DIR)/short.log 2>&1; then echo "FAIL $@: the short list passes"; exit 1; fi
	grep -q '^refill: Metal4 differs from the release outside' $(REFILL_CASES_DIR)/short.log \
	  || { cat $(REFILL_CASES_DIR)/short.log; echo "FAIL $@: the unlisted Metal4 wire is not found"; exit 1; }
	@echo "PASS $@: the fill around the moved net is redone, and a short list of rerouted nets fails"
