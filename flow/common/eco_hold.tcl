source $::env(SSS_FLOW_COMMON)/eco_common.tcl
set_dont_use $::env(DONT_USE_CELLS)
set margin $::env(SSS_ECO_HOLD_MARGIN)

# HOLD
eco_mode func
eco_extract
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
set gate_hold_parasitics none
set gate_hold_margin $margin
source $::env(SSS_FLOW_COMMON)/gate_hold.tcl
eco_mode shift
repair_timing -hold -hold_margin $margin -verbose

# Setup lost to the delay cells
eco_mode func
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
eco_route

# ELECTRICAL
# repair_design meets the fanout limit with sg13g2_buf_1 trees, which cost lane_advance's gate
# enables over 1 ns of setup in run power_02, so setup is repaired again before the route, with
# a margin for the route, which took 0.02 ns from such a path in run front.
eco_extract
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
eco_route
eco_extract
