# KIT
# Four two-port 512x32 sample banks take the place of the eight 512x16
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib

# DESIGN
# The derivative is signed off at 115.2 MHz alone, so it is closed at that
# period and not at the two-lane block's 133 MHz grade.
export FLOW_BUILD = $(CURDIR)/build/flow_1l
# Set here, not by default, because a make of the two-lane block that calls
# this level passes its own netlist in the environment
export SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN).v
export CORE_PERIOD = 8.68

# FLOORPLAN
# DIE_WIDTH is fixed at RTL freeze from the placed area of the first full
# pass at 52%: 1,349,147 um2 of cells and macros on the routed database at
# 2,400 um asks for a core of 2,594,514 um2, about 2,326 um wide. 2,325 um is
# taken, since the TopMetal1 strap pitch (a thirtieth of the width) must lie
# on the 5 nm grid. Its core of 2,294 by 1,130 um is shorter than the 1,162
# um that banks stacked under the tables would need, but the banks end 58 um
# west of the channel tables (40 um needed), so the 220 um channel stays.
export DIE_WIDTH = 2325
export BANK_COLUMNS = 2

# CLOCK TREE
# The lane's 1,100 flops spread wider than the two-lane block's, and leaf
# clusters of up to 200 um left 163 ps of slew at the registers at the
# typical corner
export CTS_CLUSTER_DIAMETER = 80

# SPARE CELLS
# The bank reader stands where the crossbar was, and there is one lane
export SPARE_DENSE_UNITS = u_lane_0.* u_bank_reader.* u_tile_writer.*

# PICTURES
# Kept in the build folder, beside the two-lane block's pictures in doc/
PICTURE_PNG = $(FLOW_BUILD)/layout_placed.png
ROUTED_PNG = $(FLOW_BUILD)/layout.png
SPARES_PNG = $(FLOW_BUILD)/spares.png
GRID_PNG = $(FLOW_BUILD)/grid.png
