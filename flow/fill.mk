# FILL
# The whole flow's GDS with Activ and metal fill and the no-fill markers.
# The final DEF and GDS are inputs by content alone. A missing GDS is built
# first, but an existing one is never remade from here.
FILL_DIR = $(FLOW_BUILD)/fill
FILL_WINDOW_DIR = $(FLOW_BUILD)/fill_window
FILL_WORKERS = 4
FILL_DEF = $(FINAL_DIR)/$(DESIGN).def
FILL_SOURCE = $(FINAL_DIR)/$(DESIGN).gds

# LEVELS
# One 800 um window across the east ends of both bank rows, the crossbar
# or bank reader and the lanes (lower left corner in um), filled alone so
# that its capacitance can be extracted before the whole block is filled.
# The pictures show the west end of the bank channel: the core margin with
# the frame-memory ports, a macro halo and cell rows. The derivative's
# pictures stay in its build folder.
ifeq ($(DESIGN),batken_tpr_1l)
FILL_WINDOW = 1300 200
FILL_PICTURE_AREA = 0 440 240 560
FILL_PICTURE_DIR = $(FLOW_BUILD)
else
FILL_WINDOW = 1600 250
FILL_PICTURE_AREA = 0 510 240 630
FILL_PICTURE_DIR = doc
endif
fill_INPUTS = flow/fill.py flow/fill_keepouts.tcl $(FILL_SOURCE) $(FILL_DEF) $(wildcard constraints/*.sdc)
fill_SETTINGS = $(call settings_of,FILL_WORKERS CORE_MARGIN FLOW_SDC TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES)
fill_window_INPUTS = $(fill_INPUTS)
fill_window_SETTINGS = $(fill_SETTINGS) FILL_WINDOW=$(FILL_WINDOW)
$(FILL_DIR)/inputs.sha256 $(FILL_WINDOW_DIR)/inputs.sha256: | $(FILL_SOURCE)

.PHONY: fill fill-window density fill-pictures fill-cases
fill: $(FILL_DIR)/$(DESIGN).gds
fill-window: $(FILL_WINDOW_DIR)/$(DESIGN).gds

# Wires of the clock network, supply wires, ports and component outlines
# from the DEF. Either grade's core period gives the same clock network.
$(FILL_DIR)/keepouts.txt: $(FILL_DIR)/inputs.sha256 | $(FILL_SOURCE)
	FILL_DEF=$(FILL_DEF) FILL_KEEPOUTS=$@ CORE_PERIOD=8.68 \
	  $(PNR) -no_init -no_splash -exit flow/fill_keepouts.tcl > $(FILL_DIR)/keepouts.log 2>&1 \
	  || { tail -n 20 $(FILL_DIR)/keepouts.log; exit 1; }
	grep '^fill keep-outs:' $(FILL_DIR)/keepouts.log

$(FILL_DIR)/$(DESIGN).gds: $(FILL_DIR)/keepouts.txt
	python3 flow/fill.py --gds $(FILL_SOURCE) --top $(DESIGN) --keepouts $< --output $@ --workers $(FILL_WORKERS) \
	  --core-margin $(CORE_MARGIN) > $(FILL_DIR)/fill.log 2>&1 || { tail -n 20 $(FILL_DIR)/fill.log; exit 1; }
	grep '^fill:' $(FILL_DIR)/fill.log

$(FILL_WINDOW_DIR)/$(DESIGN).gds: $(FILL_WINDOW_DIR)/inputs.sha256 $(FILL_DIR)/keepouts.txt
	python3 flow/fill.py --gds $(FILL_SOURCE) --top $(DESIGN) --keepouts $(FILL_DIR)/keepouts.txt --output $@ \
	  --workers $(FILL_WORKERS) --core-margin $(CORE_MARGIN) --window "$(FILL_WINDOW)" > $(FILL_WINDOW_DIR)/fill.log 2>&1 \
	  || { tail -n 20 $(FILL_WINDOW_DIR)/fill.log; exit 1; }
	grep '^fill:' $(FILL_WINDOW_DIR)/fill.log

# DENSITY
# The project's own table of global and 800 um window densities of the
# signed-off, filled GDS. Give DENSITY_GDS to read another layout, such as
# the released or the unfilled one.
DENSITY_GDS ?= $(LAYOUT_GDS)
DENSITY_REPORT ?= $(dir $(LAYOUT_GDS))density.rpt
# Only the signed-off layout is built here, any other is read as it lies
density: $(filter $(LAYOUT_GDS),$(DENSITY_GDS))
	python3 flow/density.py $(DENSITY_GDS) --workers $(FILL_WORKERS) --report $(DENSITY_REPORT)

# The report must fail a layout with one window below the minimum and one
# layer missing, and a layout that is not there. The fill must refuse a
# layout whose top cell is not the level's.
FILL_CASES_DIR = $(FILL_DIR)/cases
fill-cases:
	@mkdir -p $(FILL_CASES_DIR)
	python3 tests/cases/fill/make_case.py --case good --output $(FILL_CASES_DIR)/good.gds
	python3 tests/cases/fill/make_case.py --case low_window --output $(FILL_CASES_DIR)/low_window.gds
	python3 flow/density.py $(FILL_CASES_DIR)/good.gds --workers 1 > $(FILL_CASES_DIR)/good.rpt \
	  || { cat $(FILL_CASES_DIR)/good.rpt; echo "FAIL fill-cases: the good case fails"; exit 1; }
	if python3 flow/density.py $(FILL_CASES_DIR)/low_window.gds --workers 1 > $(FILL_CASES_DIR)/low_window.rpt; then \
	  echo "FAIL fill-cases: the low window case passes"; exit 1; fi
	grep -q '^Metal3 .*FAIL window below' $(FILL_CASES_DIR)/low_window.rpt \
	  || { echo "FAIL fill-cases: the low Metal3 window is not found"; exit 1; }
	grep -q '^TopMetal2 .*FAIL no shapes' $(FILL_CASES_DIR)/low_window.rpt \
	  || { echo "FAIL fill-cases: the missing TopMetal2 is not found"; exit 1; }
	if python3 flow/density.py $(FILL_CASES_DIR)/missing.gds --workers 1 > $(FILL_CASES_DIR)/missing.rpt; then \
	  echo "FAIL fill-cases: a missing layout passes"; exit 1; fi
	if python3 flow/fill.py --gds $(FILL_CASES_DIR)/good.gds --top $(DESIGN) --keepouts $(FILL_CASES_DIR)/none.txt \
	  --output $(FILL_CASES_DIR)/other_top.gds --workers 1 --core-margin $(CORE_MARGIN) > $(FILL_CASES_DIR)/other_top.log 2>&1; then \
	  echo "FAIL fill-cases: the fill takes a layout of another top"; exit 1; fi
	grep -q '^fill: .*good.gds has no single top cell $(DESIGN)$$' $(FILL_CASES_DIR)/other_top.log \
	  || { echo "FAIL fill-cases: the fill does not name the top cell $(DESIGN) that it misses"; exit 1; }
	@echo "PASS fill-cases: the low window, the missing layer, the missing layout and another top fail, the good case passes"

# PICTURES
# The fill on Metal3 and on Activ
fill-pictures: $(FILL_DIR)/$(DESIGN).gds
	python3 flow/fill_picture.py --gds $< --layer Metal3 --area "$(FILL_PICTURE_AREA)" \
	  --output $(FILL_PICTURE_DIR)/fill_metal3.png
	python3 flow/fill_picture.py --gds $< --layer Activ --area "$(FILL_PICTURE_AREA)" \
	  --output $(FILL_PICTURE_DIR)/fill_activ.png
	convert $(FILL_PICTURE_DIR)/fill_metal3.png -colors 16 $(FILL_PICTURE_DIR)/fill_metal3.png
	convert $(FILL_PICTURE_DIR)/fill_activ.png -colors 16 $(FILL_PICTURE_DIR)/fill_activ.png
