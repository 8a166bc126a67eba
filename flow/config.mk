# Flow settings of srch, by stage

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export RC_FILE := $(PLATFORM_DIR)/setRC.tcl

# SRAM views from the kit. The flow platform's copies of the 256x48 and 256x64
# Liberty give their outputs a load limit of 6.4e-14 pF, a unit slip.
SRAM48 := $(SRAM_DIR)/%/RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM64 := $(SRAM_DIR)/%/RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM16 := $(SRAM_DIR)/%/RM_IHPSG13_1P_256x16_c2_bm_bist
SRAMS := $(SRAM48) $(SRAM64) $(SRAM16)
export MACRO_LEFS := $(subst %,lef,$(addsuffix .lef,$(SRAMS)))

# corners: slow for setup, fast for hold
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(subst %,lib,$(addsuffix _slow_1p08V_125C.lib,$(SRAMS)))
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(subst %,lib,$(addsuffix _fast_1p32V_m55C.lib,$(SRAMS)))

# constraints
export FUNC_SDC := flow/srch_func.sdc
export SHIFT_SDC := flow/srch_shift.sdc
export SIGNOFF_SDC_DIR := /opt/signoff

# synthesis
# Clock gates come only from the RTL's wrapper. Latches, three-state drivers,
# antenna and delay cells are left to the layout, and scan flops to the scan stage.
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
                         sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* \
                         sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# floorplan
# The scan netlist with its macros takes 1.367 mm2 at 12 lanes (1.282 mm2
# synthesized plus 14.5 um2 for each of 5,808 scan flops), so a core of
# 2.787 mm2 at 1.6:1 holds it at 49% and leaves four points for the clock tree
# and hold buffers. Width and height are whole sites (0.48 um) and rows
# (3.78 um); the margin outside the core carries the pins and nothing else.
export CORE_WIDTH := 2112.48
export CORE_HEIGHT := 1319.22
export CORE_MARGIN_X := 10.08
export CORE_MARGIN_Y := 11.34
export MACRO_HALO := 10
export SPINE_GAP := 100
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export PIN_VERTICAL_LAYER := Metal2
export PIN_HORIZONTAL_LAYER := Metal3

# The clock tree and hold buffers that follow placement take about four points
# of utilization, so the placed design aims at 49%.
export UTILIZATION_TARGET := 53
export UTILIZATION_RESERVE := 4
export UTILIZATION_TOLERANCE := 2

# scan
export SCAN_CHAINS_CLK := 8
export SCAN_CHAINS_RING := 1

# placement
# Dense clusters time better here than an even spread: at 0.8 the placed slack
# was about 0.4 ns better than at 0.6, with no more congestion.
export PLACE_DENSITY := 0.80
export PLACE_SEED := 1
