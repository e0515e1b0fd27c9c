# Project checks beside sign-off: reset X check in poppy, SLVT share, clock tree, scan shift

CHECKS_WORK ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_RESULTS ?= build/flow/results/asap7/handari_corr/base
CHECKS_REPORTS ?= build/flow/reports/asap7/handari_corr/base
VT_SHARE_DEF ?= $(CHECKS_RESULTS)/6_final.def
CLOCK_REPORT_DEF ?= $(CHECKS_RESULTS)/6_final.def
CLOCK_REPORT_SPEF ?= $(wildcard $(CHECKS_RESULTS)/6_final.spef)
CLOCK_REPORT_PLACED ?= $(CHECKS_RESULTS)/3_place.def
CLOCK_REPORT_SDC ?= constraints/func.sdc
SCAN_SHIFT_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
SCAN_SHIFT_CHAINS ?= $(CHECKS_REPORTS)/scan_chains.rpt
UTILIZATION_DEF ?= $(CHECKS_RESULTS)/6_final.def
# The base's band is the specification's bound for release 1.2 alone: release 1.1 took out most hold buffers, and
# the base routes below the 51.5% that sized the outline, which stays frozen, with the spare groups included
UTILIZATION_BAND ?= --max 52.0
# A miss of the band that signoff/pending lists under this key is reported as open, up to the figure in its row
UTILIZATION_KEY ?= utilization_base
UTILIZATION_PENDING = --pending signoff/pending --key $(UTILIZATION_KEY)
CHECKS_FAULTS = tests/cases/checks/make_faults.py

.PHONY: checks checks-fault reset-xcheck reset-xcheck-fault vt-share vt-share-fault clock-report clock-report-fault \
	scan-shift scan-shift-fault utilization utilization-fault clock-gate-share clock-gate-share-fault \
	hold-buffers hold-buffers-fault

checks: reset-xcheck vt-share clock-report scan-shift utilization clock-gate-share hold-buffers
checks-fault: reset-xcheck-fault vt-share-fault clock-report-fault scan-shift-fault utilization-fault \
	clock-gate-share-fault hold-buffers-fault

# Four-state reset simulation of the RTL
reset-xcheck:
	tools/reset_xcheck.sh --work $(CHECKS_WORK)/reset_xcheck --threads $(CHECKS_THREADS)

# See it fail on an RTL copy whose rpt_tvalid has no reset
reset-xcheck-fault:
	@rm -rf $(CHECKS_WORK)/reset_fault
	python3 $(CHECKS_FAULTS) reset $(CHECKS_WORK)/reset_fault/source
	@if tools/reset_xcheck.sh --rtl-root $(CHECKS_WORK)/reset_fault/source --work $(CHECKS_WORK)/reset_fault \
		--threads $(CHECKS_THREADS) > $(CHECKS_WORK)/reset_fault/check.log 2>&1; then \
		cat $(CHECKS_WORK)/reset_fault/check.log; echo "checks: the reset check passed a missing reset"; exit 1; fi
	@grep -m 3 "rpt_tvalid is" $(CHECKS_WORK)/reset_fault/check.log || \
		{ cat $(CHECKS_WORK)/reset_fault/check.log; echo "checks: the reset check failed for another reason"; exit 1; }
	@echo "checks: the reset check failed the missing reset, as it should"

# SLVT share of the standard cells
vt-share:
	python3 scripts/vt_share.py --def $(VT_SHARE_DEF) --lef-dir $(FLOW_PLATFORM_DIR)/lef

# See it fail on a small DEF that is half SLVT
vt-share-fault:
	@mkdir -p $(CHECKS_WORK)/vt_fault
	python3 $(CHECKS_FAULTS) slvt $(CHECKS_WORK)/vt_fault/slvt_heavy.def
	@if python3 scripts/vt_share.py --def $(CHECKS_WORK)/vt_fault/slvt_heavy.def > $(CHECKS_WORK)/vt_fault/check.log 2>&1; then \
		cat $(CHECKS_WORK)/vt_fault/check.log; echo "checks: the SLVT check passed half SLVT"; exit 1; fi
	@grep "over the limit" $(CHECKS_WORK)/vt_fault/check.log || \
		{ cat $(CHECKS_WORK)/vt_fault/check.log; echo "checks: the SLVT check failed for another reason"; exit 1; }
	@echo "checks: the SLVT check failed the SLVT-heavy DEF, as it should"

# Clock skew and insertion delay after the tree
clock-report:
	@mkdir -p $(CHECKS_WORK)/clock_report
	@echo "checks: clock report on $(CLOCK_REPORT_DEF), log in $(CHECKS_WORK)/clock_report/report.log"
	@CLOCK_DEF=$(CLOCK_REPORT_DEF) CLOCK_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_SDC=$(CLOCK_REPORT_SDC) openroad -no_init -exit -threads $(CHECKS_THREADS) \
		scripts/clock_report.tcl > $(CHECKS_WORK)/clock_report/report.log 2>&1; status=$$?; \
		grep "^clock_report:\|^\[ERROR\|^Error" $(CHECKS_WORK)/clock_report/report.log; exit $$status

# See it fail on the placed design, which has ideal clocks
clock-report-fault:
	@mkdir -p $(CHECKS_WORK)/clock_fault
	@echo "checks: clock report on $(CLOCK_REPORT_PLACED), log in $(CHECKS_WORK)/clock_fault/report.log"
	@if CLOCK_DEF=$(CLOCK_REPORT_PLACED) CLOCK_SDC=$(CLOCK_REPORT_SDC) openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/clock_report.tcl \
		> $(CHECKS_WORK)/clock_fault/report.log 2>&1; then \
		cat $(CHECKS_WORK)/clock_fault/report.log; echo "checks: the clock report passed ideal clocks"; exit 1; fi
	@grep "^clock_report:" $(CHECKS_WORK)/clock_fault/report.log
	@grep -q "has no clock tree" $(CHECKS_WORK)/clock_fault/report.log || \
		{ echo "checks: the clock report failed for another reason"; exit 1; }
	@echo "checks: the clock report failed the placed design, as it should"

# Scan shift through every chain of the final netlist
scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_CHAINS) \
		--work $(CHECKS_WORK)/scan_shift --threads $(CHECKS_THREADS)

# See it fail on a netlist copy with one chain link tied low
scan-shift-fault:
	@rm -rf $(CHECKS_WORK)/scan_fault
	python3 $(CHECKS_FAULTS) scan $(SCAN_SHIFT_NETLIST) $(CHECKS_WORK)/scan_fault/broken.v
	@if python3 scripts/scan_shift.py --netlist $(CHECKS_WORK)/scan_fault/broken.v --chains $(SCAN_SHIFT_CHAINS) \
		--work $(CHECKS_WORK)/scan_fault --threads $(CHECKS_THREADS) > $(CHECKS_WORK)/scan_fault/check.log 2>&1; then \
		cat $(CHECKS_WORK)/scan_fault/check.log; echo "checks: the scan check passed a broken chain"; exit 1; fi
	@grep "FAIL" $(CHECKS_WORK)/scan_fault/check.log
	@grep -q "chain [0-9]* FAIL\|mismatches [1-9]" $(CHECKS_WORK)/scan_fault/check.log || \
		{ cat $(CHECKS_WORK)/scan_fault/check.log; echo "checks: the scan check failed for another reason"; exit 1; }
	@echo "checks: the scan check failed the broken chain, as it should"

# Routed utilization by the specification's definition, within the revision's band
utilization:
	python3 scripts/utilization.py $(UTILIZATION_DEF) $(UTILIZATION_BAND) $(UTILIZATION_PENDING)

# See it fail on a copy whose core keeps only its lower rows
utilization-fault:
	@mkdir -p $(CHECKS_WORK)/utilization_fault
	python3 tests/cases/checks/shrink_core.py $(UTILIZATION_DEF) $(CHECKS_WORK)/utilization_fault/small_core.def
	@if python3 scripts/utilization.py $(CHECKS_WORK)/utilization_fault/small_core.def $(UTILIZATION_BAND) $(UTILIZATION_PENDING) \
		> $(CHECKS_WORK)/utilization_fault/check.log 2>&1; then \
		cat $(CHECKS_WORK)/utilization_fault/check.log; echo "checks: the utilization check passed a small core"; exit 1; fi
	@grep "FAIL utilization" $(CHECKS_WORK)/utilization_fault/check.log || \
		{ cat $(CHECKS_WORK)/utilization_fault/check.log; echo "checks: the utilization check failed for another reason"; exit 1; }
	@echo "checks: the utilization check failed the small core, as it should"

# Share of the flops behind a clock gate, counted from the final netlist
clock-gate-share:
	python3 scripts/clock_gate_share.py --netlist $(SCAN_SHIFT_NETLIST)

# See it fail on a netlist that it cannot parse
clock-gate-share-fault:
	@mkdir -p $(CHECKS_WORK)/gate_fault
	@if python3 scripts/clock_gate_share.py --netlist tests/cases/checks/clock_gate_unparsed.v \
		> $(CHECKS_WORK)/gate_fault/check.log 2>&1; then \
		cat $(CHECKS_WORK)/gate_fault/check.log; echo "checks: the clock-gate count passed a broken netlist"; exit 1; fi
	@grep "cannot parse" $(CHECKS_WORK)/gate_fault/check.log || \
		{ cat $(CHECKS_WORK)/gate_fault/check.log; echo "checks: the clock-gate count failed for another reason"; exit 1; }
	@echo "checks: the clock-gate count failed the broken netlist, as it should"

# Hold buffers of the routed design by the class of endpoint they serve
hold-buffers:
	python3 scripts/hold_buffers.py $(UTILIZATION_DEF)

# See it fail on a copy of the routed design cut off inside its nets
hold-buffers-fault:
	@mkdir -p $(CHECKS_WORK)/hold_fault
	python3 $(CHECKS_FAULTS) hold $(UTILIZATION_DEF) $(CHECKS_WORK)/hold_fault/truncated.def
	@if python3 scripts/hold_buffers.py $(CHECKS_WORK)/hold_fault/truncated.def > $(CHECKS_WORK)/hold_fault/check.log 2>&1; then \
		cat $(CHECKS_WORK)/hold_fault/check.log; echo "checks: the hold-buffer count passed a cut DEF"; exit 1; fi
	@grep "ends inside NETS" $(CHECKS_WORK)/hold_fault/check.log || \
		{ cat $(CHECKS_WORK)/hold_fault/check.log; echo "checks: the hold-buffer count failed for another reason"; exit 1; }
	@echo "checks: the hold-buffer count failed the cut DEF, as it should"
