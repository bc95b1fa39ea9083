# OWN CHECKS
# Targets that the sign-off command does not measure. Each prints one
# PASS or FAIL line and stops make on a FAIL.
CHECKS_BUILD = build/checks
CHECK_DEF ?= $(LAYOUT_FINAL)/$(DESIGN).def
CHECK_NETLIST ?= $(LAYOUT_FINAL)/$(DESIGN).v
# The chains and spares of the level's signed-off layout (flow/revision.mk);
# checks-placed gives the placement stage's chains and no spare taken
SCAN_REPORT ?= $(LAYOUT_SCAN_REPORT)
SPARES_TAKEN ?= $(LAYOUT_SPARES_TAKEN)
STDCELL_LIB = $(firstword $(SLOW_LIB_FILES))

UTILIZATION_TARGET = 52
UTILIZATION_TOLERANCE = 1
EM_SCALE = 1.25
EM_DERATE = 0.6
# Highest supply of the corners, for the largest charge a cycle
CLOCK_TRUNK_VOLTS = 1.32
CLOCK_TRUNK_SPEF ?= $(LAYOUT_FINAL)/$(DESIGN).spef
CLOCK_TRUNK_FLAGS ?=
CHECK_TARGETS = check-database check-utilization check-em check-clock-trunk check-table-inputs check-clock-gates check-xcheck \
  check-xcheck-netlist check-scan-shift check-spares check-recommended

# LEVELS
ifeq ($(DESIGN),batken_tpr_1l)
# The derivative is signed off at 115.2 MHz alone, so supply EM and the
# clock trunk are judged on the currents of that one run.
CHECKS_BUILD = build/checks_1l
EM_GRADE ?= batken_tpr_1l
CLOCK_TRUNK_MHZ = 115.2
else
# Supply EM and the clock trunk are judged at the 133 MHz grade, whose
# currents are the higher of the two grades' on the one layout
EM_GRADE ?= $(DESIGN)_133
CLOCK_TRUNK_MHZ = 133.3
endif
SIGNOFF_IR_DIR ?= build/signoff/$(EM_GRADE)/ir
EM_REPORT ?= build/signoff/$(EM_GRADE)/report.json

# The simulations read the design file of the signed-off layout for its
# top, sources, macros and bench settings, and keep their build folders
# apart; checks-placed gives the level's own with the placed netlist
SIMULATION_DESIGN_FILE ?= $(LAYOUT_DESIGN_FILE)
SIMULATION_ENV = DESIGN_FILE=$(SIMULATION_DESIGN_FILE) CHECKS_BUILD=$(CHECKS_BUILD)

.PHONY: checks checks-placed checks-cases check-database check-utilization check-em check-clock-trunk \
  check-table-inputs check-clock-gates check-xcheck check-xcheck-netlist check-scan-shift check-antenna-strict \
  check-spares spares-cases check-recommended

checks: $(CHECK_TARGETS)

# Before routing, on the placed and stitched database. The clock tree, hold
# cells and repair on global routes add about 1.2 points of utilization
# later (50.7% placed, 51.8% routed in release 1.1), so the band is wider.
checks-placed:
	$(MAKE) --no-print-directory check-utilization check-table-inputs check-clock-gates check-xcheck \
	  check-xcheck-netlist check-scan-shift check-spares CHECK_DEF=$(PLACE_DEF) CHECK_NETLIST=$(PLACE_NETLIST) \
	  UTILIZATION_TOLERANCE=2 SCAN_REPORT=$(PLACE_DIR)/place.log SPARES_TAKEN= SIMULATION_DESIGN_FILE=$(DESIGN_FILE)

# DATABASE
# The start of the sign-off's frozen check must be the release run's DEF
# byte for byte, as make layout-start found before the sign-off
DATABASE_DEF ?= $(LAYOUT_START_DEF)
check-database:
	@sha=$$(sha256sum < $(DATABASE_DEF) | cut -d' ' -f1); \
	if [ "$$sha" = "$(LAYOUT_START_SHA256)" ]; then \
	  echo "PASS database: $(notdir $(DATABASE_DEF)) is release $(LAYOUT_START_RELEASE)'s DEF byte for byte (sha256 $(LAYOUT_START_SHA256))"; \
	else echo "FAIL database: $(DATABASE_DEF) has sha256 $$sha, not release $(LAYOUT_START_RELEASE)'s $(LAYOUT_START_SHA256)"; exit 1; fi

# LAYOUT
check-utilization:
	python3 checks/utilization.py --def $(CHECK_DEF) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

check-em:
	python3 checks/em_check.py --ir-dir $(SIGNOFF_IR_DIR) --def $(CHECK_DEF) --tech-lef $(TECH_LEF) \
	  --macro-lef $(SC_LEF) $(ADDITIONAL_LEFS) --nets VDD VSS --scale $(EM_SCALE) --derate $(EM_DERATE) --report $(EM_REPORT)

check-clock-trunk:
	python3 checks/clock_trunk.py --def $(CHECK_DEF) --tech-lef $(TECH_LEF) --liberty $(SLOW_LIB_FILES) \
	  $(if $(CLOCK_TRUNK_SPEF),--spef $(CLOCK_TRUNK_SPEF),--rc $(SETRC_FILE)) --port core_clk \
	  --frequency-mhz $(CLOCK_TRUNK_MHZ) --volts $(CLOCK_TRUNK_VOLTS) --derate $(EM_DERATE) $(CLOCK_TRUNK_FLAGS)

# The kit's deck with the diode credit taken off, on the routed GDS. It takes
# about ten minutes, so it runs on its own, not within checks. The deck reads
# its paths from the folder of the GDS, so they are given in full.
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR = $(CHECKS_BUILD)/antenna
# The GDS as delivered, with the fill
CHECK_GDS ?= $(LAYOUT_GDS)
check-antenna-strict:
	@mkdir -p $(ANTENNA_DIR)
	python3 checks/antenna_strict.py --kit-deck $(ANTENNA_KIT_DECK) --write-deck $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(CHECK_GDS)) -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -n 20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	python3 checks/antenna_strict.py --report $(ANTENNA_DIR)/antenna.lyrdb

# RECOMMENDED RULES
# The kit's rules that its deck runs only with its recommended switch on,
# which the sign-off's DRC leaves out, on the GDS as delivered: the kit's
# tables that hold them, and TopMetal2's space beside a wide line as the
# kit states the rule (checks/tm2_wide_space.drc), since the deck's form of
# it passes two wide lines.
KIT_DRC_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
RECOMMENDED_DIR = $(CHECKS_BUILD)/recommended
RECOMMENDED_TOP = $(DESIGN)
check-recommended:
	python3 checks/recommended_rules.py --drc-dir $(KIT_DRC_DIR) --python $(PYTHON_EXE) --gds $(CHECK_GDS) \
	  --topcell $(RECOMMENDED_TOP) --run-dir $(RECOMMENDED_DIR) --mp $(NUM_CORES) --own-deck checks/tm2_wide_space.drc

# SPARE FIELD
# Each type must lie within SPARES_REACH of every point of the rows. The
# pitch of 260 um alone gives 260 um from a tile's corner to its centre, and
# clusters that the macros push off the centre take the rest.
SPARES_REACH = 320
SPARES_ARGS = --lef $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(SPARE_CELLS) --tie-low $(SPARE_TIE_LOW) \
  --tie-high $(SPARE_TIE_HIGH) --high-pins $(SPARE_HIGH_PINS) --units $(foreach unit,$(SPARE_DENSE_UNITS),'$(unit)') \
  --reach $(SPARES_REACH)
check-spares:
	python3 checks/spares_check.py --def $(CHECK_DEF) $(SPARES_ARGS) $(if $(SPARES_TAKEN),--used $(SPARES_TAKEN))

# NETLIST
check-table-inputs:
	python3 checks/table_inputs.py --netlist $(CHECK_NETLIST) --top $(DESIGN) --liberty $(STDCELL_LIB) \
	  --lef $(ADDITIONAL_LEFS)

# Every gate is clocked from a clock port and clocks flops, and after the
# scan step every inferred gate takes the scan enable
check-clock-gates:
	python3 checks/clock_gates.py --netlist $(CHECK_NETLIST) --top $(DESIGN) --liberty $(STDCELL_LIB) \
	  --scan-enable scan_en $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

# SIMULATION
check-xcheck:
	$(SIMULATION_ENV) tools/xcheck.sh

check-xcheck-netlist:
	$(SIMULATION_ENV) tools/xcheck.sh $(CHECK_NETLIST)

check-scan-shift:
	$(SIMULATION_ENV) tools/scan_shift.sh $(CHECK_NETLIST) $(SCAN_REPORT)

# BAD INPUTS
# Each case must fail its check for the reason given; a pass is the fault.
# The floorplan check gets the level's placed layout with its first bank
# flipped.
checks-cases: spares-cases
	@mkdir -p $(CHECKS_BUILD)/cases
	$(PYTHON_EXE) tests/cases/recommended/make_case.py $(CHECKS_BUILD)/cases/tm2_pair.gds
	-$(MAKE) -s --no-print-directory check-recommended CHECK_GDS=$(CHECKS_BUILD)/cases/tm2_pair.gds RECOMMENDED_TOP=tm2_pair \
	  RECOMMENDED_DIR=$(CHECKS_BUILD)/cases/recommended > $(CHECKS_BUILD)/cases/recommended.log
	grep -q '^FAIL recommended rules: 1 markers (own deck TM2.bR 1)' $(CHECKS_BUILD)/cases/recommended.log
	grep -q '^  own deck TM2.bR: 1 markers at (40.00, 12.00)$$' $(CHECKS_BUILD)/cases/recommended.log
	$(SIMULATION_ENV) tools/xcheck.sh --self-test
	-$(MAKE) -s --no-print-directory check-database DATABASE_DEF=tests/cases/clock_trunk_narrow.def \
	  > $(CHECKS_BUILD)/cases/database_other.log
	grep -q '^FAIL database: tests/cases/clock_trunk_narrow.def has sha256 ' $(CHECKS_BUILD)/cases/database_other.log
	-python3 checks/clock_trunk.py --def tests/cases/clock_trunk_narrow.def --tech-lef $(TECH_LEF) \
	  --liberty $(STDCELL_LIB) --rc $(SETRC_FILE) --port core_clk --frequency-mhz $(CLOCK_TRUNK_MHZ) \
	  --volts $(CLOCK_TRUNK_VOLTS) > $(CHECKS_BUILD)/cases/clock_trunk_narrow.log
	grep -q '^FAIL clock trunk: 2 nets, 1 segments under 2 times' $(CHECKS_BUILD)/cases/clock_trunk_narrow.log
	-python3 checks/em_check.py --ir-dir tests/cases/em_overload --def tests/cases/em_overload/strap.def \
	  --tech-lef $(TECH_LEF) --nets VDD --scale $(EM_SCALE) --derate $(EM_DERATE) > $(CHECKS_BUILD)/cases/em_overload.log
	grep -q '^FAIL supply EM: worst 104.2% .* (VDD Metal5)' $(CHECKS_BUILD)/cases/em_overload.log
	-python3 checks/em_check.py --ir-dir tests/cases/em_overload --def tests/cases/em_overload/strap.def \
	  --tech-lef $(TECH_LEF) --nets VDD --report tests/cases/grades/report_no_period.json \
	  > $(CHECKS_BUILD)/cases/em_no_period.log
	grep -q '^FAIL supply EM: could not run: the report .*period_ns' $(CHECKS_BUILD)/cases/em_no_period.log
	awk '/^scan: chain 3 on / { $$6 = $$6 - 1 } { print }' $(SCAN_REPORT) > $(CHECKS_BUILD)/cases/scan_chains_short.log
	-$(SIMULATION_ENV) tools/scan_shift.sh $(CHECK_NETLIST) $(CHECKS_BUILD)/cases/scan_chains_short.log > $(CHECKS_BUILD)/cases/scan_short.log
	grep -q '^FAIL scan shift: 1 of 8 chains wrong' $(CHECKS_BUILD)/cases/scan_short.log
	-python3 checks/antenna_strict.py --report tests/cases/antenna_marker.lyrdb > $(CHECKS_BUILD)/cases/antenna_marker.log
	grep -q '^FAIL strict antenna: 1 markers in 1 of 2 rules' $(CHECKS_BUILD)/cases/antenna_marker.log
	-python3 checks/clock_gates.py --netlist tests/cases/clock_gates_tied.v --liberty $(STDCELL_LIB) \
	  --scan-enable scan_en > $(CHECKS_BUILD)/cases/clock_gates_tied.log
	grep -q '^FAIL clock gates: 3 faults' $(CHECKS_BUILD)/cases/clock_gates_tied.log
	sed '/^ *- u_bank_0\.u_macro /s/ N ;$$/ FS ;/' $(PLACE_DEF) > $(CHECKS_BUILD)/cases/bank_flipped.def
	-python3 checks/floorplan_check.py --def $(CHECKS_BUILD)/cases/bank_flipped.def > $(CHECKS_BUILD)/cases/bank_flipped.log
	grep -q '^FAIL  macro bank_0 .*, FS, pins north$$' $(CHECKS_BUILD)/cases/bank_flipped.log

# A cluster whose NAND2 takes an input from logic and whose inverter drives it
spares-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	-python3 checks/spares_check.py --def tests/cases/spares/signal_net.def $(SPARES_ARGS) \
	  > $(CHECKS_BUILD)/cases/spares_signal_net.log
	grep -q '^FAIL spares: 2 faults in 7 spare cells' $(CHECKS_BUILD)/cases/spares_signal_net.log
	grep -q '^  spare_nand2_0_0/B: input on _201_, which no tie cell alone drives' $(CHECKS_BUILD)/cases/spares_signal_net.log
	grep -q '^  spare_inv_0_0/Y: output drives _202_' $(CHECKS_BUILD)/cases/spares_signal_net.log
	-python3 checks/spares_check.py --def tests/cases/spares/signal_net.def $(SPARES_ARGS) \
	  --used tests/cases/eco/spares_taken.txt > $(CHECKS_BUILD)/cases/spares_taken.log
	grep -q '^FAIL spares: 3 faults in 7 spare cells' $(CHECKS_BUILD)/cases/spares_taken.log
	grep -q '^  spare_nand2_0_0: listed as taken, but its output or every input is still unused' $(CHECKS_BUILD)/cases/spares_taken.log
	grep -q '^  spare_nor2_0_0: listed as taken' $(CHECKS_BUILD)/cases/spares_taken.log
	grep -q '^  spare_inv_0_0/Y: output drives _202_' $(CHECKS_BUILD)/cases/spares_taken.log

# EQUIVALENT MUTANT
# The sign-off's mutant of one stored bit of the six-entry weight queue
# changes no output once every entry has been written: the bit toggles on
# the five edges between its write and its read and is inverted again where
# it is read. The proof must pass at the depth of six and fail at seven.
MUTANT_PROOF_DIR = $(abspath build/mutant_proof)
.PHONY: mutant-proof
mutant-proof:
	@rm -rf $(MUTANT_PROOF_DIR)
	@mkdir -p $(MUTANT_PROOF_DIR)
	@cd tests/cases/mutants && sby -f -d $(MUTANT_PROOF_DIR)/depth_6 queue_bit_6.sby > $(MUTANT_PROOF_DIR)/depth_6.log 2>&1 \
	  || { echo "FAIL mutant proof: the queue bit mutant differs at the depth of six ($(MUTANT_PROOF_DIR)/depth_6.log)"; exit 1; }
	@cd tests/cases/mutants && if sby -f -d $(MUTANT_PROOF_DIR)/depth_7 queue_bit_7.sby > $(MUTANT_PROOF_DIR)/depth_7.log 2>&1; then \
	  echo "FAIL mutant proof: the bad case at the depth of seven passes"; exit 1; fi
	@grep -q 'DONE (FAIL' $(MUTANT_PROOF_DIR)/depth_7.log \
	  || { echo "FAIL mutant proof: the bad case did not run to a failed proof"; exit 1; }
	@echo "PASS mutant proof: one inverted bit of a six-entry tag queue changes no output once every entry is written; at seven entries it does"

# COEFFICIENT READER ORDER
# The reader must serve its two lanes in turn. The proof passes on the reader
# and must fail on a copy in which lane 1 wins whenever both lanes wait, which
# breaks the turn at step 10, within the depth of 16. Induction closes at a
# depth of 4.
COEF_ORDER_DIR = $(abspath build/coef_order)
COEF_ORDER_MUTANT = (1'b1 || !lane1_last_q)
.PHONY: coef-order
coef-order:
	@rm -rf $(COEF_ORDER_DIR)
	@mkdir -p $(COEF_ORDER_DIR)
	@sed "s/(!waiting\[0\] || !lane1_last_q)/$(COEF_ORDER_MUTANT)/" rtl/tpr_coef_reader.sv > $(COEF_ORDER_DIR)/tpr_coef_reader_mutant.sv \
	  && ! cmp -s rtl/tpr_coef_reader.sv $(COEF_ORDER_DIR)/tpr_coef_reader_mutant.sv \
	  || { echo "FAIL coef order: the lane select of rtl/tpr_coef_reader.sv could not be mutated"; exit 1; }
	@cd tests/cases/coef_order && sby -f -d $(COEF_ORDER_DIR)/reader coef_order.sby > $(COEF_ORDER_DIR)/reader.log 2>&1 \
	  || { echo "FAIL coef order: the reader's proof does not pass ($(COEF_ORDER_DIR)/reader.log)"; exit 1; }
	@cd tests/cases/coef_order && if sby -f -d $(COEF_ORDER_DIR)/mutant coef_order_mutant.sby > $(COEF_ORDER_DIR)/mutant.log 2>&1; then \
	  echo "FAIL coef order: the bad case where lane 1 always wins passes"; exit 1; fi
	@grep -q 'DONE (FAIL' $(COEF_ORDER_DIR)/mutant.log \
	  && grep -Eq 'failed assertion coef_order_check\.(turn|no_second_pass) .* step [0-9]+$$' $(COEF_ORDER_DIR)/mutant.log \
	  || { echo "FAIL coef order: the bad case did not end in a counterexample to the turn ($(COEF_ORDER_DIR)/mutant.log)"; exit 1; }
	@echo "PASS coef order: the coefficient reader serves its two lanes in turn; with lane 1 winning every tie it does not"
