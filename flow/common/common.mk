
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

# SYNTHESIS
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export LIB_FILES = $(SLOW_LIB_FILES)

# CORNERS
# The kit's standard-cell Liberty, revision 0.1.4, from synthesis on. The platform's LEF stays.
KIT_CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# FLOORPLAN
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl

# SPARE CELLS
# Every standard cell lies within SSS_SPARE_REACH of a spare group's centre. The grid is drawn
# SSS_SPARE_MARGIN closer, since a group moves to the nearest legal site.
export SSS_SPARE_REACH = 150
export SSS_SPARE_MARGIN = 8

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/placed_check.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export HOLD_SLACK_MARGIN = 0.05
# The same margin for the project's own hold steps, which run where ORFS has erased its own.
export SSS_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# ROUTING
# The extraction rules for the ECO stages, which run where ORFS has erased RCX_RULES.
export SSS_RCX_RULES = $(RCX_RULES)

# CLOCK TREE
export SSS_FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_CLUSTER_DIAMETER = 100
