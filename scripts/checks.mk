# The project's own checks of the targets that sign-off does not measure.
# Included by the Makefile after flow/config.mk; each *-bad target runs a
# deliberately spoiled case from tests/cases and passes only when its check fails.

CHECKS := $(BUILD)/checks

# the specification's targets
export CLOCK_SKEW_NS := 0.6
export CLOCK_INSERTION_NS := 3.0
export IDLE_POWER_PCT := 15
export UTILIZATION_WINDOW := 0.5
export ASPECT_TOLERANCE_PCT := 1

# The speed grade of the checks whose figures follow the clock: idle power,
# gate activity and delivered timing. GRADE=fast runs them at 6.5104 ns.
GRADE ?= standard
ifeq ($(filter standard fast,$(GRADE)),)
$(error GRADE is standard or fast, not $(GRADE))
endif
GRADE_PERIOD := $(PERIOD_$(GRADE))
GRADE_SUFFIX := $(if $(filter fast,$(GRADE)),_fast)
POWER_DIR := $(CHECKS)/power$(GRADE_SUFFIX)
# the design description with the grade's clock, as sign-off reads it
GRADE_DESIGN := $(if $(filter fast,$(GRADE)),$(if $(filter eco,$(REVISION)),build/eco/$(DESIGN_NAME)_fast.json,build/fast/$(DESIGN_NAME).json),$(DESIGN))

# typical corner, for the clock report and power
export TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(subst %,lib,$(addsuffix _typ_1p20V_25C.lib,$(SRAMS)))

# inputs, from the flow's stages
XPROP_NETLIST ?= $(SYNTH)/srch.v
SCAN_NETLIST ?= $(LAYOUT_DIR)/6_detail.v
CLOCK_LAYOUT ?= $(LAYOUT_DIR)/7_cts.def
CLOCK_SPEF_DIR ?=
ROUTED_DEF ?= $(BUILD)/final/srch.def
POWER_NETLIST ?= $(BUILD)/final/srch.v
POWER_DEF ?= $(BUILD)/final/srch.def
POWER_SPEF ?=

# a routed layout's outputs, for make signoff: $(call ROUTED_CHECK_INPUTS_OF,BUILD FOLDER)
ROUTED_CHECK_INPUTS_OF = SCAN_NETLIST=$(1)/final/srch.v XPROP_NETLIST=$(1)/final/srch.v \
  CLOCK_LAYOUT=$(1)/final/srch.def CLOCK_SPEF_DIR=$(1)/final/spef POWER_SPEF=$(1)/final/spef/typical.spef
ROUTED_CHECK_INPUTS := $(call ROUTED_CHECK_INPUTS_OF,$(BUILD))

# A netlist of a layout stage is written with that stage's database.
SCAN_STAGE = $(filter $(LAYOUT_DIR)/%,$(SCAN_NETLIST:.v=.odb))
POWER_INPUTS = $(POWER_NETLIST) $(if $(POWER_DEF),--def $(POWER_DEF)) $(if $(POWER_SPEF),--spef $(POWER_SPEF))
OUTLINE_CHECK = DEF=$(1) openroad -threads $(THREADS) -exit scripts/check_outline.tcl

.PHONY: checks checks-grade checks-routed checks-bad xprop xprop-netlist xprop-bad scan-shift scan-shift-bad clock-report clock-report-bad \
  idle-power idle-power-bad gate-activity gate-activity-bad gate-assertions gate-assertions-bad check-outline check-outline-bad kit-drc kit-drc-bad kit-drc-extra kit-drc-extra-bad metal-density metal-density-bad

checks: xprop xprop-netlist gate-assertions scan-shift clock-report idle-power gate-activity droop-estimate check-outline check-views

# the checks whose figures follow the clock, at GRADE
checks-grade: idle-power gate-activity droop-estimate

# the same on the routed layout's outputs, of the revision that this make builds
checks-routed:
	$(MAKE) checks $(ROUTED_CHECK_INPUTS)
checks-bad: xprop-bad gate-assertions-bad gate-activity-bad scan-shift-bad clock-report-bad idle-power-bad droop-estimate-bad check-outline-bad check-views-bad size-table-bad delivered-timing-bad delay-per-mv-bad uncertainty-pairs-bad

# four-state reset check, on the RTL and on the synthesized netlist
xprop:
	tools/xprop.sh $(CHECKS)/xprop/rtl

xprop-netlist: $(XPROP_NETLIST)
	tools/xprop.sh $(CHECKS)/xprop/netlist --netlist $(XPROP_NETLIST)

xprop-bad:
	! tools/xprop.sh $(CHECKS)/xprop/bad --patch tests/cases/xprop_no_reset.patch
	grep -q 'XPROP FAIL: ' $(CHECKS)/xprop/bad/sim.log
	@echo "xprop-bad: the register without reset was caught, as it must be"

# the clock gates' assertions, in the bench's workload and random runs of the RTL
gate-assertions:
	tools/gate_assertions.sh $(CHECKS)/gate_assertions

gate-assertions-bad:
	! tools/gate_assertions.sh $(CHECKS)/gate_assertions_bad --patch tests/cases/lane_gate_bad.patch
	grep -q 'hold_copies_sum' $(CHECKS)/gate_assertions_bad/workload.log
	@echo "gate-assertions-bad: the lanes' gate that misses a group's last step was caught, as it must be"

# scan shift through every chain of the stitched netlist
scan-shift: $(SCAN_STAGE)
	tools/scan_shift.sh $(CHECKS)/scan $(SCAN_NETLIST)

scan-shift-bad: $(SCAN_STAGE)
	! tools/scan_shift.sh $(CHECKS)/scan_bad $(SCAN_NETLIST) tests/cases/scan_bad.tcl
	grep -q '^FAIL chains: .* is in no chain' $(CHECKS)/scan_bad/trace.log
	grep -q 'SCAN FAIL chain' $(CHECKS)/scan_bad/sim.log
	@echo "scan-shift-bad: the flop cut out and the flop that does not shift were caught, as they must be"

# register activity and power behind each clock gate, and power by unit, from
# the full-load activity that idle-power leaves in $(CHECKS)/power
GATE_ACTIVITY = CLK_PERIOD=$(GRADE_PERIOD) LIBS="$(TYPICAL_LIBS)" SDC="$(FUNC_SDC)" scripts/gate_activity.py --design $(GRADE_DESIGN) --netlist $(POWER_NETLIST) \
  $(if $(POWER_DEF),--def $(POWER_DEF)) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --threads $(THREADS)

gate-activity:
	test -s $(POWER_DIR)/load.saif || $(MAKE) --no-print-directory idle-power
	$(GATE_ACTIVITY) --saif $(POWER_DIR)/load.saif --out $(CHECKS)/gate_activity$(GRADE_SUFFIX)

gate-activity-bad:
	test -s $(POWER_DIR)/load.saif || $(MAKE) --no-print-directory idle-power
	mkdir -p $(CHECKS)/gate_activity_bad
	net=$$(grep -A6 'u_gate_lanes.u_cell ' $(POWER_NETLIST) | sed -n 's/.*\.GCLK(\([^ )]*\) *).*/\1/p'); \
	  [ -n "$$net" ] || { echo "no GCLK net of u_gate_lanes in $(POWER_NETLIST)"; exit 1; }; \
	  sed "s|GCLK_NET|$$(printf '%s' "$$net" | sed 's/[][\\.*$$^]/\\&/g')|" tests/cases/gate_activity_bad.sed > $(CHECKS)/gate_activity_bad/case.sed
	sed -f $(CHECKS)/gate_activity_bad/case.sed $(POWER_DIR)/load.saif > $(CHECKS)/gate_activity_bad/load.saif
	! cmp -s $(POWER_DIR)/load.saif $(CHECKS)/gate_activity_bad/load.saif || { echo "the case changes nothing"; exit 1; }
	! $(GATE_ACTIVITY) --saif $(CHECKS)/gate_activity_bad/load.saif --out $(CHECKS)/gate_activity_bad \
	  > $(CHECKS)/gate_activity_bad/run.log 2>&1
	grep -q '^FAIL gate_activity: .*no activity for gated clock net' $(CHECKS)/gate_activity_bad/run.log \
	  || { echo "the missing gated clock passed"; exit 1; }
	@echo "gate-activity-bad: the missing activity of the lanes' gated clock was caught, as it must be"

# insertion delay and skew of the built clock tree at every corner
clock-report:
	scripts/clock_report.sh $(CHECKS)/clock $(CLOCK_LAYOUT) $(CLOCK_SPEF_DIR)

clock-report-bad:
	! scripts/clock_report.sh $(CHECKS)/clock_bad $(CLOCK_LAYOUT) "$(CLOCK_SPEF_DIR)" tests/cases/clock_bad.tcl
	for corner in slow typical fast; do \
	  grep -q "^FAIL clock $$corner: clk port register skew" $(CHECKS)/clock_bad/$$corner.log || { echo "the delayed register passed at $$corner"; exit 1; }; \
	done
	@echo "clock-report-bad: the delayed register failed at every corner, as it must"

# idle against full-load standard-cell power, from the workload on the final netlist
idle-power:
	CLK_PERIOD=$(GRADE_PERIOD) tools/idle_power.sh $(POWER_DIR) $(POWER_INPUTS)

idle-power-bad:
	! CLK_PERIOD=$(GRADE_PERIOD) tools/idle_power.sh $(CHECKS)/power_bad $(POWER_INPUTS) --case tests/cases/power_bad.sed
	grep -q '^FAIL power: idle standard-cell power' $(CHECKS)/power_bad/power.log
	@echo "idle-power-bad: the open clock gate of the lanes was caught, as it must be"

# utilization and outline of the routed layout
check-outline:
	mkdir -p $(CHECKS)
	$(call OUTLINE_CHECK,$(ROUTED_DEF)) > $(CHECKS)/outline.log 2>&1 || { grep -v '^\[INFO' $(CHECKS)/outline.log; exit 1; }
	grep -E '^(check_outline|FAIL)' $(CHECKS)/outline.log

check-outline-bad:
	mkdir -p $(CHECKS)
	! CASE=tests/cases/outline_bad.tcl $(call OUTLINE_CHECK,$(ROUTED_DEF)) > $(CHECKS)/outline_bad.log 2>&1
	for item in 'utilization' 'die is'; do \
	  grep -q "^FAIL outline: $$item" $(CHECKS)/outline_bad.log || { echo "the spoiled layout passed $$item"; exit 1; }; \
	done
	@echo "check-outline-bad: the spoiled outline failed, as it must"
	! CASE=tests/cases/outline_run10.tcl $(call OUTLINE_CHECK,$(ROUTED_DEF)) > $(CHECKS)/outline_run10.log 2>&1
	grep -q "^FAIL outline: utilization" $(CHECKS)/outline_run10.log || { echo "the outline of run 10 passed utilization"; exit 1; }
	@echo "check-outline-bad: the outline of run 10 failed utilization, as it must"

# the kit's metal tables and stricter antenna deck on the merged GDS, outside sign-off
kit-drc:
	mkdir -p $(CHECKS)/kit_drc
	scripts/kit_drc.sh $(BUILD)/final/srch.gds $(CHECKS)/kit_drc 2>&1 | tee $(CHECKS)/kit_drc/kit_drc.log

kit-drc-bad:
	mkdir -p $(CHECKS)/kit_drc_bad
	$(PYTHON_EXE) tests/cases/kit_drc_bad.py $(CHECKS)/kit_drc_bad/spacing.gds
	! scripts/kit_drc.sh $(CHECKS)/kit_drc_bad/spacing.gds $(CHECKS)/kit_drc_bad > $(CHECKS)/kit_drc_bad/kit_drc.log 2>&1
	grep -q '^kit_drc metal: M1.b 1$$' $(CHECKS)/kit_drc_bad/kit_drc.log || { echo "the Metal1 bars 0.10 um apart passed M1.b"; exit 1; }
	grep -q '^kit_drc antenna: total 0$$' $(CHECKS)/kit_drc_bad/kit_drc.log || { echo "the antenna deck did not run on the case"; exit 1; }
	@echo "kit-drc-bad: the Metal1 bars 0.10 um apart failed M1.b, as they must"

# the kit's extra rules on the merged GDS, outside sign-off; hours on one core
kit-drc-extra:
	mkdir -p $(CHECKS)/kit_drc
	scripts/kit_drc.sh $(BUILD)/final/srch.gds $(CHECKS)/kit_drc extra 2>&1 | tee $(CHECKS)/kit_drc/kit_drc_extra.log

kit-drc-extra-bad:
	mkdir -p $(CHECKS)/kit_drc_extra_bad
	$(PYTHON_EXE) tests/cases/kit_drc_extra_bad.py $(CHECKS)/kit_drc_extra_bad/activ.gds
	! scripts/kit_drc.sh $(CHECKS)/kit_drc_extra_bad/activ.gds $(CHECKS)/kit_drc_extra_bad extra > $(CHECKS)/kit_drc_extra_bad/kit_drc.log 2>&1
	grep -q '^kit_drc extra: Act.d 1$$' $(CHECKS)/kit_drc_extra_bad/kit_drc.log || { echo "the small Activ passed Act.d"; exit 1; }
	@echo "kit-drc-extra-bad: the Activ of 0.1 um2 failed Act.d, as it must"

# each metal layer's density over the block, for the chip top's fill plan
metal-density:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/metal_density.py $(BUILD)/final/srch.gds | tee $(CHECKS)/metal_density.rst

metal-density-bad:
	mkdir -p $(CHECKS)/kit_drc_bad
	$(PYTHON_EXE) tests/cases/kit_drc_bad.py $(CHECKS)/kit_drc_bad/spacing.gds
	! $(PYTHON_EXE) scripts/metal_density.py $(CHECKS)/kit_drc_bad/spacing.gds > $(CHECKS)/metal_density_bad.log 2>&1
	grep -q '^FAIL metal_density: no drawn shapes on Metal2' $(CHECKS)/metal_density_bad.log
	@echo "metal-density-bad: the GDS with Metal1 alone was refused, as it must be"

# the hand-off views against each other, and spoiled copies that must fail
.PHONY: check-views check-views-bad
VIEW_CHECK = python3 scripts/check_views.py --top $(TOP) --netlist $(FINAL_DIR)/srch.v --def $(FINAL_DIR)/srch.def
VIEW_LIBS = $(foreach corner,$(1),--lib $(FINAL_DIR)/views/srch_$(corner).lib)
VIEWS_BAD = $(CHECKS)/views_bad

check-views:
	mkdir -p $(CHECKS)
	$(VIEW_CHECK) --lef $(FINAL_DIR)/srch.lef $(call VIEW_LIBS,$(CORNERS)) | tee $(CHECKS)/views.log

check-views-bad:
	mkdir -p $(VIEWS_BAD)
	sed -f tests/cases/views_bad.sed $(FINAL_DIR)/srch.lef > $(VIEWS_BAD)/srch.lef
	sed -f tests/cases/views_bad.sed $(FINAL_DIR)/views/srch_slow.lib > $(VIEWS_BAD)/srch_slow.lib
	! $(VIEW_CHECK) --lef $(VIEWS_BAD)/srch.lef --lib $(VIEWS_BAD)/srch_slow.lib $(call VIEW_LIBS,$(filter-out slow,$(CORNERS))) \
	  > $(VIEWS_BAD)/check_views.log 2>&1
	for item in 'LEF pin dec_valid is OUTPUT, the netlist port is INPUT' 'LEF has no pin smp_frame,' \
	  'LEF pin smp_frame_spoiled is no netlist port' 'LEF SIZE' 'LEF supply pin VSS is USE SIGNAL' \
	  'srch_slow.lib: cell srch has no pin ring_rst_n,' 'srch_slow.lib: cell srch pin path_bin\[0\] is INPUT'; do \
	  grep -q "^FAIL views: $$item" $(VIEWS_BAD)/check_views.log || { echo "the spoiled views passed: $$item"; exit 1; }; \
	done
	grep -q '^check_views: FAIL' $(VIEWS_BAD)/check_views.log
	@echo "check-views-bad: every spoiled item of the LEF and the slow view was reported, as it must be"

# cells, flops and area by unit, of the synthesized and the routed netlist
SIZE_TABLE = scripts/size_by_unit.py $(addprefix --liberty ,$(TYPICAL_LIBS))

.PHONY: size-table size-table-bad repair-census

# layout-added cells by kind, and the setup slack through each repair buffer, on the routed database
repair-census: $(LAYOUT_DIR)/9_final.odb
	mkdir -p $(CHECKS)
	LIBS="$(SLOW_LIBS)" ODB=$< SDC="$(FUNC_SDC) $(SHIFT_SDC)" SPEF=$(FINAL_DIR)/spef/slow.spef \
	  $(LAYOUT) scripts/repair_census.tcl > $(CHECKS)/repair_census.txt 2>&1 || { tail -5 $(CHECKS)/repair_census.txt; exit 1; }
	grep -v '^\[' $(CHECKS)/repair_census.txt | grep -v '^read ' | head -60

size-table:
	mkdir -p $(CHECKS)
	$(SIZE_TABLE) --synthesized $(SYNTH)/srch.v --placed $(BUILD)/final/srch.v --output $(CHECKS)/size_table.rst
	cat $(CHECKS)/size_table.rst

size-table-bad:
	mkdir -p $(CHECKS)
	! $(SIZE_TABLE) --synthesized tests/cases/size_bad.v --output $(CHECKS)/size_bad.rst 2> $(CHECKS)/size_bad.log
	grep -q '^FAIL size: .*not in the Liberty: sg13g2_and2_8' $(CHECKS)/size_bad.log || { echo "the unknown cell passed"; exit 1; }
	test ! -e $(CHECKS)/size_bad.rst
	@echo "size-table-bad: the cell that the Liberty lacks was caught, as it must be"

# Setup and hold from the delivered netlist, SPEF and constraints alone, each
# mode at the slow and fast corners, against sign-off's report of the same layout
SIGNOFF_NAME := $(SIGNOFF_CONFIG)$(GRADE_SUFFIX)$(if $(filter eco,$(REVISION)),-eco)
SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
DELIVERED_SDC_DIR ?= $(FINAL_DIR)
DELIVERED_TIMING_DIR ?= $(CHECKS)/delivered_timing$(GRADE_SUFFIX)
DELIVERED_BAD = $(CHECKS)/delivered_timing_bad$(GRADE_SUFFIX)

.PHONY: delivered-timing delivered-timing-bad

delivered-timing:
	mkdir -p $(DELIVERED_TIMING_DIR)
	scripts/delivered_timing.py --views $(FINAL_DIR) --sdc-dir $(DELIVERED_SDC_DIR) --name srch$(GRADE_SUFFIX) --report $(SIGNOFF_REPORT) \
	  --out $(DELIVERED_TIMING_DIR) | tee $(DELIVERED_TIMING_DIR)/delivered_timing.log

delivered-timing-bad:
	mkdir -p $(DELIVERED_BAD)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    sed -f tests/cases/delivered_sdc_bad.sed $(DELIVERED_SDC_DIR)/srch$(GRADE_SUFFIX)_$${mode}_$$corner.sdc \
	      > $(DELIVERED_BAD)/srch$(GRADE_SUFFIX)_$${mode}_$$corner.sdc; \
	  done; \
	done
	! $(MAKE) --no-print-directory delivered-timing DELIVERED_SDC_DIR=$(DELIVERED_BAD) DELIVERED_TIMING_DIR=$(DELIVERED_BAD) \
	  > $(DELIVERED_BAD)/make.log 2>&1
	for item in 'func slow setup' 'func fast setup' 'func slow hold' 'func fast hold' 'shift slow hold' 'shift fast hold'; do \
	  grep -q "^FAIL delivered_timing: $$item: .* ps apart$$" $(DELIVERED_BAD)/delivered_timing.log || { echo "the spoiled constraints passed $$item"; exit 1; }; \
	done
	@echo "delivered-timing-bad: the spoiled uncertainty and ring input delay were caught, as they must be"

# Clock uncertainty of both checks on every clock and pin that has one, in
# the delivered constraints of both grades, modes and corners: a pin's
# uncertainty replaces its clock's for setup and hold alike, so a pin given
# one check alone is timed with none for the other.
.PHONY: uncertainty-pairs uncertainty-pairs-bad
uncertainty-pairs:
	mkdir -p $(CHECKS)
	scripts/uncertainty_pairs.py $(foreach grade,srch srch_fast,$(foreach mode,func shift,$(foreach corner,slow typical fast,$(FINAL_DIR)/$(grade)_$(mode)_$(corner).sdc))) \
	  | tee $(CHECKS)/uncertainty_pairs.log

# a pin with a setup margin alone must fail it
uncertainty-pairs-bad:
	mkdir -p build/checks
	! scripts/uncertainty_pairs.py tests/cases/uncertainty_bad.sdc > build/checks/uncertainty_pairs_bad.log 2>&1
	grep -q '^FAIL uncertainty_pairs: .*u_window.step_last.* has -setup and no -hold$$' build/checks/uncertainty_pairs_bad.log || \
	  { echo "the pin with a setup margin alone passed"; exit 1; }
	! grep -q 'bank2_pin' build/checks/uncertainty_pairs_bad.log || { echo "the pin with both checks failed"; exit 1; }
	@echo "uncertainty-pairs-bad: the pin with a setup margin alone failed, as it must"

# capacitance and leakage of the decap cells, from the kit's transistor netlists
.PHONY: decap-capacitance
decap-capacitance:
	scripts/decap_capacitance.sh $(CHECKS)/decap

# Lumped dynamic supply droop by tile and region, from the full-load activity
# that idle-power leaves in $(POWER_DIR), at the grade's period, against the
# 57.6 mV budget of doc/plan.rst (Decoupling)
DROOP_DIR = $(CHECKS)/droop$(GRADE_SUFFIX)
DROOP_BAD = $(CHECKS)/droop_bad$(GRADE_SUFFIX)
# The regions whose excess the constraints cover with setup uncertainty, as
# the functional constraints' table lists them for the outline; a missing
# table or row leaves no region covered, and the check then fails on them
DROOP_COVERED := $(shell sed -n 's/^set droop_excess_mv_by_outline {.*\<$(OUTLINE) {\([^}]*\)}.*}$$/\1/p' $(FUNC_SDC) | \
  awk '{ for (i = 1; i < NF; i += 2) printf "--covered %s=%s ", $$i, $$(i + 1) }')
DROOP_ESTIMATE = CLK_PERIOD=$(GRADE_PERIOD) LIBS="$(TYPICAL_LIBS)" SDC="$(FUNC_SDC)" scripts/droop_estimate.py \
  --design $(GRADE_DESIGN) --netlist $(POWER_NETLIST) --spef $(or $(POWER_SPEF),$(FINAL_DIR)/spef/typical.spef) \
  --saif $(POWER_DIR)/load.saif $(DROOP_COVERED) \
  --threads $(THREADS)

.PHONY: droop-estimate droop-estimate-bad

droop-estimate:
	test -s $(POWER_DIR)/load.saif || $(MAKE) --no-print-directory idle-power
	mkdir -p $(DROOP_DIR)
	$(DROOP_ESTIMATE) --def $(POWER_DEF) --out $(DROOP_DIR) 2>&1 | tee $(DROOP_DIR)/droop_estimate.log

droop-estimate-bad:
	test -s $(POWER_DIR)/load.saif || $(MAKE) --no-print-directory idle-power
	mkdir -p $(DROOP_BAD)
	sed -f tests/cases/droop_bad.sed $(POWER_DEF) > $(DROOP_BAD)/srch.def
	! grep -q ' sg13g2_decap_' $(DROOP_BAD)/srch.def || { echo "the case left decap cells in the layout"; exit 1; }
	! $(DROOP_ESTIMATE) --def $(DROOP_BAD)/srch.def --out $(DROOP_BAD) > $(DROOP_BAD)/droop_estimate.log 2>&1
	grep -q '^FAIL droop_estimate: south-west quarter worst cycle [0-9.]* mV over the 57.6 mV budget$$' $(DROOP_BAD)/droop_estimate.log \
	  || { echo "the layout without decap passed the south-west quarter"; exit 1; }
	@echo "droop-estimate-bad: the layout without decap failed the south-west quarter, as it must"

# cell delay per mV of supply at the slow corner, for the droop's setup margin
# (doc/plan.rst, Decoupling), and the same library twice, which must be refused
SLOW_LOW_VOLTAGE_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_HIGH_VOLTAGE_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p35V_125C.lib

.PHONY: delay-per-mv delay-per-mv-bad

delay-per-mv:
	scripts/delay_per_mv.py $(SLOW_LOW_VOLTAGE_LIB) $(SLOW_HIGH_VOLTAGE_LIB)

delay-per-mv-bad:
	mkdir -p $(CHECKS)
	! scripts/delay_per_mv.py $(SLOW_LOW_VOLTAGE_LIB) $(SLOW_LOW_VOLTAGE_LIB) > $(CHECKS)/delay_per_mv_bad.log 2>&1
	grep -q '^FAIL delay_per_mv: the libraries lie 0 mV apart' $(CHECKS)/delay_per_mv_bad.log
	@echo "delay-per-mv-bad: the same library twice was refused, as it must be"

# The deep-bank derivative's slot table against its RTL (doc/plan.rst, Deep
# coherent store), and the pin-edge register that loads one edge early, which
# must fail it
.PHONY: slot-table slot-table-bad
slot-table:
	tools/slot_table.sh build/deep/checks/slot_table

slot-table-bad:
	! tools/slot_table.sh build/deep/checks/slot_table_bad --patch tests/cases/deep_early_load.patch
	grep -q "^SLOT FAIL bank 0 edge [0-9]*: the first bin's pin register loaded, no load planned there" build/deep/checks/slot_table_bad/workload.log
	@echo "slot-table-bad: the pin-edge register that loads one edge early was caught, as it must be"
