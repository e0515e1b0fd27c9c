# Handari-CORR build

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/handari_corr.toml
THREADS ?= 8
PYTHON ?= python3

include tools/flow.mk
include tools/equivalence.mk
include tools/checks.mk

.PHONY: help check bench bench-quick cases sim early floorplan-check handoff signoff clean

help:
	@echo "make check          what CI runs: bench, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make bench          sign-off's lock, design, bench, coverage and mutant checks on the RTL"
	@echo "make bench-quick    the same without coverage and mutants"
	@echo "make sim TEST=name  one testbench run in Verilator"
	@echo "make cases          regenerate the testbench cases from the reference model"
	@echo "make flow-place     synthesis, floorplan and placement"
	@echo "make equivalence    prove the placed netlist equal to the RTL"
	@echo "make checks         the project's own checks: reset X, SLVT share, clock skew, scan shift"
	@echo "make checks-fault   each of those checks seen failing on a bad input"
	@echo "make handoff        the flow to GDS and the hand-off views in build/handoff"
	@echo "make signoff        the flow to GDS, the whole sign-off run and the project's own checks"

# Testbench cases from the reference model
cases:
	$(PYTHON) model/make_cases.py

# Sign-off's checks on the sources
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

bench-quick:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench_quick -j $(THREADS)

# One run in Verilator
SIM_FILES = $(shell $(PYTHON) -c "import json; d=json.load(open('design.json')); print(' '.join(d['files']))") \
	tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/handari_corr_tb.sv
TEST ?= workload

build/sim/handari_corr_tb: $(SIM_FILES)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module handari_corr_tb \
		-Mdir build/sim/obj -o ../handari_corr_tb $(SIM_FILES) > build/sim.log 2>&1 || { tail -20 build/sim.log; exit 1; }

sim: build/sim/handari_corr_tb
	build/sim/handari_corr_tb +test=$(TEST) +period_ns=0.888889

# Constraints and taps on the placed design
early: flow-place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early -j $(THREADS)

# Floorplan and scan targets, and the check seen failing on a broken copy
floorplan-check: flow-check-floorplan flow-check-floorplan-fault

# What CI runs
check: bench flow-place equivalence early floorplan-check

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
handoff: flow-handoff

# Whole flow to GDS, the sign-off run, then the project's own checks
signoff: flow-handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) checks checks-fault

clean:
	rm -rf build/sim build/signoff build/flow
