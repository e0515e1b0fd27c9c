# Layout flow: synthesis with gatesyn, floorplan and placement with laypnr in OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FLOW_WORK ?= build/flow
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_TOP ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['top'])")
FLOW_THREADS ?= 8
FLOW_CONFIG = flow/config.mk
FLOW_SDC = constraints/flow.sdc constraints/func.sdc
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_SYNTH = $(FLOW_WORK)/synth
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/handari_corr/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/handari_corr/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/handari_corr/base
FLOW_NETLIST = $(FLOW_SYNTH)/handari_corr.v
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# Slow libraries for synthesis: LVT first for flops and clock buffers, then RVT, macros last
FLOW_LIB_KINDS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
FLOW_CELL_LIBS = $(foreach vt,LVT RVT,$(addprefix $(FLOW_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(FLOW_LIB_KINDS))))
FLOW_MACRO_LIBS = $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# OpenROAD-flow-scripts on laypnr, on the gatesyn netlist; do- targets run a step without date checks
FLOW_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	$(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT))

# Stage inputs, hashed by content: a stage reruns when its hash changes. Constraints rerun the layout from the
# floorplan but not synthesis; remove synth.hash to synthesize against new constraints
FLOW_SYNTH_INPUTS = $(FLOW_RTL) tools/synth.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG) flow/outline.tcl flow/scan_replace.tcl \
	flow/macro_place.tcl flow/pdn.tcl flow/parasitics.tcl
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.hash flow/scan_stitch.tcl flow/pins.tcl flow/place_checks.tcl

.PHONY: flow-synth flow-floorplan flow-place flow-check-floorplan flow-check-floorplan-fault flow-image flow-clean FORCE

flow-synth: $(FLOW_STAMPS)/synth.done
flow-floorplan: $(FLOW_STAMPS)/floorplan.done
flow-place: $(FLOW_STAMPS)/place.done

# Write a stage's hash, renewing the file only when it changes; a missing result forces a change
define flow_hash
	@mkdir -p $(FLOW_STAMPS)
	@[ -e $(2) ] || rm -f $@
	@{ echo "$(FLOW_TOP) $(FLOW_THREADS) $(3) $(shell $(GATESYN) --version | head -1) $(shell $(LAYPNR) -version | head -1)"; \
	  sha256sum $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "flow: $(notdir $(basename $@)) inputs unchanged"; \
	else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

$(FLOW_STAMPS)/synth.hash: FORCE
	$(call flow_hash,$(FLOW_SYNTH_INPUTS),$(FLOW_NETLIST))

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.done FORCE
	$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,outline $(CORE_WIDTH) $(CORE_HEIGHT))

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call flow_hash,$(FLOW_PLACE_INPUTS),$(FLOW_RESULTS)/3_place.def)

# Synthesis; an SDC line that gatesyn could not run fails the stage
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(FLOW_SYNTH)
	@echo "flow: synthesis of $(FLOW_TOP) from $(words $(FLOW_RTL)) files"
	SYNTH_TOP=$(FLOW_TOP) SYNTH_RTL_FILES="$(abspath $(FLOW_RTL))" SYNTH_SDC=$(abspath constraints/flow.sdc) \
	SYNTH_OUTPUT=$(abspath $(FLOW_NETLIST)) SYNTH_REPORTS=$(abspath $(FLOW_SYNTH)) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_CELL_LIBS="$(FLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS)" \
	$(GATESYN) tools/synth.tcl > $(FLOW_SYNTH)/synth.log 2>&1 || { tail -20 $(FLOW_SYNTH)/synth.log; exit 1; }
	@if grep -q "SDC-002" $(FLOW_SYNTH)/synth.log; then grep "SDC-002" $(FLOW_SYNTH)/synth.log; exit 1; fi
	@grep "FLOW-040" $(FLOW_SYNTH)/synth.log
	@touch $@

# Floorplan: netlist into the database, outline, scan flops, macros, taps, grid
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	printf 'source %s\n' $(abspath constraints/flow.sdc) > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth
	$(FLOW_ORFS) do-floorplan
	@touch $@

# Placement: first global placement, scan chains, pins, global and detailed placement, checks
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash
	$(FLOW_ORFS) do-place
	@cat $(FLOW_REPORTS)/3_place_timing.rpt
	@touch $@

# Hold the placed design to the floorplan and scan targets
flow-check-floorplan: flow-place
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config $(FLOW_CONFIG) \
		--lef-dir $(FLOW_PLATFORM_DIR)/lef

# See the check fail on a deliberately broken copy of the placed design
flow-check-floorplan-fault: flow-place
	python3 tests/cases/floorplan/break_floorplan.py $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/fault
	@if python3 scripts/check_floorplan.py --def $(FLOW_WORK)/fault/3_place.def --config $(FLOW_CONFIG) \
		--lef-dir $(FLOW_PLATFORM_DIR)/lef > $(FLOW_WORK)/fault/check.log 2>&1; then \
		cat $(FLOW_WORK)/fault/check.log; echo "flow: the check passed a broken floorplan"; exit 1; \
	else grep FAIL $(FLOW_WORK)/fault/check.log; echo "flow: the check failed the broken floorplan, as it should"; fi

# Draw the placed design
flow-image: flow-place
	PLATFORM_DIR=$(FLOW_PLATFORM_DIR) IMAGE_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_PNG=$(FLOW_REPORTS)/3_place.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(FLOW_LOGS)/3_place_image.log 2>&1
	@echo "flow: picture in $(FLOW_REPORTS)/3_place.png"

flow-clean:
	rm -rf $(FLOW_WORK)
