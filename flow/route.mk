# Clock tree, routing and finishing settings

# Clock tree: bounded skew, macros tapped and timing repaired at both corners in the hook after the tree
# The skew bound holds a reserve of about 50 ps for legalizing and routing, so 64 ps leaves the tree itself about
# 14 ps, which keeps the port registers at the mean clock arrival that the port budgets count from.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -max_skew 64
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Hold repair keeps 12 ps, because sign-off read hold 1.3 ps below the flow's final report on the same layout, and
# detailed routing took up to 4 ps off paths that global routing had left at the margin.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# Global route: layer capacities from the congestion map, antenna repair, timing at both corners
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route and filler
# Fill with filler cells alone, because decap cells placed after routing can break the spacing to its wires.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Final report: extracted parasitics at both corners
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
