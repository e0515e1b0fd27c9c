# The 1.25 GHz speed grade of the base: a patched copy of the checkout carrying metal fix 1 in its RTL, laid out anew
# in the frozen floorplan with its own constraints and settings, and signed off at 800 ps

GRADE_DIR = build/grade
GRADE_SRC = $(GRADE_DIR)/src
GRADE_WORK = $(abspath $(GRADE_DIR))/flow
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/handari_corr/base
GRADE_REPORTS = $(GRADE_WORK)/reports/asap7/handari_corr/base
GRADE_PATCHES = $(FIX_PATCHES)
GRADE_FLOW_VARS = FLOW_CONFIG=grade/config.mk FLOW_SYNTH_SDC=grade/flow.sdc FLOW_SDC_func=grade/func.sdc \
	FLOW_SYNTH_EFFORT=high FLOW_SYNTH_HASH_EXTRA="effort high" \
	FLOW_PLACE_EXTRA_INPUTS="grade/cts_repair.tcl grade/vt_report.tcl grade/grt_prepare.tcl \
	grade/grt_report.tcl"
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_SRC) THREADS=$(THREADS) FLOW_THREADS=$(FLOW_THREADS) \
	SIGNOFF_CONFIG=signoff/handari_corr_1250.toml SIGNOFF_OUT=$(abspath build/signoff/handari_corr_1250) \
	FLOW_WORK=$(GRADE_WORK) FLOW_HANDOFF=$(abspath build/handoff/grade) $(GRADE_FLOW_VARS) \
	CHECKS_WORK=$(abspath $(GRADE_DIR))/checks CHECKS_RESULTS=$(GRADE_RESULTS) CHECKS_REPORTS=$(GRADE_REPORTS) \
	CLOCK_REPORT_SDC=grade/func.sdc SIM_PERIOD_NS=0.8 UTILIZATION_KEY=utilization_grade

.PHONY: grade-source grade-lock grade-trial

# The base fix's patches, in the order of its own copy
grade-source:
	$(call fix_copy,$(GRADE_DIR),$(GRADE_PATCHES),grade)

# Any target of the speed grade's copy, e.g. grade-flow-place, grade-bench-quick or grade-sim TEST=workload
grade-%: grade-source
	$(GRADE_MAKE) $* $(if $(TEST),TEST=$(TEST))

# The speed grade's lock, which only the checkout's root can compare, with the design check beside it
grade-lock:
	$(SIGNOFF) run signoff/handari_corr_1250.toml --only lock,design --out build/signoff/grade_lock

# The trial: release 1.2's routed base timed at the speed grade's constraints, its failing endpoints sorted
grade-trial:
	$(MAKE) --no-print-directory flow-trial FLOW_TRIAL_SDC=grade/func.sdc FLOW_TRIAL_WORK=build/grade/trial
