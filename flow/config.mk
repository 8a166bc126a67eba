# Flow settings of srch, by stage

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export RC_FILE := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# The outline, OUTLINE: base (1.6:1, release 2.0's), column (1:1.6) or deep,
# the deep-bank derivative, whose coherent store is two 512x64 macros in the
# base's 1.6:1 shape. Its core and the settings that follow it are in
# flow/outline_$(OUTLINE).mk.
OUTLINE ?= base
ifeq ($(filter base column deep,$(OUTLINE)),)
$(error OUTLINE is base, column or deep, not $(OUTLINE))
endif
export OUTLINE

# SRAM views from the kit. The flow platform's copies of the 256x48, 256x64
# and 512x64 Liberty give their outputs a load limit of 6.4e-14 pF, a unit slip.
SRAM48 := $(SRAM_DIR)/%/RM_IHPSG13_1P_256x48_c2_bm_bist
# the coherent store: four 256x64 banks, or two 512x64 in the deep-bank derivative
SRAM64 := $(SRAM_DIR)/%/RM_IHPSG13_1P_$(if $(filter deep,$(OUTLINE)),512x64,256x64)_c2_bm_bist
SRAM16 := $(SRAM_DIR)/%/RM_IHPSG13_1P_256x16_c2_bm_bist
SRAMS := $(SRAM48) $(SRAM64) $(SRAM16)
export MACRO_LEFS := $(subst %,lef,$(addsuffix .lef,$(SRAMS)))

# corners: slow for setup, fast for hold
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(subst %,lib,$(addsuffix _slow_1p08V_125C.lib,$(SRAMS)))
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(subst %,lib,$(addsuffix _fast_1p32V_m55C.lib,$(SRAMS)))

export TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(subst %,lib,$(addsuffix _typ_1p20V_25C.lib,$(SRAMS)))

# speed grades, each the core clock's period in ns: 36 and 40 times the chip
# rate. One layout serves both. The flow times, repairs and closes it at the
# grade FLOW_GRADE, and the constraints read the period from CLK_PERIOD.
PERIOD_standard := 7.2338
PERIOD_fast := 6.5104
FLOW_GRADE := fast
export CLK_PERIOD := $(PERIOD_$(FLOW_GRADE))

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
include flow/outline_$(OUTLINE).mk
export CORE_MARGIN_X := 10.08
export CORE_MARGIN_Y := 7.56
export MACRO_HALO := 10
export MACRO_GAP_X := 4.8
export MACRO_GAP_Y := 4.2
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export PIN_VERTICAL_LAYER := Metal2
export PIN_HORIZONTAL_LAYER := Metal3

# The clock tree, hold buffers and antenna cells that follow placement took
# 1.4 points of utilization on the core of run 10 (placed 1.404 mm2, routed
# 1.441 mm2), so the placed design aims at 51.5% +/- 1 point.
export UTILIZATION_TARGET := 53
export UTILIZATION_RESERVE ?= 1.5
export UTILIZATION_TOLERANCE ?= 1

# scan
export SCAN_CHAINS_CLK := 8
export SCAN_CHAINS_RING := 1

# spare cells for metal-only changes (doc/plan.rst)
# Each neighbour term of the path list gets the OPTIONS.WIDE change's cells of
# one entry, and half again. The candidate's group drives the new comparisons,
# the ring node's groups decode, hold and read an OPTIONS bit, the job group
# copies it into the core, and the grid's groups serve ordinary fixes anywhere
# in the logic.
export SPARE_FLOP := sg13g2_sdfrbpq_1
export SPARE_ENTRY_CELLS := sg13g2_nor4_1 sg13g2_nor4_1 sg13g2_and4_1 sg13g2_xor2_1 sg13g2_xor2_1 \
                            sg13g2_xnor2_1 sg13g2_or2_2 sg13g2_nor2b_2 sg13g2_inv_1 sg13g2_buf_2
export SPARE_CANDIDATE_CELLS := sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_and2_2 sg13g2_and2_2 \
                                sg13g2_nor2b_2 sg13g2_nor2b_2 sg13g2_dlygate4sd3_1 sg13g2_antennanp
export SPARE_RING_CELLS := sg13g2_nand3_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_nand2_1 \
                           sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_antennanp
export SPARE_JOB_CELLS := sg13g2_buf_4 sg13g2_dlygate4sd3_1
export SPARE_READ_CELLS := sg13g2_and4_1 sg13g2_or2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1
export SPARE_GRID_CELLS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                           sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1
export SPARE_GRID_MIN_CELLS := 30
# The floorplan check's bounds on the plan; SPARE_REACH is the outline's.
export SPARE_GRID_SHARE := 1.1

# tie cells of the SRAMs' constant pins
# The Liberty's fanout limit of 8 binds tie nets too. A span of 80 um takes in
# eight neighbouring byte-mask pins, which stand 11.24 um apart.
export TIE_MAX_LOADS := 8
export TIE_MAX_SPAN := 80
# A tie stands in the first row outside the 10 um keep-out, so its net's
# half-perimeter stays within the span and about 20 um more.
export TIE_MAX_WIRE := 100

# placement
# The window and lanes need about as much room again for their decap within a
# stripe pitch (doc/plan.rst, Decoupling), so no region is packed above half
# its rows. At 6.5104 ns the placed slack was +0.378 ns at 0.5 against
# +0.247 ns at 0.8 (runs/r18-fast-placement.rst).
export PLACE_DENSITY := 0.40
export PLACE_SEED := 1

# buffer trees of scan_en and the resets, one cell a level from the leaves up
export BUFFER_TREE_CELLS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# clock tree
# The tree builder's own skew reads under the skew that the clock report
# measures with the SRAMs' clock pins, and it lets a tree pass some way over its
# bound, so it aims at a third of the 0.6 ns target. Liberty's fanout limit of
# 8 binds the clock nets too.
export CTS_MAX_SKEW := 0.2
# Clock gates whose loads fall in two groups at least this many um apart get
# a copy for the second group (flow/cts.tcl).
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export CLOCK_GATE_SPLIT := 400
# The leaves aim at 0.12 ns of slew at the slow corner, about 0.09 ns at the
# typical one, where sign-off allows 0.15 ns. The builder's own aim of 84 ps
# took larger buffers and 1.3 mW more of the tree's power (doc/plan.rst).
export CTS_MAX_SLEW := 0.12
export CTS_CLUSTER_SIZE := 8
# The buffers stand at most this far apart, unless the outline sets its own.
export CTS_BUF_DISTANCE ?= 160

# Recovery of setup buffers after the tree. Timing-driven placement buffers
# every long or heavy net, and run 11 ended with 0.74 ns of slack through every
# one of these buffers. A buffer goes where its path has 0.5 ns to spare and its
# driver takes the loads within the Liberty's fanout limit and 300 um.
export FANOUT_LIMIT := 8
export RECOVER_SLACK := 0.5
export RECOVER_WIRE := 300

# Each SRAM's clock climbs the tree until it leads its read registers by this
# much at the slow corner (doc/plan.rst, Fast grade).
export SRAM_CLOCK_LEAD := 0.2

# A step up the tree is taken back when it gives the macro's clock pin a slew
# over the macros' limit of 0.59 ns (slow corner, placement parasitics), or
# costs another macro over 0.05 ns of its lead. On run 39 of the deep-bank
# derivative, sample bank 0, about 1,000 um from the buffers of its branch,
# stepped onto a net of a 1x buffer: its clock pin's slew rose to 1.05 ns
# (0.716 ns in sign-off, over the limit) and the code buffer's clock, further
# down the same branch, came 0.42 ns late for its read registers. On run 41 of
# the column, sample bank 1 ended 0.34 ns behind its read registers in
# sign-off, after the other sample banks' steps on its branch.
export SRAM_CLIMB_SLEW := 0.59
# A step that SRAM_CLIMB_SLEW refuses may take the net above through one
# buffer of this cell at the net's driver (flow/cts.tcl, buffered_step).
export SRAM_CLIMB_BUFFER := sg13g2_buf_8

# Setup kept in hand at the path list's entries in the flow's repair, for the
# ECO's gates in the loop (flow/cts.tcl). With 0.35 ns, run 29's ECO missed
# by 0.101 ns at 6.5104 ns on the slow SPEF (the flow's own extraction read
# +0.087 ns), so 0.55 ns; with the clock gate copies of run 31 the ECO's
# hand-off view read +0.005 ns at 0.55 ns, and +0.158 ns at 0.70 ns.
export LOOP_SETUP_MARGIN := 0.70

# hold repair after the tree, at both corners and in both modes
# The constraints hold 0.05 ns of hold uncertainty for the chip. The margin
# covers the spread between the flow's extraction and sign-off's fast
# parasitics: the ends that the flow left at +0.03 ns read +0.013 ns at
# sign-off in run 14, +0.032 ns read +0.025 ns in run 23, and in run 26 the
# routed layout's +0.047 ns read +0.021 ns with the fast SPEF, whose coupling
# is 0.88 of the nominal rules that the flow's own extraction takes. The
# 0.027 ns that sign-off keeps at the fast corner and those 26 ps ask for
# 0.07 ns here. The SRAMs' inputs and the reset synchronizers get 0.1 ns
# (see the margins in flow/load.tcl and doc/plan.rst).
export HOLD_MARGIN := 0.07
export SRAM_HOLD_MARGIN := 0.1
export RESET_HOLD_MARGIN := 0.1

# routing
# Metal2 carries most pin access and keeps the most capacity in hand, which
# also shortens detailed routing.
export ROUTING_ADJUST_METAL2 := 0.65
export ROUTING_ADJUST_METAL3 := 0.5
export ROUTING_ADJUST_UPPER := 0.15
export ANTENNA_CELL := sg13g2_antennanp
# Decoupling: every free gap of the rows takes decap, less a fifth of it for
# the repair on extracted routes, and the rows must hold at least the 1,650 pF
# of the block's worst full-load cycle, in pF of the Liberty, with each cell's
# capacitance from a simulation of the kit's typical models (doc/plan.rst,
# Decoupling).
export DECAP_TARGET := 1650
export DECAP_RESERVE := 0.05
export DECAP_CELLS := sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final views
# The corners' parasitics scale the nominal rules as sign-off does, capacitance
# by 1.12 and 0.88 and resistance not at all. With resistance scaled by 1.23
# and 0.77 as well, the delivered fast views read hold up to 26 ps better than
# sign-off on release 1.1's longer clock wires (runs/r14-release-1.1.rst).
export RC_SLOW_FACTORS := 1 1.12
export RC_FAST_FACTORS := 1 0.88

# GDS merge
PYTHON_EXE ?= python3
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_MAP := $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(subst %,gds,$(addsuffix .gds,$(SRAMS)))
