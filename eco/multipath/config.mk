# Multipath revision layout settings

# The revision is laid out with the base's settings in the base's frozen outline, macro placement and grid.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# Pins: the base's placed pins, each at its place, shape and layer
# The pin placer follows cell positions, so placing the pins again would move them with the new logic. The file
# is the base's placed design.
export MULTIPATH_BASE_DEF ?= $(PROJECT_DIR)/../../flow/results/asap7/handari_corr/base/3_place.def
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/eco/multipath/pins_from_base.tcl

# Floorplan check: the revision's routed utilization may reach the specification's 56%
export FLOORPLAN_ROUTED_BAND = 51.5 56.0

# Global route: the base's layers, with the M6 reserve freed over the abutted register files
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/eco/multipath/grt_layers.tcl
