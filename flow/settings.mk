# KIT
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# DESIGN
export NUM_CORES ?= 4
export FLOW_BUILD ?= $(CURDIR)/build/flow
export SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN).v
export FLOW_SDC ?= constraints/func.sdc

# FLOORPLAN
# The outline stays 2:1. DIE_WIDTH is fixed at RTL freeze from the placed
# area of the first full pass at 52%: 1,691,999 um2 of cells and macros
# after the tree, hold cells and port buffers, routed at 2,520 um. That
# asks for 2,600 um; 2,598 um is taken because the TopMetal1 strap pitch,
# a thirtieth of the width, must lie on the 5 nm grid.
export DIE_WIDTH ?= 2598
export CORE_MARGIN = 15
export PLACE_SITE = CoreSite
export MACRO_PLACE_HALO = 20
export MACRO_SPACING = 40
export BANK_CHANNEL = 220
export BANK_COLUMNS = 4
export CORE_UTILIZATION = 52
export CORE_UTILIZATION_TOLERANCE = 2
export FLOORPLAN_FRAGMENT = $(FLOW_BUILD)/floorplan/floorplan_sites.tcl

# PINS
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PIN_ORDER = flow/pin_order.txt
export PIN_FRAGMENT = $(FLOW_BUILD)/floorplan/pins.tcl

# SCAN
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_CHAINS = core_clk:6 hclk:1 tck:1
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_OUT_BUFFER = sg13g2_buf_2
export SCAN_CLOCK_GATE = sg13g2_slgcp_1
# First stages of the synchronizers (tpr_sync2, tpr_reset_sync)
export SCAN_NO_CHAIN_END = *.meta*

# POWER GRID
# Straps come in VDD/VSS pairs whose pitch divides W/6, so a pair sits at
# every tap position with VDD west and VSS east of it.
export PDN_RAIL_WIDTH = 0.44
export PDN_MACRO_STRAP_WIDTH = 2.0
export PDN_MACRO_STRAP_PITCH = 20.0
export PDN_TM1_WIDTH = 10.0
export PDN_TM1_PAIRS_PER_SIXTH = 5
export PDN_TM1_TAP_OFFSET = 6.0
export PDN_RAIL_STACK_CUTS = 10
# TopMetal2 pairs: the kit's rule TM2.bR asks for 5 um beside a line wider
# than 5 um over a run of more than 50 um, which each pair's straps have
# along the whole core. The edge stays at 4 um: at 3.5 um the south VSS
# strap comes within 3.62 um of the south taps, and the grid generator then
# drops it over 163 um around each tap, with five of its TopVia2 arrays.
export PDN_TM2_WIDTH = 10.0
export PDN_TM2_GAP = 5.0
export PDN_TM2_EDGE = 4.0
export PDN_TM2_PAIRS = 17
export SUPPLY_TAP_WIDTH = 24.0
export SUPPLY_TAP_DEPTH = 10.0

# PLACEMENT
export PLACE_DENSITY = 0.60

# SPARE CELLS
# A cluster holds one cell of each type. Every tile of the pitch gets one,
# and so does every half-pitch tile that holds SPARE_DENSE_SHARE percent of
# the registers of a busy unit.
export SPARE_PITCH = 260
export SPARE_CELLS = inv:sg13g2_inv_2 nand2:sg13g2_nand2_1 nor2:sg13g2_nor2_1 aoi:sg13g2_a21oi_1 \
  mux:sg13g2_mux2_1 buf:sg13g2_buf_2 flop:sg13g2_sdfrbpq_1
export SPARE_DENSE_UNITS = u_lane_0.* gen_lane_1.u_lane_1.* u_crossbar.* u_tile_writer.*
export SPARE_DENSE_SHARE = 4
export SPARE_MIN_FREE = 0.25
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_TIE_FANOUT = 8
# Held high: the flop's reset, so that it stays inactive
export SPARE_HIGH_PINS = RESET_B

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
# A small gate drives its flops directly up to this load (about 110 ps of
# slew at the typical corner), through a buffer of drive 2 up to the next
# (about 95 ps), through one of drive 4 up to the last, and through a tree
# above it
export CTS_GATE_DIRECT_FF = 20
export CTS_GATE_SMALL_BUFFER_FF = 42
export CTS_GATE_BUFFER_FF = 70
# Inverters alone, none over drive 8, aiming at 150 ps at the registers at
# the slow corner (about 100 ps typical, against the limit of 150): the
# stock aim of 84 ps and its drive-16 cells took 1.9 mW more.
export CTS_BUF_LIST = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
export CTS_MAX_SLEW = 0.15
export CTS_MAX_SKEW = 0.15
# The RTL's gates of the lanes, the register stage and the BIST hang on the
# core clock trunk
export CTS_TRUNK_GATES = u_lane_0.u_clock_gate.u_cell gen_lane_1.u_lane_1.u_clock_gate.u_cell \
  u_regs.u_stage_clock_gate.u_cell u_mbist.u_clock_gate.u_cell
# Trees below the trunk are balanced to within a step by delay cells at
# their tops, largest first; the macro branch ends the lead ahead of them.
export CTS_BALANCE_STEP = 0.04
export CTS_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_1
export MACRO_CLOCK_LEAD = 0.5
# Modes timed beside func from the tree on, for hold repair
export SHIFT_MODES = scan_shift
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.03
export MACRO_HOLD_EXTRA = 0.07
# Registers that take an input port directly; a scan chain's first flop
# may sit deep in a gated tree, 0.2 ns after the mean arrival
export PORT_HOLD_PORTS = scan_in* fm_* bp_tready ahb_* tms tdi
export PORT_HOLD_EXTRA = 0.05
# Hold margin of the repair on extracted wires after routing, above the
# gap between the flow's fast corner and the sign-off's
export ROUTED_HOLD_SLACK_MARGIN = 0.08

# ROUTING
# Metal1 is left to the rails and pin access
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export GRT_ADJUST_METAL2 = 0.65
export GRT_ADJUST_METAL3 = 0.5
export GRT_ADJUST_UPPER = 0.15
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 20
# No decap cells: they break rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
