# FILL IN THE DATABASE
# The sign-off's extraction is run on the signed-off DEF as it is, and on a
# copy with the GDS's metal fill added to the database as FILLS. Equal
# parasitics but for the date mean that the extraction does not read fill
# there, so the fill's parasitics come from the project's own extraction
# (make fill-rc). A difference fails the probe, since the hand-off would
# then have to take the fill through the database instead.
ifeq ($(DESIGN),batken_tpr_1l)
FILL_PROBE_DIR = build/fill_probe_1l
else
FILL_PROBE_DIR = build/fill_probe
endif
FILL_GDS ?= $(LAYOUT_GDS)
FILL_PROBE_CONFIG = signoff/$(DESIGN).toml
FILL_PROBE_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SPEF_BEYOND_DATE = grep -v '^\*DATE' $(1) | sha256sum

.PHONY: fill-probe fill-probe-cases
fill-probe: $(FILL_GDS)
	@mkdir -p $(FILL_PROBE_DIR)
	python3 flow/fill_probe.py --gds $(FILL_GDS) --def $(LAYOUT_FINAL)/$(DESIGN).def \
	  --output $(FILL_PROBE_DIR)/$(DESIGN).def
	signoff run $(FILL_PROBE_CONFIG) -j $(NUM_CORES) --only parasitics --out $(FILL_PROBE_DIR)/plain \
	  > $(FILL_PROBE_DIR)/plain.log
	signoff run $(FILL_PROBE_CONFIG) -j $(NUM_CORES) --only parasitics --out $(FILL_PROBE_DIR)/filled \
	  -D layout_def=$(FILL_PROBE_DIR)/$(DESIGN).def > $(FILL_PROBE_DIR)/filled.log
	grep -q '^FILLS [1-9]' $(FILL_PROBE_DIR)/filled/layout/final.def \
	  || { echo "FAIL fill probe: the sign-off's database of the filled DEF holds no fill"; exit 1; }
	@for corner in $(FILL_PROBE_CORNERS); do \
	  $(MAKE) -s --no-print-directory fill-probe-compare \
	    FILL_PROBE_PLAIN=$(FILL_PROBE_DIR)/plain/parasitics/$$corner.spef \
	    FILL_PROBE_FILLED=$(FILL_PROBE_DIR)/filled/parasitics/$$corner.spef || exit 1; \
	done
	@echo "PASS fill probe: the sign-off's extraction gives the same parasitics with the fill in the database"

fill-probe-compare:
	@test -s $(FILL_PROBE_PLAIN) || { echo "FAIL fill probe: no $(FILL_PROBE_PLAIN)"; exit 1; }
	@test -s $(FILL_PROBE_FILLED) || { echo "FAIL fill probe: no $(FILL_PROBE_FILLED)"; exit 1; }
	@[ "$$($(call SPEF_BEYOND_DATE,$(FILL_PROBE_PLAIN)))" = "$$($(call SPEF_BEYOND_DATE,$(FILL_PROBE_FILLED)))" ] \
	  || { echo "FAIL fill probe: $(FILL_PROBE_FILLED) differs from $(FILL_PROBE_PLAIN) beyond its date"; exit 1; }
	@echo "fill probe: $(notdir $(FILL_PROBE_FILLED)) equal beyond the date"

# The case's filled SPEF carries more capacitance on one net
fill-probe-cases:
	@mkdir -p $(FILL_PROBE_DIR)/cases
	-$(MAKE) -s --no-print-directory fill-probe-compare FILL_PROBE_PLAIN=tests/cases/fill_probe/plain.spef \
	  FILL_PROBE_FILLED=tests/cases/fill_probe/filled.spef > $(FILL_PROBE_DIR)/cases/differs.log 2>&1
	grep -q '^FAIL fill probe: .*filled.spef differs from .*plain.spef beyond its date' $(FILL_PROBE_DIR)/cases/differs.log
