# Multipath revision layout settings

# The revision is laid out with the base's settings in the base's frozen outline, pins, macro placement and grid.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# Floorplan check: the revision's routed utilization may reach the specification's 56%
export FLOORPLAN_ROUTED_BAND = 51.5 56.0

# Global route: the base's layers, with the M6 reserve freed over the abutted register files
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/eco/multipath/grt_layers.tcl

# Global placement draw 4 of the four compared in run 22
# The first draw routed with 1,033 hold buffers, over the release's 1,000; draws 2 to 4 gave 951, 892 and 742,
# each with more than +20 ps of setup and +11 ps of hold in the flow's reports, and draw 4 the fewest.
export GLOBAL_PLACEMENT_ARGS = -random_seed 4
