# Layout settings of the 1.25 GHz speed grade: the base's floorplan, scan, clock-tree, spare and revision-cell
# settings, with the speed grade's constraints

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export GRADE_DIR := $(PROJECT_DIR)/grade
export SDC_FILE = $(GRADE_DIR)/flow.sdc

# Global placement draw 2 of the four compared in run 22
# The first draw left three tracks of global-routing overflow where the report wires cross the noncoherent pairs in
# their lowest rows, on M6 alone, and over a register file. Draws 2 to 4 route without overflow; draw 2 keeps the
# most setup slack and the fewest hold buffers. A region that held the report port's registers at their pins
# routed the pairs clean but moved the overflow under the APB pins and cost 0.6 points of utilization and 350
# hold buffers more, so it was dropped.
export GLOBAL_PLACEMENT_ARGS = -random_seed 2

# Repair aims 5 ps past the setup target. Trial layouts at the base's margin of 0 ended 8 to 20 ps over it at the
# final report with more cell area, and at 5 the repair took LVT for more of its moves and sized up less.
export SETUP_SLACK_MARGIN = 5
# Hold repair keeps 14 ps, 2 ps more than the base: release 1.4's speed grade ended at +9.8 ps in the flow's final
# report and +8.9 ps in sign-off, short of the +9.0 ps target.
export HOLD_SLACK_MARGIN = 14

# Clock tree: the delay cells freed for hold repair, the base's taps and repair, and the threshold-voltage shares
export POST_CTS_TCL = $(GRADE_DIR)/cts_repair.tcl

# Global route: the base's layer capacities, the M6 reserve freed over the noncoherent pairs, and the delay cells freed
# for its repair. Routing gets 100 rounds against overflow instead of 30: trial layouts ended the first route with one
# to six tracks short in the bottom gcell rows over the pairs after an overflow that was still falling at the
# thirtieth round. Neither change alone cleared it in the trials; both together did.
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/grt_prepare.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/grt_report.tcl
