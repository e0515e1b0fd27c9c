# Handari-CORR build

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/handari_corr.toml
THREADS ?= 8
SIM_PERIOD_NS ?= 0.888889
PYTHON ?= python3

include tools/flow.mk
include tools/equivalence.mk
include tools/checks.mk
include eco/multipath/multipath.mk
include eco/report_fix/report_fix.mk
include tools/eco.mk
include grade/grade.mk

.PHONY: help check bench bench-quick bench-rtl-checks cases sim early floorplan-check handoff signoff signoff-run multipath-lock \
	signoff-base-chain signoff-multipath-chain signoff-grade-chain \
	multipath-check grade-check clean

help:
	@echo "make check          what CI runs: bench, flow to placement, equivalence, early sign-off, floorplan check,"
	@echo "                   the metal fixes' lock, design and bench checks, and grade-check"
	@echo "make grade-check    the speed grade's lock, design, bench, flow to placement, early sign-off, floorplan check"
	@echo "make bench          sign-off's lock, design, bench, coverage and mutant checks on the RTL"
	@echo "make bench-quick    the same without coverage and mutants"
	@echo "make sim TEST=name  one testbench run in Verilator"
	@echo "make bench-rtl-checks  the run whose checks reach inside the RTL (APB response under a core reset)"
	@echo "make cases          regenerate the testbench cases from the reference model"
	@echo "make flow-place     synthesis, floorplan and placement"
	@echo "make equivalence    prove the placed netlist equal to the RTL"
	@echo "make checks         the project's own checks: reset X, SLVT share, clock skew, scan shift"
	@echo "make checks-fault   each of those checks seen failing on a bad input"
	@echo "make floorplan-check  floorplan and scan targets, spare groups and the frozen floorplan table, with their faults"
	@echo "make flow-check-spares-final  spare groups and revision cells of the final design at their placed spots"
	@echo "make handoff        both revisions, both fixes and the speed grade to GDS and their views in build/handoff/"
	@echo "make signoff        all five configurations to GDS, the whole sign-off run and own checks on each"
	@echo "make multipath-X    target X of the multipath revision's patched copy, e.g. multipath-sim TEST=edges"
	@echo "make fix-X          target X of metal fix 1's copy of the base, e.g. fix-bench-quick"
	@echo "make multipath-fix-X  target X of metal fix 1's copy of the multipath revision"
	@echo "make fix-eco        metal fix 1 of the base on its release database, to GDS in build/report_fix/flow"
	@echo "make multipath-fix-eco  the same for the multipath revision, in build/multipath_fix/flow"
	@echo "make fix-gds-compare  the fix's GDS against the release's, layer by layer; -fault sees it fail"
	@echo "make grade-X        target X of the 1.25 GHz speed grade's copy, e.g. grade-flow-place or grade-signoff-run"
	@echo "make grade-trial    release 1.2's routed base timed at the speed grade's constraints, failing endpoints sorted"

# Testbench cases from the reference model
cases:
	$(PYTHON) model/make_cases.py

# Sign-off's checks on the sources
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

bench-quick:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench_quick -j $(THREADS)

# One run in Verilator, with the bench's checks inside the RTL, which sign-off's builds leave out
SIM_FILES = $(shell $(PYTHON) -c "import json; d=json.load(open('design.json')); print(' '.join(d['files']))") \
	tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/TIEHIx1_ASAP7_75t_R.sv tb/models/TIELOx1_ASAP7_75t_R.sv tb/handari_corr_tb.sv
TEST ?= workload

build/sim/handari_corr_tb: $(SIM_FILES)
	@mkdir -p build/sim
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module handari_corr_tb +define+RTL_CHECKS \
		-Mdir build/sim/obj -o ../handari_corr_tb $(SIM_FILES) > build/sim.log 2>&1 || { tail -20 build/sim.log; exit 1; }

sim: build/sim/handari_corr_tb
	build/sim/handari_corr_tb +test=$(TEST) +period_ns=$(SIM_PERIOD_NS)

# The run whose checks reach inside the RTL, judged by the bench's last line
bench-rtl-checks: build/sim/handari_corr_tb
	build/sim/handari_corr_tb +test=core_reset,access_reset +period_ns=$(SIM_PERIOD_NS) > build/sim/rtl_checks.log 2>&1; \
		grep -E '^BENCH (PASS|FAIL)' build/sim/rtl_checks.log | tail -1; \
		grep -E '^BENCH (PASS|FAIL)' build/sim/rtl_checks.log | tail -1 | grep -q '^BENCH PASS'

# Constraints and taps on the placed design
early: flow-place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early -j $(THREADS)

# Floorplan and scan targets, the frozen floorplan table, and each check seen failing on broken copies
floorplan-check: flow-check-floorplan flow-check-floorplan-fault flow-check-spares-fault flow-floorplan-compare \
	flow-floorplan-compare-fault

# The multipath revision's lock, which only the checkout's root can compare, and its checks up to placement
# The design check runs beside the lock because a run that judges nothing fails. Without the lock folder beside the
# checkout the lock is then reported not applicable, as in the whole run, instead of failing the target.
multipath-lock:
	$(SIGNOFF) run signoff/handari_corr_multipath.toml --only lock,design --out build/signoff/multipath_lock

multipath-check: multipath-lock multipath-bench-quick multipath-flow-place multipath-early multipath-floorplan-check

# The speed grade's lock, design and bench, its flow to placement with the early sign-off, and its floorplan check
grade-check: grade-lock grade-bench-quick grade-flow-place grade-early grade-floorplan-check

# What CI runs
check: bench bench-rtl-checks flow-place equivalence early floorplan-check multipath-check \
	fix-lock fix-bench-quick multipath-fix-lock multipath-fix-bench-quick grade-check

# Hand-off views of both revisions and both fixes: GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode
handoff: flow-handoff multipath-flow-handoff fix-handoff multipath-fix-handoff grade-flow-handoff

# The whole sign-off run on the built layout; SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Both revisions, both metal fixes and the speed grade to GDS, the whole sign-off run on each, then the project's own
# checks on each, with the final layouts held to the frozen floorplan table and each fix's GDS to its revision's below
# V1. Three chains run side by side, since they share no build folder: the base and its fix, the multipath revision
# and its fix, and the speed grade. The multipath revision's sign-off holds it to the base's final layout, and the
# speed grade's to the base fix's, so each waits for that layout, and the base's fix is made right after the base.
# The other chains' output follows the first's.
# Every step runs even after a failure, so that one call shows every miss; the call fails if any step failed.
# A fix's copy has no placed design or scan chain report of its own, so its checks read its revision's.
FIX_CHECKS_VARS = CLOCK_REPORT_PLACED=$(abspath $(FLOW_RESULTS))/3_place.def \
	SCAN_SHIFT_CHAINS=$(abspath $(FLOW_REPORTS))/scan_chains.rpt
MULTIPATH_FIX_CHECKS_VARS = CLOCK_REPORT_PLACED=$(MULTIPATH_RESULTS)/3_place.def \
	SCAN_SHIFT_CHAINS=$(MULTIPATH_REPORTS)/scan_chains.rpt

signoff:
	@rm -f build/base_layout.done build/fix_layout.done; \
	$(MAKE) --no-print-directory signoff-multipath-chain > build/multipath_chain.log 2>&1 & multipath=$$!; \
	$(MAKE) --no-print-directory signoff-grade-chain > build/grade_chain.log 2>&1 & grade=$$!; \
	status=0; \
	$(MAKE) --no-print-directory signoff-base-chain || status=1; \
	wait $$multipath || status=1; \
	wait $$grade || status=1; \
	echo "signoff: the multipath revision's chain, from build/multipath_chain.log"; \
	cat build/multipath_chain.log; \
	echo "signoff: the speed grade's chain, from build/grade_chain.log"; \
	cat build/grade_chain.log; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one step failed, see above"; fi; exit $$status

signoff-base-chain:
	@status=0; \
	$(MAKE) flow-handoff || status=1; \
	touch build/base_layout.done; \
	$(MAKE) fix-handoff || status=1; \
	touch build/fix_layout.done; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k checks checks-fault floorplan-check flow-floorplan-compare-final flow-check-spares-final || status=1; \
	$(MAKE) fix-lock || status=1; \
	$(MAKE) fix-signoff-run || status=1; \
	$(MAKE) -k fix-checks fix-checks-fault $(FIX_CHECKS_VARS) || status=1; \
	$(MAKE) -k fix-gds-compare fix-gds-compare-fault fix-eco-fault || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one step of the base's chain failed"; fi; exit $$status

signoff-multipath-chain:
	@status=0; \
	$(MAKE) multipath-flow-handoff || status=1; \
	while [ ! -e build/base_layout.done ]; do sleep 30; done; \
	$(MAKE) multipath-lock || status=1; \
	$(MAKE) multipath-signoff-run || status=1; \
	$(MAKE) -k multipath-checks multipath-checks-fault multipath-floorplan-check \
		multipath-flow-floorplan-compare-final multipath-flow-check-spares-final || status=1; \
	$(MAKE) multipath-fix-handoff || status=1; \
	$(MAKE) multipath-fix-lock || status=1; \
	$(MAKE) multipath-fix-signoff-run || status=1; \
	$(MAKE) -k multipath-fix-checks multipath-fix-checks-fault $(MULTIPATH_FIX_CHECKS_VARS) || status=1; \
	$(MAKE) -k multipath-fix-gds-compare multipath-fix-gds-compare-fault multipath-fix-eco-fault || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one step of the multipath revision's chain failed"; fi; \
	exit $$status

signoff-grade-chain:
	@status=0; \
	$(MAKE) grade-flow-handoff || status=1; \
	while [ ! -e build/fix_layout.done ]; do sleep 30; done; \
	$(MAKE) grade-lock || status=1; \
	$(MAKE) grade-signoff-run || status=1; \
	$(MAKE) -k grade-checks grade-checks-fault grade-floorplan-check grade-flow-floorplan-compare-final \
		grade-flow-check-spares-final || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one step of the speed grade's chain failed"; fi; exit $$status

clean:
	rm -rf build/sim build/signoff build/flow
