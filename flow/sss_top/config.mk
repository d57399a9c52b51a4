PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/common.mk

export DESIGN_NAME = sss_top
export DESIGN_NICKNAME = sss_top

# MACRO VIEWS
export SSS_TILE_VIEWS ?= $(PROJECT_ROOT)/build/orfs/results/ihp-sg13g2/sss_tile/base
export SSS_TILE_LEF ?= $(SSS_TILE_VIEWS)/sss_tile.lef
export SSS_TILE_SLOW_LIB ?= $(SSS_TILE_VIEWS)/sss_tile_slow.lib
export SSS_TILE_FAST_LIB ?= $(SSS_TILE_VIEWS)/sss_tile_fast.lib
export SSS_TILE_GDS ?= $(SSS_TILE_VIEWS)/6_final.gds

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(SSS_TILE_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(SSS_TILE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(SSS_TILE_FAST_LIB)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds $(SSS_TILE_GDS)

# SYNTHESIS
# sss_tile is a black box here, defined by its Liberty view.
export VERILOG_FILES = $(sort $(filter-out $(PROJECT_ROOT)/rtl/sss_tile%, $(wildcard $(PROJECT_ROOT)/rtl/sss_*.v)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sss_top.sdc
export SSS_SDC_FILE = $(SDC_FILE)

# FLOORPLAN
# The outline is frozen at RTL freeze. outline.tcl derives it again from the netlist for the
# floorplan check, and sizes the side regions.
export SSS_DIE_AREA = 0 0 3553.92 1776.60
export SSS_CORE_AREA = 7.68 7.56 3546.24 1769.04
export SSS_CHANNEL = 40
export SSS_MEMORY_GAP = 49.14
export SSS_OUTER_BAND = 18.9
export SSS_SIDE_MINIMUM = 150
# Scan, tie cells and repair grow the synthesized area (ABC buffers left out) by this much by the
# end of placement.
export SSS_AREA_GROWTH = 1.45
export SSS_MACRO_ORIENTATIONS = R0 MX
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/sss_top/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/sss_top/floorplan.tcl
# FOOTPRINT_TCL would otherwise pull in the kit's pad cells.
export LOAD_ADDITIONAL_FILES = 0
# scan_replace.tcl must run ahead of the power grid, which POST_FLOORPLAN_TCL does.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
# Spare groups are placed after the rows are cut and before the power grid, since OpenROAD
# cannot create an instance once the grid exists, and the macro placer refuses fixed cells.
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/spares.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/sss_top/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
export SSS_SCAN_LEVEL = top

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/sss_top/ready_register.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/sss_top/global_place.tcl
# At 0.55 the candidate list packed into the south-east corner, where global routing overflowed
# after the tree. outline.tcl sizes the east region by this density too.
export PLACE_DENSITY = 0.40
# Detailed routing can make a long net twice its global route, so repair leaves room in slew and
# capacitance.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Sign-off's slow corner has 12% more capacitance than the flow's estimates, and the worst
# selector paths read about 0.5 ns worse at sign-off, so repair after the tree and at global route
# works to a setup margin.
export SETUP_SLACK_MARGIN = 0.3
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
# clock_prepare.tcl sets CTS_ARGS, so that the tree builder works inside the clock regions only,
# and clock_trunk.tcl builds the trunk to the regions and the tiles.
export SSS_GATE_SINKS = 8
export SSS_GATE_SPAN = 100
export SSS_TRUNK_SPACING = 600
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/sss_top/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/sss_top/clock_trunk.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/sss_top/tile_antennas.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/antenna_repair.tcl
# ECO on the routed top
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/sss_top/eco.tcl
export SSS_ECO_SETUP_MARGIN = 0.1
# The tile's fast view gave a clock-to-output up to 0.06 ns later than the tile's netlist, so the
# top's hold margin is the tile's 0.08 ns plus that.
export SSS_ECO_HOLD_MARGIN = 0.15
export SSS_ECO_CLOCK_SLEW = 0.2
# Port balance limits, inside sign-off's 0.5 ns port window and the clock report's 1.5 ns, because
# the flow's extraction and sign-off's read the offset about 0.02 ns apart and the later repair
# rounds move the clock by a few picoseconds.
export SSS_PORT_OFFSET = 0.40
export SSS_STREAM_LIMIT = 1.42
# The s_axis_tready register's clock is padded until the port's hold at the fast corner reaches
# 0.10 ns on the ECO's extraction, with its pin at most 2.4 ns from clk against the 2.5 ns bound.
export SSS_READY_HOLD = 0.10
export SSS_READY_LIMIT = 2.4
