# HOLD ECO ON THE ROUTED DATABASE
# Routing moves the clock arrivals of the tree's leaves and the delays of the short paths from the
# ports, so a few hold misses reappear at the fast corner. They are repaired here in both sign-off
# modes on extracted parasitics, and the changed nets are routed again incrementally. A second
# round repairs slew, capacitance and fanout after the first round's routing.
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

# The delay cells may cost a few paths their last picoseconds of setup.
eco_mode func
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
eco_route

# ELECTRICAL
eco_extract
global_route -start_incremental
repair_design
eco_route
eco_extract
