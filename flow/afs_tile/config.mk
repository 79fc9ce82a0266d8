PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = afs_tile
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
	afs_pkg.sv \
	afs_clock_gate.sv \
	afs_tile_config.sv \
	afs_tile_fir.sv \
	afs_tile_post.sv \
	afs_tile_flags.sv \
	afs_tile_accum.sv \
	afs_tile.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/afs_tile.sdc
export LEVEL_SDC = $(SDC_FILE)

# libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/stage_timing.tcl

# floorplan
# The core is 1695 sites by 113 rows (91.53 x 30.51 um), 3:1, with two rows and
# twenty sites around it so that the die is a whole number of rows as well.
export DIE_AREA = 0 0 93.69 31.59
export CORE_AREA = 1.08 0.54 92.61 31.05
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/clock_gate.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/tile_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
# Timing-driven placement buffered for the 150 ps transition limit ahead of every repair, 10% of
# the placed area, which later repair does not take back. Placement here is driven by
# routability, and the repairs after it meet the limit and setup.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_plan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
# With 10 ps of hold margin, as in release 1.1, and the clock nets at double spacing, repair at
# global route added 281 buffers for setup, which took the tile over its utilization bound.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_spacing.tcl

# crosstalk bound
# Setup at the late bound is repaired on the routed layout, with a little room for what the next
# extraction moves. Hold at the early bound is left to the flow's margin: with the free third
# covered, the repair added some 210 hold buffers, which took the tile over its utilization bound
# (60.1%) and its power goal.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/bound_eco.tcl
export BOUND_SETUP_MARGIN = 3
export BOUND_HOLD_MARGIN = -1000
export BOUND_COVER = 1
