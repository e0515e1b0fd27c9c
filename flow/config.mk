# Layout settings

# Design
export DESIGN_NAME = handari_corr
export DESIGN_NICKNAME = handari_corr
export PLATFORM = asap7
export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Libraries
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export GDS_ALLOW_EMPTY = fake.*

# Bar DFFHQx4, which has no scan twin; the platform's own list is kept
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4*

# Floorplan: frozen outline, macros, taps and grid
# The core was sized from the routed passes: 8,701 um2 of cells at 51.55% in 173.88 x 144.72 um gave a core of
# 25,018 um2 for 52.0%, snapped to 173.286 x 144.18 um (1.20:1). The multipath revision routed at 53.14% in the
# same core (run 10), under its limit of 56%.
export CORE_TARGET_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.2
export CORE_CELL_GROWTH = 1.12
export CORE_WIDTH = 173.286
export CORE_HEIGHT = 144.18
export CORE_PIN_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL = 18
export RING_CHANNEL = 20
export LANE_REGION_DENSITY = 0.65
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement: scan chains after the first global placement, pins, spare groups before legalization, checks
# Every signal pin is drawn from the frozen floorplan table and held there. The pin placer follows the cells, so
# running it again would move the pins with any change of logic.
export PLACE_DENSITY = 0.60
# Global placement draw 2 of the four compared in run 24
# With release 1.5's active sets the first draw routed with 1,080 hold buffers, over the release's 1,000; draws 2 to
# 4 gave 819, 696 and 721 without overflow, and draw 2 the lowest utilization (52.33%) and the most setup slack.
export GLOBAL_PLACEMENT_ARGS = -random_seed 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export IO_PLACER_H = M6
export IO_PLACER_V = M5 M7
export FROZEN_FLOORPLAN = $(FLOW_DIR)/frozen_floorplan.txt
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares_hold.tcl

# Clock tree, routing and finishing, hashed from the clock tree stage on
include $(FLOW_DIR)/route.mk
