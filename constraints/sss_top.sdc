# MODE
# The flow reads this file with no mode, which leaves scan_en and test_mode free, so that repair
# covers functional and shift paths together.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "sss_top.sdc: unknown mode $mode"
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
  # Scan shift off, SRAMs enabled
  set_case_analysis 0 [get_ports scan_en]
  # Reset registers in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Chains shifting, every clock gate open, SRAMs disabled
  set_case_analysis 1 [get_ports scan_en]
  # Reset registers bypassed, so that shifting never resets the block
  set_case_analysis 1 [get_ports test_mode]
} else {
  # scan_en and test_mode change only under the 40 ns shift clock, so their paths get three func
  # cycles with the hold check kept at the launch edge. In one cycle the scan_en tree to the tiles
  # fails by several nanoseconds and holds back the repair of every func path.
  set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 2 -from [get_ports {scan_en test_mode}]
  # rst_n reaches a tile's pin only through the test mode bypass, so the same holds for it there.
  # The tile's view carries the bypass into the tile's reset tree as a 3.1 ns setup arc.
  set_multicycle_path -setup 3 -from [get_ports rst_n] -through [get_pins g_strip*.u_tile/rst_n]
  set_multicycle_path -hold 2 -from [get_ports rst_n] -through [get_pins g_strip*.u_tile/rst_n]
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
source /opt/signoff/sdc.tcl
# Flat timing links the tiles' netlists, whose registers would move the mean, so it names the
# register nearest the mean of the top's own registers.
if {[info exists ::env(SSS_PORT_REFERENCE)]} {
  set outside [list -clock clk -reference_pin [get_pins $::env(SSS_PORT_REFERENCE)]]
} else {
  set outside [at_mean_arrival clk]
}

# Budgets from the mean clock arrival of the top's own registers, derived in the specification,
# section 125 MHz grade (release 2.0)
if {$mode eq "shift"} {
  set stream_max 20.0
  set site_max 20.0
  set other_max 20.0
} else {
  set stream_max 5.2
  set site_max 3.9
  set other_max 4.35
}

# Map stream, west edge
set_input_delay {*}$outside -max $stream_max [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
if {$mode eq "flow"} {
  # The flow times s_axis_tready from the ideal clk edge, to the specification's 2.5 ns from the
  # clk pin, which is tighter than the budget from the mean. With the repairs' 0.3 ns setup margin
  # the 2.7 ns maximum holds the port to 2.4 ns. The 1.0 ns minimum lies above the fast-corner
  # mean clock arrival from which sign-off times the port's hold (derived in the flow notes).
  set_output_delay -clock clk -max [expr {$period - 0.26 - 2.7}] [get_ports s_axis_tready]
  set_output_delay -clock clk -min -1.0 [get_ports s_axis_tready]
} else {
  set_output_delay {*}$outside -max $stream_max [get_ports s_axis_tready]
  set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]
}

# Site records and status, east edge
set_input_delay {*}$outside -max $site_max [get_ports site_ready]
set_input_delay {*}$outside -min 0.0 [get_ports site_ready]
set_output_delay {*}$outside -max $site_max [get_ports {site_data* site_valid status_busy status_error}]
set_output_delay {*}$outside -min 0.0 [get_ports {site_data* site_valid status_busy status_error}]

# Reset and test, south edge
set_input_delay {*}$outside -max $other_max [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max $other_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
