# POWER FIGURES
# Power by group of the routed design at the typical corner, with the
# activity of the routed netlist in three workloads. Another layout is
# given by its database, netlist and typical SPEF. A placed or clock-tree
# database is given with POWER_STAGE (place or cts) and no SPEF, and gets
# parasitics estimated from placement and, without a netlist, one written
# from the database. Clocks are ideal at placement, as the flow times them.
POWER_FINAL_DB = $(LAYOUT_FINAL)/$(DESIGN).odb
POWER_DB ?= $(POWER_FINAL_DB)
POWER_ROOT ?= build/power
ifeq ($(POWER_DB),$(POWER_FINAL_DB))
POWER_STAGE ?= route
POWER_NETLIST ?= $(LAYOUT_FINAL)/$(DESIGN).v
POWER_SPEF ?= build/signoff/$(DESIGN)/parasitics/typ_1p20V_25C.spef
else
POWER_STAGE ?= none
POWER_NETLIST ?= $(POWER_ROOT)/netlist/$(DESIGN).v
POWER_SPEF ?=
endif
ifeq ($(filter place cts route,$(POWER_STAGE)),)
ifneq ($(filter power-figures power-summary,$(MAKECMDGOALS)),)
$(error POWER_STAGE=$(POWER_STAGE): give place, cts or route with POWER_DB)
endif
endif
# The bench settings of the netlist's revision
POWER_DESIGN_FILE ?= $(LAYOUT_DESIGN_FILE)
POWER_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(POWER_DESIGN_FILE)'))['files']))")
POWER_WORKLOADS = idle helical peak
POWER_MIN_ANNOTATED = 99

# LEVELS
# Each grade in a folder of its own, with its workloads run at its period.
# The derivative has one grade, 115.2 MHz, with its own peak case.
ifeq ($(DESIGN),batken_tpr_1l)
POWER_DIR ?= $(POWER_ROOT)/$(DESIGN)
POWER_GRADES = $(DESIGN):8.68
POWER_CASES = tests/cases/helical tests/cases/peak_1l
else
POWER_DIR ?= $(POWER_ROOT)
POWER_GRADES = $(DESIGN):8.68 $(DESIGN)_133:7.5
POWER_CASES = tests/cases/helical tests/cases/peak
endif

# Each step is redone when the content of its inputs changes, as the
# layout stages are
power_simulation_INPUTS = $(POWER_NETLIST) $(POWER_SIMULATOR) $(POWER_DESIGN_FILE) tb/tb_batken_tpr.sv tb/power_dump.sv \
  tb/tb_power_idle.sv $(wildcard $(POWER_CASES:%=%/*.hex))
power_simulation_SETTINGS = $(CORE_PERIOD)
power_report_INPUTS = $(POWER_DB) $(POWER_SPEF) flow/power.tcl $(wildcard constraints/*.sdc) $(TYP_LIB_FILES)
power_report_SETTINGS = $(FLOW_SDC) $(POWER_STAGE) $(if $(POWER_SPEF),,$(SETRC_FILE))
power_access_INPUTS = $(POWER_DESIGN_FILE) $(POWER_RTL_FILES) $(MACRO_ACCESS) tb/tb_batken_tpr.sv tb/power_dump.sv \
  tb/tb_power_idle.sv tb/macro_access_probe.sv $(wildcard $(POWER_CASES:%=%/*.hex))
power_access_SETTINGS = $(CORE_PERIOD)

$(POWER_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(power_$*_INPUTS)) && echo '$(power_$*_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# NETLIST OF A STAGE
# Written again when the database's content changes
$(POWER_ROOT)/netlist/database.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(POWER_DB) flow/power.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_ROOT)/netlist/$(DESIGN).v: $(POWER_ROOT)/netlist/database.sha256
	POWER_DB=$(POWER_DB) POWER_NETLIST_OUT=$@ $(PNR_RUN) -log $(@D)/netlist.log flow/power.tcl > /dev/null
	test -s $@

ifeq ($(POWER_NETLIST),$(POWER_ROOT)/netlist/$(DESIGN).v)
$(POWER_DIR)/simulation.sha256: $(POWER_NETLIST)
endif

# ACTIVITY
$(POWER_DIR)/%.vcd $(POWER_DIR)/%.window: $(POWER_DIR)/simulation.sha256
	DESIGN_FILE=$(POWER_DESIGN_FILE) $(POWER_SIMULATOR) $* $(POWER_NETLIST) $(POWER_DIR) $(CORE_PERIOD)

# POWER
$(POWER_DIR)/%.txt $(POWER_DIR)/%.annotation: $(POWER_DIR)/%.vcd $(POWER_DIR)/%.window $(POWER_DIR)/report.sha256
	rm -f $(POWER_DIR)/$*.txt $(POWER_DIR)/$*.annotation
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_STAGE=$(POWER_STAGE) POWER_VCD=$(POWER_DIR)/$*.vcd \
	  POWER_SCOPE=$$(sed -n 's/^scope //p' $(POWER_DIR)/$*.window) \
	  POWER_START_NS=$$(sed -n 's/^start_ns //p' $(POWER_DIR)/$*.window) \
	  POWER_END_NS=$$(sed -n 's/^end_ns //p' $(POWER_DIR)/$*.window) \
	  POWER_REPORT=$(POWER_DIR)/$*.txt POWER_ANNOTATION=$(POWER_DIR)/$*.annotation \
	  $(PNR_RUN) -log $(POWER_DIR)/$*.log flow/power.tcl > /dev/null
	test -s $(POWER_DIR)/$*.txt

# COUNTED MACRO ACCESSES
# Each workload's accesses at the macro pins in the simulation of the RTL,
# priced with the typical Liberty by joint state and with independent pins
$(POWER_DIR)/access.sha256: $(POWER_RTL_FILES)
$(POWER_DIR)/%.access: $(POWER_DIR)/access.sha256
	$(MACRO_ACCESS) --design $(POWER_DESIGN_FILE) --workload $* --period $(CORE_PERIOD) \
	  --folder $(POWER_DIR)/access_$* > $@.new 2>&1 || { tail -n 1 $@.new; exit 1; }
	mv $@.new $@

# SUMMARY
$(POWER_DIR)/summary.txt: flow/power_summary.py $(foreach suffix,txt access,$(POWER_WORKLOADS:%=$(POWER_DIR)/%.$(suffix)))
	python3 flow/power_summary.py --folder $(POWER_DIR) --workloads $(POWER_WORKLOADS) \
	  --min-annotated $(POWER_MIN_ANNOTATED) --database $(POWER_DB) --netlist $(POWER_NETLIST) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF),--placement) --stage $(POWER_STAGE) --design-file $(POWER_DESIGN_FILE) \
	  --output $@

.PHONY: power-figures power-summary power-registers power-cases
power-figures:
	for grade in $(POWER_GRADES); do \
	  $(MAKE) --no-print-directory power-summary POWER_DIR=$(POWER_ROOT)/$${grade%%:*} CORE_PERIOD=$${grade##*:} \
	    POWER_STAGE=$(POWER_STAGE) || exit 1; \
	  echo "$${grade%%:*} at $${grade##*:} ns:"; cat $(POWER_ROOT)/$${grade%%:*}/summary.txt; \
	done
power-summary: $(POWER_DIR)/summary.txt

# REGISTERS BY CLOCK GATE
# Sign-off's power of each register, by the clock gate in front of it and
# by the kind of register that its synthesized name tells
POWER_INSTANCES ?= build/signoff/$(DESIGN)/power/instances.tsv
power-registers:
	@mkdir -p $(POWER_DIR)
	python3 flow/register_power.py --instances $(POWER_INSTANCES) --netlist $(POWER_NETLIST) \
	  --output $(POWER_DIR)/registers.txt

# Kept between calls, so that a new database or SPEF does not rerun the simulator
.SECONDARY: $(POWER_DIR)/simulation.sha256 $(POWER_DIR)/report.sha256 $(POWER_DIR)/access.sha256 \
  $(foreach suffix,vcd window annotation access,$(POWER_WORKLOADS:%=$(POWER_DIR)/%.$(suffix)))

# BAD INPUTS
# Each report must fail the parser for the reason given
power-cases:
	@mkdir -p $(POWER_DIR)/cases
	-python3 flow/power_summary.py --check tests/cases/power/macro_missing.txt > $(POWER_DIR)/cases/macro_missing.log
	grep -q '^FAIL power report: .*macro_missing.txt: no Macro row' $(POWER_DIR)/cases/macro_missing.log
	-python3 flow/power_summary.py --check tests/cases/power/unparsed_line.txt > $(POWER_DIR)/cases/unparsed_line.log
	grep -q '^FAIL power report: .*unparsed_line.txt:8: unparsed line' $(POWER_DIR)/cases/unparsed_line.log
	-python3 flow/power_summary.py --folder tests/cases/macro_mw/power_window --workloads peak --database none.odb \
	  --netlist none.v --spef none.spef --design-file design_1l.json --output $(POWER_DIR)/cases/power_window.txt \
	  > $(POWER_DIR)/cases/power_window.log
	grep -q '^FAIL power report: peak: the accesses are counted from 72916.340' $(POWER_DIR)/cases/power_window.log
