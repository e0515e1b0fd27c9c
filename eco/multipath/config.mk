# Multipath revision layout settings

# The revision is laid out with the base's settings in the base's frozen outline, pins, macro placement and grid.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# Floorplan check: the revision's routed utilization may reach the specification's 56%
export FLOORPLAN_ROUTED_BAND = 51.5 56.0

# Global route: the base's layers, with the M6 reserve freed over the abutted register files and both noncoherent pairs
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/eco/multipath/grt_layers.tcl

# Global placement draw 2 of the four compared in run 24
# With release 1.5's active sets, draws 1, 3 and 4 ended global routing with one to four tracks of overflow on M6
# over the eastern noncoherent pair's lowest gcells; draw 2 routed without overflow, with 843 hold buffers.
export GLOBAL_PLACEMENT_ARGS = -random_seed 2
# Global route: up to 100 rounds against overflow instead of 30, as the speed grade, whose layouts met the same
# overflow over the noncoherent pairs
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
