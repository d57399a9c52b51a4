# HOLD ECO ON THE ROUTED DATABASE
# Routing moves the clock arrivals of the tree's leaves and the delays of the
# short paths from the ports, so a few hold misses reappear at the fast corner.
# They are repaired here in the sign-off's functional mode, with parasitics
# estimated from the global routes, and the changed nets are routed again
# incrementally.
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $::env(SSS_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
# Sign-off's extraction gives these short paths less delay than the estimate
# from global routes, so the ECO repairs hold to a wider margin.
set ::env(SSS_HOLD_MARGIN) $::env(SSS_ECO_HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(SSS_HOLD_MARGIN) -verbose

set gate_hold_parasitics -global_routing
source $::env(SSS_FLOW_COMMON)/gate_hold.tcl

# The delay cells may cost a few paths their last picoseconds of setup.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The same arguments as the flow's own detailed routing, on the changed nets.
detailed_route {*}$::all_args

# The new nets have had no antenna repair yet.
if { [repair_antennas] } {
  detailed_route {*}$::all_args
}
