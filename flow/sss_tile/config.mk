PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/common.mk

export DESIGN_NAME = sss_tile
export DESIGN_NICKNAME = sss_tile

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/sss_tile*.v)) $(PROJECT_ROOT)/rtl/sss_clock_gate.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/sss_tile.sdc
export SSS_SDC_FILE = $(SDC_FILE)

# FLOORPLAN
# floorplan.tcl sets DIE_AREA and CORE_AREA from the logic area before the rows are made.
export SSS_UTILIZATION = 52
export SSS_ASPECT_RATIO = 1.6
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/sss_tile/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/sss_tile/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/sss_tile/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
