PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/common.mk

export DESIGN_NAME = sss_tile
export DESIGN_NICKNAME = sss_tile

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/sss_tile*.v)) $(PROJECT_ROOT)/rtl/sss_clock_gate.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/sss_tile.sdc
export SSS_SDC_FILE = $(SDC_FILE)

# FLOORPLAN
# The outline is frozen at RTL freeze. floorplan.tcl derives it again from the logic area at
# SSS_UTILIZATION for the floorplan check.
export SSS_DIE_AREA = 0 0 720.00 1144.08
export SSS_CORE_AREA = 4.80 5.04 715.20 1139.04
export SSS_UTILIZATION = 52
export SSS_ASPECT_RATIO = 1.6
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/sss_tile/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/sss_tile/pins.tcl
# Spare groups are placed after the rows are cut and before the power grid, since OpenROAD
# cannot create an instance once the grid exists, and the macro placer refuses fixed cells.
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/spares.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/sss_tile/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# SCAN
export SSS_SCAN_LEVEL = tile
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# CLOCK TREE
# The tree is built to the clock gate clones alone, each with at most 6 registers within 60 um,
# since sg13g2_slgcp_1 clones of 8 within 100 um broke the 150 ps clock slew limit (run power_02).
# The tree builder counts the gates as macro sinks, so macro clustering applies to them. Its
# buffers below the root are sg13g2_buf_8, which saved 2.06 mW against sg13g2_buf_16 alone (runs
# front and fin). The worst flop clock slew follows the clone's own load with either (153.5 and
# 152.4 ps, run power_04).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/clock_gates.tcl
export SSS_GATE_SINKS = 6
export SSS_GATE_SPAN = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 400 -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 -clk_nets clk
# Repair waits for POST_CTS_TCL, which reads the SDC again so that the port budgets count from
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_repair.tcl

# ROUTING
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/antenna_repair.tcl
# Routing moves the clock arrivals and the short paths from the ports, so a few hold misses
# return and are repaired on the routed database.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/eco_hold.tcl
# The ECO judges hold on extracted parasitics, with a margin for the fast corner.
export SSS_ECO_HOLD_MARGIN = 0.08
# Setup margin of the post-route ECO's closing rounds (flow/common/eco_hold.tcl)
export SSS_ECO_SETUP_MARGIN = 0.1
# A gate clone over this slew at the slow corner is split, as at the top, so that its registers'
# clock pins stay inside 150 ps at the typical corner.
export SSS_ECO_CLOCK_SLEW = 0.2

# FINISHING
# Decap cells left out of the fill, so that Metal1 spacing to the routed wires holds.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
