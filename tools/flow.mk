# Layout flow: synthesis with gatesyn, then floorplan to GDS and hand-off views with laypnr in OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FLOW_WORK ?= build/flow
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_TOP ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['top'])")
FLOW_THREADS ?= 8
FLOW_CONFIG = flow/config.mk
# Constraints: the layout's, which synthesis reads too, and each mode's; a speed grade gives its own
FLOW_SYNTH_SDC ?= constraints/flow.sdc
FLOW_SDC_func ?= constraints/func.sdc
FLOW_SDC_shift ?= constraints/shift.sdc
FLOW_CONSTRAINTS ?= $(FLOW_SYNTH_SDC) $(FLOW_SDC_func)
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_SYNTH = $(FLOW_WORK)/synth
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/handari_corr/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/handari_corr/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/handari_corr/base
FLOW_NETLIST = $(FLOW_SYNTH)/handari_corr.v
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# Slow libraries for synthesis: LVT first for flops and clock buffers, then RVT, macros last. A build that reads other
# threshold voltages names them in FLOW_SYNTH_VTS, and adds them to FLOW_SYNTH_HASH_EXTRA, so that synthesis reruns.
# Synthesis runs at high effort for every configuration: with release 1.5's active sets it left the base 0.4 points
# of utilization below medium effort (run 24).
FLOW_SYNTH_EFFORT ?= high
FLOW_SYNTH_HASH_EXTRA ?= effort $(FLOW_SYNTH_EFFORT)
FLOW_LIB_KINDS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
FLOW_SYNTH_VTS ?= LVT RVT
FLOW_CELL_LIBS = $(foreach vt,$(FLOW_SYNTH_VTS),$(addprefix $(FLOW_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(FLOW_LIB_KINDS))))
FLOW_MACRO_LIBS = $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# OpenROAD-flow-scripts on laypnr, on the gatesyn netlist; do- targets run a step without date checks
FLOW_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	$(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT))

# Stage inputs, hashed by content: a stage reruns when its hash changes. Constraints rerun the layout from the
# floorplan but not synthesis; remove synth.hash to synthesize against new constraints. A revision's settings
# add their own files to FLOW_FLOORPLAN_EXTRA_INPUTS and FLOW_PLACE_EXTRA_INPUTS
FLOW_SYNTH_INPUTS = $(FLOW_RTL) tools/synth.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(sort flow/config.mk $(FLOW_CONFIG)) flow/outline.tcl flow/scan_replace.tcl \
	flow/macro_place.tcl flow/pdn.tcl flow/parasitics.tcl $(FLOW_FLOORPLAN_EXTRA_INPUTS)
FLOW_FROZEN_TABLE = flow/frozen_floorplan.txt
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.hash flow/scan_chains.tcl flow/scan_stitch.tcl flow/pins.tcl \
	$(FLOW_FROZEN_TABLE) flow/spares.tcl flow/spares_hold.tcl flow/place_checks.tcl $(FLOW_PLACE_EXTRA_INPUTS)
FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place.hash flow/route.mk flow/stage_timing.tcl flow/cts_prepare.tcl flow/cts_repair.tcl flow/hold_cells.tcl \
	flow/scan_chains.tcl flow/scan_reorder.tcl
FLOW_GRT_INPUTS = $(FLOW_STAMPS)/cts.hash flow/grt_layers.tcl flow/grt_report.tcl
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/grt.hash
FLOW_FINISH_INPUTS = $(FLOW_STAMPS)/route.hash flow/final_report.tcl flow/image.tcl
FLOW_MODES = func shift
FLOW_HANDOFF_SCRIPTS = flow/handoff.tcl flow/handoff_spef.tcl flow/handoff_sdc.tcl flow/handoff_read_abstract.tcl \
	flow/handoff_read_spef.tcl
FLOW_HANDOFF_INPUTS = $(FLOW_STAMPS)/$(FLOW_HANDOFF_AFTER).hash $(FLOW_HANDOFF_SCRIPTS) $(foreach mode,$(FLOW_MODES),$(FLOW_SDC_$(mode)))
FLOW_TIMES = $(FLOW_WORK)/stage_times.log
FLOW_HANDOFF ?= build/handoff/base
# The stage whose results the hand-off views are written from; a metal fix gives its own
FLOW_HANDOFF_AFTER ?= finish

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-finish flow-handoff \
	flow-check-floorplan flow-check-floorplan-fault flow-check-spares-fault flow-check-spares-final \
	flow-floorplan-compare flow-floorplan-compare-final \
	flow-floorplan-compare-fault flow-image flow-layout-picture flow-trial flow-clean FORCE

flow-synth: $(FLOW_STAMPS)/synth.done
flow-floorplan: $(FLOW_STAMPS)/floorplan.done
flow-place: $(FLOW_STAMPS)/place.done
flow-cts: $(FLOW_STAMPS)/cts.done
flow-grt: $(FLOW_STAMPS)/grt.done
flow-route: $(FLOW_STAMPS)/route.done
flow-finish: $(FLOW_STAMPS)/finish.done
flow-handoff: $(FLOW_STAMPS)/handoff.done

# Write a stage's hash, renewing the file only when it changes; a missing result forces a change
define flow_hash
	@mkdir -p $(FLOW_STAMPS)
	@[ -e $(2) ] || rm -f $@
	@{ echo "$(FLOW_TOP) $(FLOW_THREADS) $(3) $(shell $(GATESYN) --version | head -1) $(shell $(LAYPNR) -version | head -1)"; \
	  sha256sum $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "flow: $(notdir $(basename $@)) inputs unchanged"; \
	else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

# Note a stage's start, and log its wall time at its end
define flow_start
	@mkdir -p $(FLOW_STAMPS)
	@date +%s > $(FLOW_STAMPS)/$(1).start
	@echo "flow: $(1) started at $$(date +%T)"
endef

define flow_end
	@echo "$(1) $$(( $$(date +%s) - $$(cat $(FLOW_STAMPS)/$(1).start) )) s, ended $$(date '+%F %T')" | tee -a $(FLOW_TIMES)
endef

$(FLOW_STAMPS)/synth.hash: FORCE
	$(call flow_hash,$(FLOW_SYNTH_INPUTS),$(FLOW_NETLIST),$(FLOW_SYNTH_HASH_EXTRA))

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.done FORCE
	$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,outline $(CORE_WIDTH) $(CORE_HEIGHT))

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call flow_hash,$(FLOW_PLACE_INPUTS),$(FLOW_RESULTS)/3_place.def)

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call flow_hash,$(FLOW_CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb)

$(FLOW_STAMPS)/grt.hash: $(FLOW_STAMPS)/cts.done FORCE
	$(call flow_hash,$(FLOW_GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb)

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/grt.done FORCE
	$(call flow_hash,$(FLOW_ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb)

$(FLOW_STAMPS)/finish.hash: $(FLOW_STAMPS)/route.done FORCE
	$(call flow_hash,$(FLOW_FINISH_INPUTS),$(FLOW_RESULTS)/6_final.gds)

$(FLOW_STAMPS)/handoff.hash: $(FLOW_STAMPS)/$(FLOW_HANDOFF_AFTER).done FORCE
	$(call flow_hash,$(FLOW_HANDOFF_INPUTS),$(FLOW_HANDOFF)/handari_corr.gds)

# Synthesis; an SDC line that gatesyn could not run fails the stage
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(FLOW_SYNTH)
	$(call flow_start,synth)
	@echo "flow: synthesis of $(FLOW_TOP) from $(words $(FLOW_RTL)) files"
	SYNTH_TOP=$(FLOW_TOP) SYNTH_RTL_FILES="$(abspath $(FLOW_RTL))" SYNTH_SDC=$(abspath $(FLOW_SYNTH_SDC)) \
	SYNTH_OUTPUT=$(abspath $(FLOW_NETLIST)) SYNTH_REPORTS=$(abspath $(FLOW_SYNTH)) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_CELL_LIBS="$(FLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS)" SYNTH_EFFORT=$(FLOW_SYNTH_EFFORT) \
	$(GATESYN) tools/synth.tcl > $(FLOW_SYNTH)/synth.log 2>&1 || { tail -20 $(FLOW_SYNTH)/synth.log; exit 1; }
	@if grep -q "SDC-002" $(FLOW_SYNTH)/synth.log; then grep "SDC-002" $(FLOW_SYNTH)/synth.log; exit 1; fi
	@grep "FLOW-040" $(FLOW_SYNTH)/synth.log
	$(call flow_end,synth)
	@touch $@

# Floorplan: netlist into the database, outline, scan flops, macros, taps, grid
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	printf 'source %s\n' $(abspath $(FLOW_SYNTH_SDC)) > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call flow_start,floorplan)
	$(FLOW_ORFS) do-1_synth
	$(FLOW_ORFS) do-floorplan
	$(call flow_end,floorplan)
	@touch $@

# Placement: first global placement, scan chains, pins, global and detailed placement, checks
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash
	$(call flow_start,place)
	$(FLOW_ORFS) do-place
	$(call flow_end,place)
	@cat $(FLOW_REPORTS)/3_place_timing.rpt
	@touch $@

# Clock tree: macro clock pins off, tree, macro taps, constraints again on the built tree, repair at both corners
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash
	$(call flow_start,cts)
	$(FLOW_ORFS) do-cts
	$(call flow_end,cts)
	@cat $(FLOW_REPORTS)/4_cts_macro_taps.rpt $(FLOW_REPORTS)/4_cts_timing.rpt
	@touch $@

# Global route, repair and antenna repair; overflow after the first route or after a repair fails the stage
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.hash
	$(call flow_start,grt)
	rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(FLOW_ORFS) do-5_1_grt
	$(call flow_end,grt)
	@cat $(FLOW_REPORTS)/5_1_grt_timing.rpt
	@if cat $(FLOW_REPORTS)/congestion.rpt $(FLOW_REPORTS)/congestion_post_*.rpt 2>/dev/null | grep -q "violation type"; then \
		echo "flow: global route ends with overflow, see $(FLOW_REPORTS)/congestion*.rpt"; exit 1; fi
	@echo "flow: global route ends without overflow"
	@touch $@

# Detailed route and filler cells; the count of the router's violations is reported
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash
	$(call flow_start,route)
	rm -f $(FLOW_REPORTS)/5_route_drc.rpt*
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_end,route)
	@echo "flow: router violations $$(cat $(FLOW_REPORTS)/5_route_drc.rpt 2>/dev/null | grep -c 'violation type')" \
		| tee $(FLOW_REPORTS)/5_route_drc_count.rpt
	@touch $@

# Final database, DEF, netlist, extraction and timing at both corners, merged GDS, picture
$(FLOW_STAMPS)/finish.done: $(FLOW_STAMPS)/finish.hash
	$(call flow_start,finish)
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds
	PLATFORM_DIR=$(FLOW_PLATFORM_DIR) IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_REPORTS)/6_final.png \
	IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(FLOW_LOGS)/6_image.log 2>&1
	$(call flow_end,finish)
	@cat $(FLOW_REPORTS)/6_final_timing.rpt
	@touch $@

# Hold the placed design to the floorplan and scan targets
flow-check-floorplan: flow-place
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config $(FLOW_CONFIG) \
		--lef-dir $(FLOW_PLATFORM_DIR)/lef --pending signoff/pending --pending-key $(UTILIZATION_KEY)

# See the check fail on a deliberately broken copy of the placed design
flow-check-floorplan-fault: flow-place
	python3 tests/cases/floorplan/break_floorplan.py $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/fault
	@if python3 scripts/check_floorplan.py --def $(FLOW_WORK)/fault/3_place.def --config $(FLOW_CONFIG) \
		--lef-dir $(FLOW_PLATFORM_DIR)/lef > $(FLOW_WORK)/fault/check.log 2>&1; then \
		cat $(FLOW_WORK)/fault/check.log; echo "flow: the check passed a broken floorplan"; exit 1; \
	else grep FAIL $(FLOW_WORK)/fault/check.log; echo "flow: the check failed the broken floorplan, as it should"; fi

# See the coverage check fail on a copy of the placed design without a spare group that some cells need
flow-check-spares-fault: flow-place
	@rm -rf $(FLOW_WORK)/spares_fault
	python3 tests/cases/floorplan/break_floorplan.py --drop-spare-group $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/spares_fault
	@if python3 scripts/check_floorplan.py --def $(FLOW_WORK)/spares_fault/3_place.def --config $(FLOW_CONFIG) \
		--lef-dir $(FLOW_PLATFORM_DIR)/lef > $(FLOW_WORK)/spares_fault/check.log 2>&1; then \
		cat $(FLOW_WORK)/spares_fault/check.log; echo "flow: the check passed a missing spare group"; exit 1; fi
	@grep "^FAIL spare coverage" $(FLOW_WORK)/spares_fault/check.log || \
		{ cat $(FLOW_WORK)/spares_fault/check.log; echo "flow: the check failed for another reason"; exit 1; }
	@echo "flow: the check failed the missing spare group, as it should"

# Hold the final design's spare groups and revision cells to their placed spots
flow-check-spares-final: flow-finish
	python3 scripts/check_floorplan.py --spares-only --def $(FLOW_RESULTS)/6_final.def --placed $(FLOW_RESULTS)/3_place.def \
		--config $(FLOW_CONFIG) --lef-dir $(FLOW_PLATFORM_DIR)/lef

# Hold the placed design to the frozen floorplan table
flow-floorplan-compare: flow-place
	python3 scripts/compare_floorplan.py --table $(FLOW_FROZEN_TABLE) --def $(FLOW_RESULTS)/3_place.def

# Hold the final design to the same table, which routing leaves as it is
flow-floorplan-compare-final: flow-finish
	python3 scripts/compare_floorplan.py --table $(FLOW_FROZEN_TABLE) --def $(FLOW_RESULTS)/6_final.def

# See the comparison fail on copies of the placed design, one with macros moved and one with a pin moved
flow-floorplan-compare-fault: flow-place
	@rm -rf $(FLOW_WORK)/compare_fault
	python3 tests/cases/floorplan/break_floorplan.py $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/compare_fault/macros
	python3 tests/cases/floorplan/break_floorplan.py --move-pin $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/compare_fault/pins
	@for case in macros pins; do \
		log=$(FLOW_WORK)/compare_fault/$$case/compare.log; \
		if python3 scripts/compare_floorplan.py --table $(FLOW_FROZEN_TABLE) \
			--def $(FLOW_WORK)/compare_fault/$$case/3_place.def > $$log 2>&1; then \
			cat $$log; echo "flow: the comparison passed the moved $$case"; exit 1; fi; \
		grep -A1 "^FAIL $$case " $$log || { cat $$log; echo "flow: the comparison failed for another reason"; exit 1; }; \
		echo "flow: the comparison failed the moved $$case, as it should"; done

# Draw the placed design
flow-image: flow-place
	PLATFORM_DIR=$(FLOW_PLATFORM_DIR) IMAGE_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_PNG=$(FLOW_REPORTS)/3_place.png \
	IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(FLOW_LOGS)/3_place_image.log 2>&1
	@echo "flow: picture in $(FLOW_REPORTS)/3_place.png"

# Draw the final design small for the documentation: cells coloured by unit, macros outlined, spare cells marked
flow-layout-picture: flow-finish
	python3 scripts/unit_picture.py --def $(FLOW_RESULTS)/6_final.def --lef-dir $(FLOW_PLATFORM_DIR)/lef \
		--png $(abspath doc/layout.png)

# Hand-off views into FLOW_HANDOFF, one folder for each revision, each read back by the tool that takes it
FLOW_HANDOFF_WORK = $(FLOW_WORK)/handoff
FLOW_FAST_CELL_LIBS = $(subst _SS_,_FF_,$(FLOW_CELL_LIBS))
FLOW_SLOW_LIBS = $(FLOW_CELL_LIBS) $(FLOW_MACRO_LIBS)
FLOW_FAST_LIBS = $(FLOW_FAST_CELL_LIBS) $(FLOW_MACRO_LIBS)
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HANDOFF_ENV = PLATFORM_DIR=$(FLOW_PLATFORM_DIR) RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
	HANDOFF_DIR=$(abspath $(FLOW_HANDOFF)) HANDOFF_WORK=$(abspath $(FLOW_HANDOFF_WORK)) HANDOFF_DESIGN=$(FLOW_TOP)

# Run one hand-off session: tool, script, log name, settings. An error or a warning that something was not found
# fails it, and its own lines go to the summary
define flow_handoff_run
	$(4) $(FLOW_HANDOFF_ENV) $(1) -no_init -threads $(FLOW_THREADS) -exit $(2) > $(FLOW_HANDOFF_WORK)/$(3).log 2>&1 \
		|| { tail -20 $(FLOW_HANDOFF_WORK)/$(3).log; echo "flow: hand-off session $(3) failed"; exit 1; }
	@if grep -i "^\[ERROR\|^Error\|not found" $(FLOW_HANDOFF_WORK)/$(3).log; then \
		echo "flow: hand-off session $(3) reported the lines above"; exit 1; fi
	@grep "^handoff:" $(FLOW_HANDOFF_WORK)/$(3).log | tee -a $(FLOW_HANDOFF_WORK)/summary.log

endef

$(FLOW_STAMPS)/handoff.done: $(FLOW_STAMPS)/handoff.hash
	@mkdir -p $(FLOW_HANDOFF) $(FLOW_HANDOFF_WORK)
	$(call flow_start,handoff)
	rm -f $(FLOW_HANDOFF)/$(FLOW_TOP).* $(FLOW_HANDOFF)/$(FLOW_TOP)_* $(FLOW_HANDOFF_WORK)/summary.log

# Parasitics in openroad's extraction, as sign-off extracts them: maximum RC for the slow corner, minimum for the fast
	$(call flow_handoff_run,openroad,flow/handoff_spef.tcl,spef_slow,HANDOFF_CORNER=slow \
		HANDOFF_DEF=$(abspath $(FLOW_RESULTS))/6_final.def HANDOFF_SPEF=$(abspath $(FLOW_HANDOFF))/$(FLOW_TOP)_slow.spef)
	$(call flow_handoff_run,openroad,flow/handoff_spef.tcl,spef_fast,HANDOFF_CORNER=fast \
		HANDOFF_DEF=$(abspath $(FLOW_RESULTS))/6_final.def HANDOFF_SPEF=$(abspath $(FLOW_HANDOFF))/$(FLOW_TOP)_fast.spef)

# Constraints of each mode for each corner, resolved on the routed layout
	$(foreach mode,$(FLOW_MODES),$(call flow_handoff_run,$(LAYPNR),flow/handoff_sdc.tcl,sdc_$(mode),HANDOFF_MODE=$(mode) \
		HANDOFF_MODE_SDC=$(abspath $(FLOW_SDC_$(mode))) HANDOFF_SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
		HANDOFF_FAST_LIBS="$(FLOW_FAST_LIBS)"))

# Liberty in func, one session a corner, from its constraints without set_driving_cell, whose input drive would
# otherwise count into every arc of the models; the abstract with the slow one
	grep -v "^set_driving_cell" $(FLOW_HANDOFF)/$(FLOW_TOP)_func_slow.sdc > $(FLOW_HANDOFF_WORK)/views_slow.sdc
	grep -v "^set_driving_cell" $(FLOW_HANDOFF)/$(FLOW_TOP)_func_fast.sdc > $(FLOW_HANDOFF_WORK)/views_fast.sdc
	$(call flow_handoff_run,$(LAYPNR),flow/handoff.tcl,lib_slow,HANDOFF_CORNER=slow HANDOFF_LIBS="$(FLOW_SLOW_LIBS)" \
		HANDOFF_SDC=$(abspath $(FLOW_HANDOFF_WORK))/views_slow.sdc HANDOFF_ABSTRACT=1)
	$(call flow_handoff_run,$(LAYPNR),flow/handoff.tcl,lib_fast,HANDOFF_CORNER=fast HANDOFF_LIBS="$(FLOW_FAST_LIBS)" \
		HANDOFF_SDC=$(abspath $(FLOW_HANDOFF_WORK))/views_fast.sdc HANDOFF_ABSTRACT=0)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_HANDOFF)/$(FLOW_TOP).gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_HANDOFF)/$(FLOW_TOP).v

# Read back the GDS in KLayout, the abstract and models in a wrapper, and the parasitics on the netlist
	$(FLOW_PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		top = layout.top_cell(); box = top.dbbox(); \
		print(f'handoff: {sys.argv[2]}.gds: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells'); \
		sys.exit(top.name != sys.argv[2])" $(FLOW_HANDOFF)/$(FLOW_TOP).gds $(FLOW_TOP) > $(FLOW_HANDOFF_WORK)/read_gds.log 2>&1 \
		|| { cat $(FLOW_HANDOFF_WORK)/read_gds.log; echo "flow: the GDS did not read back"; exit 1; }
	@grep "^handoff:" $(FLOW_HANDOFF_WORK)/read_gds.log | tee -a $(FLOW_HANDOFF_WORK)/summary.log
	$(foreach mode,$(FLOW_MODES),$(call flow_handoff_run,openroad,flow/handoff_read_abstract.tcl,read_abstract_slow_$(mode),\
		HANDOFF_CORNER=slow HANDOFF_MODE=$(mode) HANDOFF_LIBS="$(FLOW_SLOW_LIBS)")\
		$(call flow_handoff_run,openroad,flow/handoff_read_abstract.tcl,read_abstract_fast_$(mode),\
		HANDOFF_CORNER=fast HANDOFF_MODE=$(mode) HANDOFF_LIBS="$(FLOW_FAST_LIBS)"))
	$(call flow_handoff_run,openroad,flow/handoff_read_spef.tcl,read_spef_slow,HANDOFF_CORNER=slow HANDOFF_MODE=func \
		HANDOFF_LIBS="$(FLOW_SLOW_LIBS)")
	$(call flow_handoff_run,openroad,flow/handoff_read_spef.tcl,read_spef_fast,HANDOFF_CORNER=fast HANDOFF_MODE=func \
		HANDOFF_LIBS="$(FLOW_FAST_LIBS)")
	$(call flow_end,handoff)
	@ls -l $(FLOW_HANDOFF)
	@touch $@

# Time the routed database at other constraints, a speed grade's, and sort the failing endpoints by class and unit
FLOW_TRIAL_SDC ?= $(FLOW_SDC_func)
FLOW_TRIAL_WORK ?= $(FLOW_WORK)/trial
FLOW_TRIAL_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
	$(subst %,$(vt),$(FLOW_LIB_KINDS)))) $(FLOW_MACRO_LIBS)
FLOW_TRIAL_FAST_LIBS = $(subst _SS_,_FF_,$(FLOW_TRIAL_SLOW_LIBS))

flow-trial: flow-finish
	@mkdir -p $(FLOW_TRIAL_WORK)
	TRIAL_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb TRIAL_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef \
	TRIAL_SDC=$(abspath $(FLOW_TRIAL_SDC)) TRIAL_SLOW_LIBS="$(FLOW_TRIAL_SLOW_LIBS)" \
	TRIAL_FAST_LIBS="$(FLOW_TRIAL_FAST_LIBS)" TRIAL_CSV=$(abspath $(FLOW_TRIAL_WORK))/failing.csv \
	TRIAL_REPORT=$(abspath $(FLOW_TRIAL_WORK))/worst_paths.rpt \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit grade/trial.tcl > $(FLOW_TRIAL_WORK)/trial.log 2>&1 \
		|| { tail -20 $(FLOW_TRIAL_WORK)/trial.log; echo "flow: the trial failed"; exit 1; }
	@grep "^trial:" $(FLOW_TRIAL_WORK)/trial.log
	python3 grade/trial_summary.py $(FLOW_TRIAL_WORK)/failing.csv | tee $(FLOW_TRIAL_WORK)/summary.txt

flow-clean:
	rm -rf $(FLOW_WORK)
