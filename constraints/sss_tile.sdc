# MODE
# The flow reads this file with no mode, which leaves scan_en and test_mode free, so that repair
# covers functional and shift paths together.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "sss_tile.sdc: unknown mode $mode"
}

# CLOCK
set period [expr {$mode eq "shift" ? 40.0 : 8.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE SETTINGS
if {$mode eq "func"} {
  # Scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Reset register in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Chains shifting, every clock gate open
  set_case_analysis 1 [get_ports scan_en]
  # Reset register bypassed, so that shifting never resets the tile
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views are written without them, because write_timing_model keeps the SDC's drivers and
# loads in its arcs and the parent adds its own again.
if {![info exists ::env(SSS_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
  set_load 0.020 [all_outputs]
}

# PORT BUDGETS
# Every port is launched or captured by a register of sss_top. The budgets cover the flat arrivals
# at the tile pins (Tile flow and constraints, section Tile constraints).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set input_max 20.0
  set output_max 20.0
} else {
  set input_max 3.0
  set output_max 6.0
}
set input_min -0.25
set memory_input_min -0.45
set output_min 0.0
# The configuration inputs and the SRAM read data arrive earliest, and their arrivals move with
# the top's tree, so they get 0.1 ns more than their earliest arrival so far. Their paths have
# setup slack to spare for the added hold delay.
set config_input_min -0.35
# From release 3.0 the front end's registers clock behind a second gate, which moved the tile's
# mean clock arrival later, and the lane data then arrived 0.305 ns before it at tile 0 (flat
# timing of release run clean_17), so they get 0.1 ns more as well.
set lane_data_min -0.40

# Lanes and configuration
# The top's lane wire to tile 3 arrives after 3.0 ns, so sign-off gives the lane data 4.0 ns. They
# feed only the line buffer and the configuration registers, which have the slack, and the flow
# keeps 3.0 ns.
set lane_data_max [expr {$mode eq "func" ? 4.0 : $input_max}]
set_input_delay {*}$outside -max $input_max [get_ports {lane_advance lane_config_*}]
set_input_delay {*}$outside -max $lane_data_max [get_ports lane_data*]
set_input_delay {*}$outside -min $input_min [get_ports lane_advance]
set_input_delay {*}$outside -min $lane_data_min [get_ports lane_data*]
set_input_delay {*}$outside -min $config_input_min [get_ports lane_config_*]

# Halo exchange
set_input_delay {*}$outside -max $input_max [get_ports {west_in* east_in*}]
set_input_delay {*}$outside -min $input_min [get_ports {west_in* east_in*}]
set_output_delay {*}$outside -max $output_max [get_ports {west_out* east_out*}]
set_output_delay {*}$outside -min $output_min [get_ports {west_out* east_out*}]

# SRAM wrapper
set_input_delay {*}$outside -max $input_max [get_ports mem_read_data*]
set_input_delay {*}$outside -min $memory_input_min [get_ports mem_read_data*]
set_output_delay {*}$outside -max $output_max [get_ports {mem_enable mem_write mem_address* mem_write_data*}]
set_output_delay {*}$outside -min $output_min [get_ports {mem_enable mem_write mem_address* mem_write_data*}]

# Scores
set_output_delay {*}$outside -max $output_max [get_ports score_*]
set_output_delay {*}$outside -min $output_min [get_ports score_*]

# Reset, test and strip index
# scan_en and test_mode are constant in func, so the flow gives them the whole cycle, or the func
# budget would block hold repair on the scan enables and the reset bypass.
set test_max $input_max
if {$mode eq "flow"} {
  set test_max 0.0
}
# In shift rst_n arrives through the top's test mode bypass alone, after the top's 20 ns port
# budget and about 2.6 ns of the top's own path.
set reset_max [expr {$mode eq "shift" ? 24.0 : $input_max}]
set_input_delay {*}$outside -max $reset_max [get_ports rst_n]
set_input_delay {*}$outside -max $input_max [get_ports {scan_in* tile_index*}]
set_input_delay {*}$outside -max $test_max [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min $input_min [get_ports {rst_n test_mode scan_en scan_in* tile_index*}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]
