# Metal fix stage: the fix copy's netlist from gatesyn, the patch against the revision's release netlist, and the
# layout script in laypnr on the revision's routed database, then the flow's final report and GDS

# The revision's release work folder, given by the callers below as an absolute path
ECO_START_WORK ?=
ECO_START = $(ECO_START_WORK)/results/asap7/handari_corr/base
ECO_WORK = $(FLOW_WORK)/eco
ECO_LAYERS = $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyp
ECO_INPUTS = $(FLOW_NETLIST) $(addprefix $(ECO_START)/,6_final.odb 6_final.v 6_final.sdc 6_final.spef 5_route.sdc) \
	scripts/eco_patch.py flow/eco_fix.tcl flow/parasitics.tcl flow/final_report.tcl flow/stage_timing.tcl \
	flow/image.tcl $(sort flow/config.mk flow/route.mk $(FLOW_CONFIG))
ECO_ENV = ECO_START_DIR=$(ECO_START) ECO_PATCH=$(abspath $(ECO_WORK))/patch.tcl \
	RESULTS_DIR=$(abspath $(FLOW_RESULTS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	ECO_SLOW_LIBS="$(FLOW_SLOW_LIBS)" ECO_FAST_LIBS="$(FLOW_FAST_LIBS)" PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	LAYER_PARASITICS_FILE=$(abspath flow/parasitics.tcl) RCX_RULES=$(FLOW_PLATFORM_DIR)/rcx_patterns.rules

.PHONY: eco-finish eco-gds-compare eco-gds-compare-fault eco-patch-fault eco-layout-fault fix-eco multipath-fix-eco \
	fix-handoff multipath-fix-handoff fix-gds-compare multipath-fix-gds-compare fix-gds-compare-fault \
	multipath-fix-gds-compare-fault fix-eco-fault multipath-fix-eco-fault

eco-finish: $(FLOW_STAMPS)/eco.done

$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/synth.done FORCE
	@if [ -z "$(ECO_START_WORK)" ] || [ ! -f $(ECO_START)/6_final.odb ]; then \
		echo "eco: no release database in ECO_START_WORK=$(ECO_START_WORK)"; exit 1; fi
	$(call flow_hash,$(ECO_INPUTS),$(FLOW_RESULTS)/6_final.gds,eco $(ECO_START_WORK))

# Patch from the two netlists, laypnr on the release database, then the flow's final report, GDS and picture
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash
	@mkdir -p $(ECO_WORK) $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	$(call flow_start,eco)
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_REPORTS)/eco_* $(ECO_WORK)/patch.*
	$(FLOW_PYTHON) scripts/eco_patch.py --old $(ECO_START)/6_final.v --new $(FLOW_NETLIST) \
		--json $(ECO_WORK)/patch.json --tcl $(ECO_WORK)/patch.tcl > $(ECO_WORK)/patch.log 2>&1 \
		|| { cat $(ECO_WORK)/patch.log; exit 1; }
	@cat $(ECO_WORK)/patch.log
	cp $(ECO_START)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(ECO_START)/6_final.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(ECO_ENV) $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit flow/eco_fix.tcl > $(FLOW_LOGS)/6_0_eco.log 2>&1 \
		|| { tail -30 $(FLOW_LOGS)/6_0_eco.log; echo "eco: the layout script failed"; exit 1; }
	@grep "FLW-097[0-9]" $(FLOW_LOGS)/6_0_eco.log
	@echo "eco: router violations $$(grep -c 'violation type' $(FLOW_REPORTS)/eco_route_drc.rpt)" \
		| tee $(FLOW_REPORTS)/eco_route_drc_count.rpt
	@cat $(FLOW_REPORTS)/eco_spares.rpt
	$(FLOW_ORFS) do-6_final.sdc do-6_report
	$(FLOW_ORFS) do-gds
	PLATFORM_DIR=$(FLOW_PLATFORM_DIR) IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_REPORTS)/6_final.png \
	IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(FLOW_LOGS)/6_image.log 2>&1
	$(call flow_end,eco)
	@cat $(FLOW_REPORTS)/6_final_timing.rpt
	@touch $@

# Hold the fix's GDS to the release's below V1, and list the masks it changes
eco-gds-compare: eco-finish
	$(FLOW_PYTHON) scripts/compare_gds_layers.py $(ECO_START)/6_final.gds $(FLOW_RESULTS)/6_final.gds \
		--layers $(ECO_LAYERS) --report $(FLOW_REPORTS)/eco_gds_layers.rpt

# See the comparison fail on a copy of the release's GDS with one cell moved
eco-gds-compare-fault:
	@mkdir -p $(ECO_WORK)/fault
	$(FLOW_PYTHON) scripts/compare_gds_layers.py $(ECO_START)/6_final.gds $(ECO_WORK)/fault/moved.gds \
		--layers $(ECO_LAYERS) --move-instance 0.216
	@if $(FLOW_PYTHON) scripts/compare_gds_layers.py $(ECO_START)/6_final.gds $(ECO_WORK)/fault/moved.gds \
		--layers $(ECO_LAYERS) > $(ECO_WORK)/fault/compare.log 2>&1; then \
		cat $(ECO_WORK)/fault/compare.log; echo "eco: the comparison passed a GDS with a moved cell"; exit 1; fi
	@grep -q "FAIL .* layers below V1 differ" $(ECO_WORK)/fault/compare.log \
		|| { cat $(ECO_WORK)/fault/compare.log; echo "eco: the comparison failed for another reason"; exit 1; }
	@grep "FORBIDDEN\|FAIL" $(ECO_WORK)/fault/compare.log
	@echo "eco: the comparison failed the moved cell, as it should"

# See the patch derivation fail when it may read no source beyond the new cone's own
eco-patch-fault: $(FLOW_STAMPS)/eco.done
	@mkdir -p $(ECO_WORK)/fault
	@if $(FLOW_PYTHON) scripts/eco_patch.py --old $(ECO_START)/6_final.v --new $(FLOW_NETLIST) --extra 0 \
		--json $(ECO_WORK)/fault/patch.json --tcl $(ECO_WORK)/fault/patch.tcl > $(ECO_WORK)/fault/patch.log 2>&1; then \
		cat $(ECO_WORK)/fault/patch.log; echo "eco: the derivation passed without the sources it needs"; exit 1; fi
	@grep -q "FAIL .*: no patch over" $(ECO_WORK)/fault/patch.log \
		|| { cat $(ECO_WORK)/fault/patch.log; echo "eco: the derivation failed for another reason"; exit 1; }
	@grep "FAIL" $(ECO_WORK)/fault/patch.log
	@echo "eco: the derivation failed, as it should"

# See the layout script fail on a cell moved after the edit
eco-layout-fault: $(FLOW_STAMPS)/eco.done
	@mkdir -p $(ECO_WORK)/fault/results $(ECO_WORK)/fault/reports
	@if $(ECO_ENV) RESULTS_DIR=$(abspath $(ECO_WORK))/fault/results REPORTS_DIR=$(abspath $(ECO_WORK))/fault/reports \
		ECO_FAULT_TCL=$(abspath tests/cases/eco/move_cell.tcl) \
		$(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit flow/eco_fix.tcl > $(ECO_WORK)/fault/layout.log 2>&1; then \
		echo "eco: the layout script passed a moved cell"; exit 1; fi
	@grep -q "FLW-0978" $(ECO_WORK)/fault/layout.log \
		|| { tail -20 $(ECO_WORK)/fault/layout.log; echo "eco: the layout script failed for another reason"; exit 1; }
	@grep "eco fault:\|FLW-0978" $(ECO_WORK)/fault/layout.log | cut -c1-240
	@echo "eco: the layout script failed the moved cell, as it should"

# Both fixes from the top: each revision's release layout first, then the stage in the fix's copy
fix-eco: flow-finish
	$(MAKE) --no-print-directory fix-eco-finish ECO_START_WORK=$(abspath $(FLOW_WORK))

multipath-fix-eco: multipath-flow-finish
	$(MAKE) --no-print-directory multipath-fix-eco-finish ECO_START_WORK=$(MULTIPATH_WORK)

fix-gds-compare: fix-eco
	$(MAKE) --no-print-directory fix-eco-gds-compare ECO_START_WORK=$(abspath $(FLOW_WORK))

multipath-fix-gds-compare: multipath-fix-eco
	$(MAKE) --no-print-directory multipath-fix-eco-gds-compare ECO_START_WORK=$(MULTIPATH_WORK)

fix-gds-compare-fault: flow-finish
	$(MAKE) --no-print-directory fix-eco-gds-compare-fault ECO_START_WORK=$(abspath $(FLOW_WORK))

multipath-fix-gds-compare-fault: multipath-flow-finish
	$(MAKE) --no-print-directory multipath-fix-eco-gds-compare-fault ECO_START_WORK=$(MULTIPATH_WORK)

fix-eco-fault: fix-eco
	$(MAKE) --no-print-directory fix-eco-patch-fault fix-eco-layout-fault ECO_START_WORK=$(abspath $(FLOW_WORK))

multipath-fix-eco-fault: multipath-fix-eco
	$(MAKE) --no-print-directory multipath-fix-eco-patch-fault multipath-fix-eco-layout-fault \
		ECO_START_WORK=$(MULTIPATH_WORK)

# Hand-off views of the fixes, written by the flow's hand-off recipe after the stage instead of the final one
fix-handoff: fix-eco
	$(MAKE) --no-print-directory fix-flow-handoff ECO_START_WORK=$(abspath $(FLOW_WORK)) FLOW_HANDOFF_AFTER=eco

multipath-fix-handoff: multipath-fix-eco
	$(MAKE) --no-print-directory multipath-fix-flow-handoff ECO_START_WORK=$(MULTIPATH_WORK) FLOW_HANDOFF_AFTER=eco
