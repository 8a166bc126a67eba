# Zevio-SRCH: synthesis, layout and checks of srch

include flow/config.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

export THREADS ?= 4

# The ECO revision (make REVISION=eco) is built from a patched copy of the
# sources in build/eco/src, and its layout from the base's routed database.
# Each outline (OUTLINE=base, column or deep, flow/config.mk) has a build
# folder of its own: build/srch and build/eco/srch for the base,
# build/column/srch and build/column/eco/srch for the column, build/deep/srch
# and build/deep/eco/srch for the deep-bank derivative.
REVISION ?= base
OUTLINE_BUILD := $(if $(filter base,$(OUTLINE)),build,build/$(OUTLINE))
BASE_BUILD := $(OUTLINE_BUILD)/srch
ECO_SOURCE := build/eco/src
# the sign-off configuration of the outline's base revision in the standard
# grade, which also names its pictures in doc/
SIGNOFF_CONFIG := $(if $(filter base,$(OUTLINE)),srch,srch_$(OUTLINE))
# The deep-bank derivative has a design description of its own
# (design_deep.json), whose define SRCH_DEEP selects the deep store.
DESIGN_NAME := $(if $(filter deep,$(OUTLINE)),design_deep,design)
ifeq ($(REVISION),eco)
BUILD := $(OUTLINE_BUILD)/eco/srch
DESIGN := build/eco/$(DESIGN_NAME).json
export FUNC_SDC := $(ECO_SOURCE)/flow/srch_func.sdc
export SHIFT_SDC := $(ECO_SOURCE)/flow/srch_shift.sdc
CROSSINGS_SDC := $(ECO_SOURCE)/flow/srch_crossings.sdc
LAYOUT_PICTURE := $(OUTLINE_ECO_PICTURE)
else
BUILD := $(BASE_BUILD)
DESIGN := $(DESIGN_NAME).json
CROSSINGS_SDC := flow/srch_crossings.sdc
LAYOUT_PICTURE := $(OUTLINE_PICTURE)
endif
SYNTH := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout

RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
export RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN) 2>/dev/null)
export TOP := srch
export RTL_FILES := $(RTL)
export DESIGN_JSON := $(DESIGN)
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) $(CROSSINGS_SDC)
STAGE_FILES := flow/load.tcl flow/checks.tcl $(LAYOUT_HOOKS) $(SDC_FILES) $(SLOW_LIBS) $(FAST_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

.PHONY: all synth floorplan place cts route final signoff fast-design eco eco-verify-bad ci column-lock equivalence early check-floorplan check-floorplan-bad design-check eco-design-check picture congestion congestion-map check-guards tool-versions FORCE
all: place

# Stamps hold a hash of the files and settings that a stage reads. A stamp is
# rewritten only when that hash changes, so stages follow content, not dates.
define stamp
mkdir -p $(@D)
{ sha256sum $(1); echo '$(2) CLK_PERIOD=$(CLK_PERIOD) OUTLINE=$(OUTLINE)'; } | sha256sum > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYNTH)/stamp: FORCE
	@$(call stamp,$(RTL) tools/synth.tcl $(FUNC_SDC) $(CROSSINGS_SDC) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(DONT_USE_CELLS)$(if $(RTL_DEFINES), defines $(RTL_DEFINES)))

$(SYNTH)/srch.v: $(SYNTH)/stamp
	rm -rf $(SYNTH)/stages
	mkdir -p $(SYNTH)/reports
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_STAGES=$(SYNTH)/stages SYNTH_REPORTS=$(SYNTH)/reports SYNTH_NETLIST=$@.tmp \
	  $(SYNTHESIS) 2>&1 | tee $(SYNTH)/synth.log
	mv $@.tmp $@

synth: $(SYNTH)/srch.v

# layout stages, each from the last one's checkpoint
# $(1) stage, $(2) its input, $(3) the settings that it reads, $(4) other files that it reads
define layout_stage
$(LAYOUT_DIR)/$(1).stamp: $(2) $(4) FORCE
	@$$(call stamp,$(2) $(4) flow/$(word 2,$(subst _, ,$(1))).tcl $(STAGE_FILES),$(3))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).stamp
	$(if $(filter %.odb,$(2)),IN_DB=$(2),NETLIST=$(2)) OUT_DB=$$@.tmp OUT_DEF=$(LAYOUT_DIR)/$(1).def OUT_NETLIST=$(LAYOUT_DIR)/$(1).v REPORTS=$(LAYOUT_DIR)/reports \
	  $(LAYOUT) flow/$(word 2,$(subst _, ,$(1))).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log
	mv $$@.tmp $$@
endef

FLOORPLAN_SETTINGS := $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(MACRO_HALO) $(MACRO_GAP_X) $(MACRO_GAP_Y) $(OUTLINE_SETTINGS) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PIN_VERTICAL_LAYER) $(PIN_HORIZONTAL_LAYER)
$(eval $(call layout_stage,1_floorplan,$(SYNTH)/srch.v,$(FLOORPLAN_SETTINGS),flow/floorplan_$(OUTLINE).tcl))
$(eval $(call layout_stage,2_scan,$(LAYOUT_DIR)/1_floorplan.odb,))
$(eval $(call layout_stage,3_grid,$(LAYOUT_DIR)/2_scan.odb,))
$(eval $(call layout_stage,4_global,$(LAYOUT_DIR)/3_grid.odb,$(PLACE_DENSITY) $(PLACE_SEED)))
SPARE_SETTINGS := $(SPARE_FLOP) $(SPARE_ENTRY_CELLS) $(SPARE_CANDIDATE_CELLS) $(SPARE_RING_CELLS) $(SPARE_READ_CELLS) \
  $(SPARE_JOB_CELLS) $(SPARE_GRID_CELLS) $(SPARE_GRID) $(SPARE_GRID_MIN_CELLS) $(TIE_MAX_LOADS)
$(eval $(call layout_stage,5_stitch,$(LAYOUT_DIR)/4_global.odb,$(SCAN_CHAINS_CLK) $(SCAN_CHAINS_RING) $(SPARE_SETTINGS),$(LAYOUT_DIR)/spare_cut.tcl flow/spares.tcl))
$(eval $(call layout_stage,6_detail,$(LAYOUT_DIR)/5_stitch.odb,$(TIE_MAX_LOADS) $(TIE_MAX_SPAN) $(TIE_MAX_WIRE) $(MACRO_HALO)))
$(eval $(call layout_stage,7_cts,$(LAYOUT_DIR)/6_detail.odb,$(BUFFER_TREE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_SPLIT) $(SRAM_CLOCK_LEAD) $(SRAM_SKEW_BOUND) $(SRAM_CLIMB_SLEW) $(SRAM_CLIMB_BUFFER) $(LOOP_SETUP_MARGIN) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_CLUSTER_SIZE) $(CTS_BUF_DISTANCE) $(FANOUT_LIMIT) $(RECOVER_SLACK) $(RECOVER_WIRE) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(RESET_HOLD_MARGIN)))
$(eval $(call layout_stage,8_route,$(LAYOUT_DIR)/7_cts.odb,$(ROUTED_SETUP_MARGIN) $(ROUTED_CAP_MARGIN) $(ROUTING_ADJUST_METAL2) $(ROUTING_ADJUST_METAL3) $(ROUTING_ADJUST_UPPER) $(ANTENNA_CELL) $(FILL_CELLS) $(DECAP_TARGET) $(DECAP_RESERVE) $(DECAP_CELLS) $(LOOP_SETUP_MARGIN) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(RESET_HOLD_MARGIN) $(RCX_RULES)))
ifeq ($(REVISION),eco)
$(eval $(call layout_stage,9_final,$(LAYOUT_DIR)/8_eco.odb,$(FILL_CELLS)))
else
$(eval $(call layout_stage,9_final,$(LAYOUT_DIR)/8_route.odb,$(FILL_CELLS)))
endif

# The spare groups of the path list stand beside the drivers of its neighbour
# terms, which the ECO's net search finds in the placed netlist.
export SPARE_CUT := $(LAYOUT_DIR)/spare_cut.tcl
$(LAYOUT_DIR)/spare_cut.tcl: $(LAYOUT_DIR)/4_global.odb scripts/eco_cut.py
	python3 scripts/eco_cut.py --netlist $(LAYOUT_DIR)/4_global.v --liberty $(word 1,$(TYPICAL_LIBS)) --out $@.tmp > $(LAYOUT_DIR)/spare_cut.log
	mv $@.tmp $@

# ECO stage: the base's routed database, its final netlist's neighbour terms
# and the change wired in at them. The base constraints are loaded first,
# since the new register does not exist yet.
ifeq ($(REVISION),eco)
$(LAYOUT_DIR)/cut.tcl: $(BASE_BUILD)/final/srch.v scripts/eco_cut.py
	mkdir -p $(@D)
	python3 scripts/eco_cut.py --netlist $< --liberty $(word 1,$(TYPICAL_LIBS)) --out $@.tmp > $(LAYOUT_DIR)/cut.log
	mv $@.tmp $@

$(LAYOUT_DIR)/8_eco.stamp: $(LAYOUT_DIR)/cut.tcl FORCE
	@$(call stamp,$(BASE_BUILD)/layout/9_final.odb $(LAYOUT_DIR)/cut.tcl flow/eco.tcl $(STAGE_FILES) flow/srch_func.sdc flow/srch_shift.sdc flow/srch_crossings.sdc,$(FILL_CELLS) $(ANTENNA_CELL))

$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/8_eco.stamp
	IN_DB=$(BASE_BUILD)/layout/9_final.odb FUNC_SDC=flow/srch_func.sdc SHIFT_SDC=flow/srch_shift.sdc \
	ECO_CROSSINGS=$(CROSSINGS_SDC) ECO_CUT=$(LAYOUT_DIR)/cut.tcl \
	OUT_DB=$@.tmp OUT_DEF=$(LAYOUT_DIR)/8_eco.def OUT_NETLIST=$(LAYOUT_DIR)/8_eco.v REPORTS=$(LAYOUT_DIR)/reports \
	  $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/8_eco.log
	for wide in 0 1; do \
	  python3 scripts/eco_cut.py --verify --wide $$wide --netlist $(LAYOUT_DIR)/8_eco.v --liberty $(word 1,$(TYPICAL_LIBS)) \
	    > $(LAYOUT_DIR)/eco_verify_$$wide.log || { grep FAIL $(LAYOUT_DIR)/eco_verify_$$wide.log; exit 1; }; \
	  tail -1 $(LAYOUT_DIR)/eco_verify_$$wide.log; \
	done
	mv $@.tmp $@

# the ECO's net check on a spoiled copy of its netlist, which must fail
eco-verify-bad: $(LAYOUT_DIR)/8_eco.odb
	python3 tests/cases/eco_verify_bad.py $(LAYOUT_DIR)/8_eco.v $(LAYOUT_DIR)/eco_verify_bad.v
	! python3 scripts/eco_cut.py --verify --wide 1 --netlist $(LAYOUT_DIR)/eco_verify_bad.v \
	  --liberty $(word 1,$(TYPICAL_LIBS)) > $(LAYOUT_DIR)/eco_verify_bad.log
	grep -q '^eco_cut: entry 0: FAIL .* still carries the term of width 1' $(LAYOUT_DIR)/eco_verify_bad.log
	@echo "eco-verify-bad: the load left on the term of width 1 was caught, as it must be"
endif

floorplan: $(LAYOUT_DIR)/3_grid.odb
place: $(LAYOUT_DIR)/6_detail.odb
cts: $(LAYOUT_DIR)/7_cts.odb
route: $(LAYOUT_DIR)/8_route.odb

# hand-off views: timing views one corner a session, the GDS with the kit's
# cell and SRAM layouts, and the layout picture
export FINAL_DIR := $(BUILD)/final
CORNERS := slow typical fast
slow_LIBS := $(SLOW_LIBS)
typical_LIBS := $(TYPICAL_LIBS)
fast_LIBS := $(FAST_LIBS)

slow_RC := $(RC_SLOW_FACTORS)
typical_RC := 1 1
fast_RC := $(RC_FAST_FACTORS)

# The delivered DEF: the layout tool's, with the wiring of any net that
# OpenROAD's reader takes as open written again in OpenROAD's order
# (flow/def_joins.tcl), and then no net open
$(FINAL_DIR)/srch.def: $(LAYOUT_DIR)/9_final.odb flow/def_joins.tcl flow/def_joins.py
	DEF=$(FINAL_DIR)/srch_routed.def NETS=$(LAYOUT_DIR)/reports/def_open_nets.txt CORNER_LIBS="$(TYPICAL_LIBS)" \
	  openroad -threads $(THREADS) -exit flow/def_joins.tcl > $(LAYOUT_DIR)/def_joins.log 2>&1
	DEF=$(FINAL_DIR)/srch_routed.def NETS=$(LAYOUT_DIR)/reports/def_open_nets.txt OUT=$@.tmp \
	  openroad -python -exit flow/def_joins.py >> $(LAYOUT_DIR)/def_joins.log 2>&1
	DEF=$@.tmp NETS=$(LAYOUT_DIR)/reports/def_open_nets_left.txt CORNER_LIBS="$(TYPICAL_LIBS)" CHECK=1 \
	  openroad -threads $(THREADS) -exit flow/def_joins.tcl >> $(LAYOUT_DIR)/def_joins.log 2>&1
	grep '^def_joins' $(LAYOUT_DIR)/def_joins.log
	mv $@.tmp $@

# Parasitics come from OpenROAD's extractor, since the layout tool cannot
# scale its rules to a corner.
$(FINAL_DIR)/spef/%.spef: $(LAYOUT_DIR)/9_final.odb $(FINAL_DIR)/srch.def flow/spef.tcl
	mkdir -p $(@D)
	CORNER=$* CORNER_LIBS="$($*_LIBS)" RC_FACTORS="$($*_RC)" openroad -threads $(THREADS) -exit flow/spef.tcl > $(LAYOUT_DIR)/spef_$*.log 2>&1

$(FINAL_DIR)/views/srch_%.lib: $(LAYOUT_DIR)/9_final.odb $(FINAL_DIR)/spef/%.spef flow/views.tcl
	CORNER=$* CORNER_LIBS="$($*_LIBS)" IN_DB=$< $(LAYOUT) flow/views.tcl > $(LAYOUT_DIR)/views_$*.log 2>&1
	test -s $@

# the delivered constraints of each grade, mode and corner, each resolved in
# OpenROAD from the delivered DEF, in a session of its own on the corner's
# delivered parasitics:
# srch_MODE_CORNER.sdc for the standard grade and srch_fast_MODE_CORNER.sdc
# for the fast one
DELIVERED_SDC := $(foreach name,srch srch_fast,$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(FINAL_DIR)/$(name)_$(mode)_$(corner).sdc)))
$(FINAL_DIR)/srch_func_slow.sdc: $(FINAL_DIR)/srch.def $(foreach corner,$(CORNERS),$(FINAL_DIR)/spef/$(corner).spef) flow/sdc.tcl $(SDC_FILES)
	for grade in standard fast; do \
	  period=$$([ $$grade = fast ] && echo $(PERIOD_fast) || echo $(PERIOD_standard)); \
	  name=$$([ $$grade = fast ] && echo srch_fast || echo srch); \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	    for corner in $(CORNERS); do \
	      libs="$$(case $$corner in slow) echo $(SLOW_LIBS);; fast) echo $(FAST_LIBS);; *) echo $(TYPICAL_LIBS);; esac)"; \
	      CLK_PERIOD=$$period SDC_NAME=$$name GRADE=$$grade MODE=$$mode FUNC_SDC=$$sdc CORNER=$$corner CORNER_LIBS="$$libs" \
	        IN_DEF=$< REPORTS=$(LAYOUT_DIR)/reports \
	        openroad -threads $(THREADS) -exit flow/sdc.tcl > $(LAYOUT_DIR)/sdc_$${grade}_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(LAYOUT_DIR)/sdc_$${grade}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	  done; \
	done
	for file in $(DELIVERED_SDC); do test -s $$file || { echo "no $$file"; exit 1; }; done

$(FINAL_DIR)/srch.gds: $(LAYOUT_DIR)/9_final.odb $(FINAL_DIR)/srch.def flow/gds.py
	DEF=$(FINAL_DIR)/srch.def GDS=$(FINAL_DIR)/srch.tmp.gds $(PYTHON_EXE) flow/gds.py
	mv $(FINAL_DIR)/srch.tmp.gds $@

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/9_final.odb $(FINAL_DIR)/srch.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/srch.def IMAGE=$(FINAL_DIR)/srch_layout.png IMAGE_WIDTH=1600 \
	  openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/srch.def IMAGE=$@ IMAGE_WIDTH=640 \
	  openroad -exit flow/picture.tcl >> $(LAYOUT_DIR)/picture_final.log 2>&1

# the base layout with its spare cells highlighted
SPARES_PICTURE := doc/$(SIGNOFF_CONFIG)_spares.png
$(SPARES_PICTURE): $(BASE_BUILD)/layout/9_final.odb $(BASE_BUILD)/final/srch.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BASE_BUILD)/final/srch.def IMAGE=$@ IMAGE_WIDTH=960 HIGHLIGHT='*spare*' \
	  openroad -exit flow/picture.tcl > $(BASE_BUILD)/layout/picture_spares.log 2>&1

final: $(FINAL_DIR)/srch.gds $(FINAL_DIR)/srch_func_slow.sdc $(foreach corner,$(CORNERS),$(FINAL_DIR)/views/srch_$(corner).lib) $(LAYOUT_PICTURE) \
  $(if $(filter base,$(REVISION)),$(SPARES_PICTURE))

# the ECO's cells in the path list, highlighted
ECO_CELLS_PICTURE := doc/$(SIGNOFF_CONFIG)_eco_cells.png
$(ECO_CELLS_PICTURE): $(OUTLINE_BUILD)/eco/srch/layout/9_final.odb $(OUTLINE_BUILD)/eco/srch/final/srch.def flow/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(OUTLINE_BUILD)/eco/srch/final/srch.def IMAGE=$@ IMAGE_WIDTH=480 \
	  openroad -exit flow/picture_eco.tcl > $(OUTLINE_BUILD)/eco/srch/layout/picture_eco.log 2>&1

# the fast grade's design description: design.json with clk at its period
build/fast/design.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py design.json $(PERIOD_fast) $@

# and the deep-bank derivative's
build/fast/design_deep.json: design_deep.json scripts/grade_design.py
	python3 scripts/grade_design.py design_deep.json $(PERIOD_fast) $@

fast-design: build/fast/design.json build/fast/design_deep.json

# Sign-off of the routed block in both grades and the project's own checks,
# the delivered views' timing against sign-off's among them, of the three
# outlines, the base first. The two grades of a revision are signed off side by side.
# All always run, and any failing fails the target.
# SIGNOFF_ARGS passes options such as --release to each run.
SIGNOFF_ARGS ?=
SIGNOFF_PAIR = signoff run $(SIGNOFF_ARGS) signoff/$(1).toml > build/signoff/$(1).log 2>&1 & first=$$!; \
  signoff run $(SIGNOFF_ARGS) signoff/$(2).toml > build/signoff/$(2).log 2>&1 & second=$$!; \
  wait $$first || status=1; wait $$second || status=1; tail -n 1 build/signoff/$(1).log build/signoff/$(2).log

.PHONY: signoff-outline
signoff:
	status=0; \
	$(MAKE) OUTLINE=base signoff-outline || status=1; \
	$(MAKE) OUTLINE=column signoff-outline || status=1; \
	$(MAKE) OUTLINE=deep signoff-outline || status=1; \
	exit $$status

# one outline's two revisions in both grades
signoff-outline: final eco build/fast/design.json build/fast/design_deep.json
	mkdir -p build/signoff
	status=0; $(call SIGNOFF_PAIR,$(SIGNOFF_CONFIG),$(SIGNOFF_CONFIG)_fast); \
	$(MAKE) checks-routed delivered-timing uncertainty-pairs || status=1; \
	$(MAKE) GRADE=fast checks-grade delivered-timing $(ROUTED_CHECK_INPUTS) || status=1; \
	$(call SIGNOFF_PAIR,$(SIGNOFF_CONFIG)_eco,$(SIGNOFF_CONFIG)_fast_eco); \
	$(MAKE) REVISION=eco equivalence eco-verify-bad checks-routed delivered-timing uncertainty-pairs || status=1; \
	$(MAKE) REVISION=eco GRADE=fast checks-grade delivered-timing $(call ROUTED_CHECK_INPUTS_OF,$(OUTLINE_BUILD)/eco/srch) || status=1; \
	exit $$status

# ECO revision: the patched sources, then its layout from the base's routed
# database, its hand-off views and its equivalence with the patched RTL
build/eco/stamp: FORCE
	@$(call stamp,eco/wide.patch eco/apply.sh scripts/grade_design.py design.json design_deep.json $(wildcard rtl/*.sv tb/*.sv model/* tests/cases/* flow/*.sdc),)

build/eco/design.json build/eco/design_deep.json &: build/eco/stamp
	eco/apply.sh $(ECO_SOURCE)

eco: final build/eco/design.json build/eco/design_deep.json
	$(MAKE) REVISION=eco synth final $(ECO_CELLS_PICTURE)

FORCE:

# equivalence with the RTL in functional mode, of the placed netlist, or of
# the ECO revision's final netlist with the patched RTL
ifeq ($(REVISION),eco)
EQUIVALENCE_STAGE := 9_final
EQUIVALENCE_NETLIST := $(FINAL_DIR)/srch.v
else
EQUIVALENCE_STAGE := 6_detail
EQUIVALENCE_NETLIST := $(LAYOUT_DIR)/6_detail.v
endif
$(BUILD)/equivalence/report.json: $(LAYOUT_DIR)/$(EQUIVALENCE_STAGE).odb $(SYNTH)/srch.v
	$(EQUIVALENCE) $(BUILD)/equivalence $(EQUIVALENCE_NETLIST) $(SYNTH)/stages $(addprefix -D ,$(RTL_DEFINES)) $(RTL) 2>&1 | tail -20

equivalence: $(BUILD)/equivalence/report.json

# sign-off's early checks of the constraints on the placed layout, in both grades
early: $(LAYOUT_DIR)/6_detail.odb build/fast/design.json build/fast/design_deep.json
	signoff run signoff/$(SIGNOFF_CONFIG).toml --early $(LAYOUT_DIR)/6_detail.def
	signoff run signoff/$(SIGNOFF_CONFIG)_fast.toml --early $(LAYOUT_DIR)/6_detail.def

# the placed layout against the floorplan and scan plan, and a spoiled copy that must fail
FLOORPLAN_CHECK = DEF=$(LAYOUT_DIR)/6_detail.def openroad -exit scripts/check_floorplan.tcl

check-floorplan: $(LAYOUT_DIR)/6_detail.odb
	$(FLOORPLAN_CHECK) 2>&1 | grep -v '^\[INFO' | tee $(LAYOUT_DIR)/reports/check_floorplan.txt

check-floorplan-bad: $(LAYOUT_DIR)/6_detail.odb
	! CASE=tests/cases/floorplan_bad.tcl $(FLOORPLAN_CHECK) > $(LAYOUT_DIR)/reports/check_floorplan_bad.txt 2>&1
	for item in utilization keep_outs macros grid pins layers chains ties spares $(if $(filter column,$(OUTLINE)),abutment); do \
	  grep -q "^FAIL $$item:" $(LAYOUT_DIR)/reports/check_floorplan_bad.txt || { echo "the spoiled layout passed $$item"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every spoiled item failed, as it must"

# The flow's own guards, each seen to stop on a spoiled input. The checkpoints
# are read, never written.
GUARD = $(LAYOUT) tests/cases/$(1) > $(LAYOUT_DIR)/reports/guard_$(basename $(1)).txt 2>&1
check-guards: $(LAYOUT_DIR)/3_grid.odb
	! IN_DB=$(LAYOUT_DIR)/1_floorplan.odb FUNC_SDC=tests/cases/unmatched.sdc $(call GUARD,constraints_check.tcl)
	grep -q "do not fit the design" $(LAYOUT_DIR)/reports/guard_constraints_check.txt
	! IN_DB=$(LAYOUT_DIR)/1_floorplan.odb FUNC_SDC=tests/cases/unconstrained.sdc $(call GUARD,constraints_check.tcl)
	grep -q "not fully constrained" $(LAYOUT_DIR)/reports/guard_constraints_check.txt
	! IN_DB=$(LAYOUT_DIR)/1_floorplan.odb $(call GUARD,macro_overlap.tcl)
	grep -q "overlaps" $(LAYOUT_DIR)/reports/guard_macro_overlap.txt
	! IN_DB=$(LAYOUT_DIR)/3_grid.odb $(call GUARD,supply_open.tcl)
	grep -q "supply pins are unconnected" $(LAYOUT_DIR)/reports/guard_supply_open.txt
	@echo "check-guards: the flow stopped on each spoiled input, as it must"

# the RTL and testbench, before any layout: coverage and mutants, which do
# not depend on the period, in the standard grade, and the bench in both
design-check: build/fast/design.json
	signoff run signoff/srch.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/rtl-checks
	signoff run signoff/srch_fast.toml --only lock,design,bench -j 6 --out build/signoff/rtl-checks-fast

# the column outline's and the deep-bank derivative's configurations against the lock
column-lock: build/fast/design.json build/eco/design.json build/fast/design_deep.json build/eco/design_deep.json
	for config in srch_column srch_column_fast srch_column_eco srch_column_fast_eco \
	  srch_deep srch_deep_fast srch_deep_eco srch_deep_fast_eco; do \
	  signoff run signoff/$$config.toml --only lock --out build/signoff/lock-$$config || exit 1; \
	done

# the deep-bank derivative's RTL and testbench: coverage and mutants in the
# standard grade, the bench in both, the bench of its ECO revision, and its
# slot table with its spoiled case
.PHONY: deep-design-check
deep-design-check: build/fast/design_deep.json build/eco/design_deep.json
	signoff run signoff/srch_deep.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/deep-rtl-checks
	signoff run signoff/srch_deep_fast.toml --only lock,design,bench -j 6 --out build/signoff/deep-rtl-checks-fast
	signoff run signoff/srch_deep_eco.toml --only lock,design,bench -j 6 --out build/signoff/deep-eco-rtl-checks
	$(MAKE) slot-table slot-table-bad

# the ECO revision's RTL and testbench, from the patched copy, in both grades
eco-design-check: build/eco/design.json
	signoff run signoff/srch_eco.toml --only lock,design,bench -j 6 --out build/signoff/eco-rtl-checks
	signoff run signoff/srch_fast_eco.toml --only lock,design,bench -j 6 --out build/signoff/eco-rtl-checks-fast

# the IR feed points of the outline's sign-off configurations, from its grid
# (scripts/feed_points.py): feed-points writes the committed file, and
# check-feed-points holds the committed file to the placed layout's grid
FEED_POINTS := signoff/srch_feed_$(OUTLINE).toml
.PHONY: feed-points check-feed-points check-feed-points-bad
feed-points: $(LAYOUT_DIR)/6_detail.odb
	python3 scripts/feed_points.py --def $(LAYOUT_DIR)/6_detail.def --outline $(OUTLINE) --out $(FEED_POINTS)

check-feed-points: $(LAYOUT_DIR)/6_detail.odb
	mkdir -p $(LAYOUT_DIR)/reports
	python3 scripts/feed_points.py --def $(LAYOUT_DIR)/6_detail.def --outline $(OUTLINE) --out $(LAYOUT_DIR)/reports/feed_points.toml
	cmp $(FEED_POINTS) $(LAYOUT_DIR)/reports/feed_points.toml || { echo "FAIL feed_points: $(FEED_POINTS) is not the grid's"; exit 1; }
	@echo "check-feed-points: $(FEED_POINTS) matches the grid of $(LAYOUT_DIR)/6_detail.def"

check-feed-points-bad: $(LAYOUT_DIR)/6_detail.odb
	mkdir -p $(LAYOUT_DIR)/reports
	sed '/^SPECIALNETS/,/^END SPECIALNETS/ { /TopMetal1 .* SHAPE STRIPE/d }' $(LAYOUT_DIR)/6_detail.def > $(LAYOUT_DIR)/reports/feed_points_bad.def
	! python3 scripts/feed_points.py --def $(LAYOUT_DIR)/reports/feed_points_bad.def --outline $(OUTLINE) \
	  --out $(LAYOUT_DIR)/reports/feed_points_bad.toml 2> $(LAYOUT_DIR)/reports/feed_points_bad.log
	grep -q '^FAIL feed_points: .* has no vertical TopMetal1 stripe of VDD' $(LAYOUT_DIR)/reports/feed_points_bad.log
	sed '$$d' $(FEED_POINTS) > $(LAYOUT_DIR)/reports/feed_points_short.toml
	! $(MAKE) --no-print-directory check-feed-points FEED_POINTS=$(LAYOUT_DIR)/reports/feed_points_short.toml > $(LAYOUT_DIR)/reports/feed_points_short.log 2>&1
	grep -q '^FAIL feed_points: .* is not the grid' $(LAYOUT_DIR)/reports/feed_points_short.log
	@echo "check-feed-points-bad: the grid without stripes and the shortened file were refused, as they must be"

# the tools' versions, which also fails where one is missing
tool-versions:
	$(TOOL_VERSIONS); openroad -version; signoff --version

# the test command: RTL and bench first, then the flow through placement and its checks
# of the base outline, then the column's and the deep-bank derivative's flows
# through placement, their floorplans, their equivalence, their feed points
# and the early sign-off of their constraints
ci: design-check eco-design-check deep-design-check column-lock tool-versions delay-per-mv delay-per-mv-bad synth place check-guards equivalence early check-floorplan check-floorplan-bad check-feed-points check-feed-points-bad xprop xprop-netlist xprop-bad gate-assertions gate-assertions-bad scan-shift scan-shift-bad uncertainty-pairs-bad
	$(MAKE) OUTLINE=column synth place equivalence early check-floorplan check-floorplan-bad check-feed-points
	$(MAKE) OUTLINE=deep synth place equivalence early check-floorplan check-floorplan-bad check-feed-points

# layout pictures from the placed DEF; the small one is kept in doc/
PLACED_PICTURE := doc/$(SIGNOFF_CONFIG)_placed.png
PICTURE = QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/6_detail.def openroad -exit flow/picture.tcl
picture: $(LAYOUT_DIR)/6_detail.odb
	IMAGE=$(LAYOUT_DIR)/reports/placed.png IMAGE_WIDTH=1600 $(PICTURE) > $(LAYOUT_DIR)/picture.log 2>&1
	IMAGE=$(PLACED_PICTURE) IMAGE_WIDTH=640 $(PICTURE) >> $(LAYOUT_DIR)/picture.log 2>&1

# congestion of the placed layout, from a global route that is not kept
congestion: $(LAYOUT_DIR)/6_detail.odb
	IN_DB=$(LAYOUT_DIR)/6_detail.odb REPORTS=$(LAYOUT_DIR)/reports $(LAYOUT) flow/congestion.tcl 2>&1 | tee $(LAYOUT_DIR)/congestion.log

# its heat map as a picture and a table, with the usage of the two logic bands
congestion-map: $(LAYOUT_DIR)/6_detail.odb
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/6_detail.def IMAGE=$(LAYOUT_DIR)/reports/congestion.png IMAGE_WIDTH=640 \
	  MAP=$(LAYOUT_DIR)/reports/congestion.csv openroad -threads $(THREADS) -exit flow/congestion_map.tcl > $(LAYOUT_DIR)/congestion_map.log 2>&1
	grep -E '^(congestion|FAIL)' $(LAYOUT_DIR)/congestion_map.log

# the project's own checks of targets that sign-off does not measure
include scripts/checks.mk
