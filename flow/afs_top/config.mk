export DESIGN_NAME = afs_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# sources
# The tile is a hardened macro here, so only the top's own units are read.
TOP_UNITS = afs_clock_gate afs_sync afs_reset_mux afs_reset_control afs_reg_bridge afs_reg_file afs_config_loader \
  afs_tracker afs_fifo afs_pixel_input afs_span_control afs_broadcast afs_record_unit \
  afs_sram afs_readout afs_top
export VERILOG_FILES = $(PROJECT_DIR)/rtl/afs_pkg.sv $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/afs_top_func.sdc
export LEVEL_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/afs_top_shift.sdc

# macros
TILE_VIEWS ?= $(PROJECT_DIR)/build/afs_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/afs_tile.lef
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/afs_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/afs_tile_fast.lib
export TILE_GDS ?= $(PROJECT_DIR)/build/afs_tile/orfs/results/asap7/afs_tile/base/6_final.gds
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(SRAM_LIB)
export ADDITIONAL_GDS = $(TILE_GDS)

# libraries and corners
# The SRAM has only a typical view, which the constraints derate at both corners.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/afs_tile_typical.lib $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/stage_timing.tcl

# floorplan
# 718 rows by 8,606 sites, with 10 rows and 50 sites from the die to the core. The height is
# set by the SRAM column and the width by the tile columns and the two strips.
export DIE_AREA = 0 0 464.724 193.86
export CORE_AREA = 2.7 2.7 462.024 191.16
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
# Placement's timing repair runs while cells still spread over the tiles. Its buffers are not
# kept, and the repair steps after legal placement and global route do that work instead.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 15

# Repair aims 20% inside the 150 ps transition limit, because the extracted routes of the long
# scan enable and channel nets read up to 190 ps where the estimates had met it.
export SLEW_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_hold_trim.tcl

# crosstalk bound
# Setup at the late bound and hold at the early bound are repaired on the routed layout. Setup is
# taken 40 ps past the bound, because the inputs into the readout and tracker registers, whose
# clocks arrive late, have a window that the tree's crosstalk narrows from both sides, and hold
# buffers there need that setup room.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/bound_eco.tcl
export BOUND_SETUP_MARGIN = 40
export BOUND_HOLD_MARGIN = 3
export BOUND_ECO_ROUNDS = 6
# Only nets whose pins changed are routed again, so that a threshold-voltage swap on a register
# leaves its clock leaf's wires as the tree was routed (clock transition limit at TT).
export BOUND_REROUTE_PINS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl
