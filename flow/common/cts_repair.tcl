# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the SDC is read again here. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(SSS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top's s_axis_tready path stays out of repair here, as in the post-route ECO. In run T6 this
# repair put a 0.70 ns delay cell on it, the pin then lay 2.42 ns from clk, the ECO could pad
# nothing, and the register missed the port window.
source $::env(SSS_FLOW_COMMON)/ready_path.tcl
keep_ready_path_out_of_repair

# REPAIR
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
source $::env(SSS_FLOW_COMMON)/gate_hold.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
