PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/common.mk

export DESIGN_NAME = sss_top
export DESIGN_NICKNAME = sss_top

# MACRO VIEWS
# The tile comes from the tile flow's abstract of its placed database.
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
# Standard cell area after placement and repair over the synthesized area without the ABC
# buffers, as measured in run top_02 (366,732 against 253,708 um2).
export SSS_AREA_GROWTH = 1.45
export SSS_MACRO_ORIENTATIONS = R0 MX
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/sss_top/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/sss_top/floorplan.tcl
# FOOTPRINT_TCL would otherwise pull in the kit's pad cells.
export LOAD_ADDITIONAL_FILES = 0
# scan_replace.tcl must run ahead of the power grid, which POST_FLOORPLAN_TCL does.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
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
# by about 1,700 on Metal2 and Metal4 after the tree. outline.tcl sizes the east region by this
# density too.
export PLACE_DENSITY = 0.40
# Detailed routing lengthened some long nets to twice their global route (run top_05a), so
# repair leaves them room in slew and capacitance.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Sign-off's slow corner has 12% more capacitance than the flow's estimates, and the worst
# selector paths read 0.5 ns worse at sign-off than in the flow's extraction (run top_05b), so
# repair after the tree and at global route works to a setup margin.
export SETUP_SLACK_MARGIN = 0.3
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
# clock_prepare.tcl clones the clock gates, takes the tiles off the tree and splits the sinks
# into regions, and sets CTS_ARGS so that the tree builder works inside the regions only.
# clock_trunk.tcl then buffers the trunk to the regions and the tiles, balances the regions and
# repairs, with the SDC read again so that the port budgets count from the built tree.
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
# The routed top is repaired on extracted parasitics, setup in func and hold in shift and func,
# and the changed nets are routed again (ECO).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/sss_top/eco.tcl
export SSS_ECO_SETUP_MARGIN = 0.1
# The tile's fast view gives a clock-to-output up to 0.06 ns later than its netlist does in flat
# timing (run top_07: 0.778 against 0.727 ns into an SRAM data pin), so the top's hold margin is
# 0.08 ns plus that.
export SSS_ECO_HOLD_MARGIN = 0.15
export SSS_ECO_CLOCK_SLEW = 0.2
# The ECO balances the port registers on the routed top's extraction (port_balance.tcl): within
# 0.40 ns of the mean of the top's registers, against sign-off's 0.5 ns, since the flow's
# extraction and sign-off's read the offset 0.02 ns apart in runs clean_11 and clean_12 and the
# later repair rounds move the clock by a few picoseconds; and the stream registers within
# 1.42 ns of clk, against the clock report's 1.5 ns.
export SSS_PORT_OFFSET = 0.40
export SSS_STREAM_LIMIT = 1.42
