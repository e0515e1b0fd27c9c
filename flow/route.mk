# Clock tree, routing and finishing settings

# Clock tree: bounded skew, macros tapped and timing repaired at both corners in the hook after the tree
# The skew bound holds a reserve of about 50 ps for legalizing and routing, so 64 ps leaves the tree itself about
# 14 ps, which keeps the port registers at the mean clock arrival that the port budgets count from.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -max_skew 64
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Macro clock taps: gates whose macros, tapped at the gate's output, were clocked 14 to 35 ps after the registers'
# mean arrival. The ring's macros came 8 to 17 ps before it and keep their gate.
export MACRO_CLOCK_CLONES = u_combiner/u_regfile_gate/u_icg u_noncoherent/u_sram_gate/u_icg u_replica/u_replica_gate/u_icg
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
