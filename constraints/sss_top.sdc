# MODE
# The flow reads this file with no mode, which leaves scan_en and test_mode free, so that repair
# covers functional and shift paths together. Sign-off names the mode (func or shift).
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
  # Functional mode: scan shift is off and the SRAMs are enabled.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off and the reset registers are in use.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: the chains shift, every clock gate is open and the SRAMs are disabled.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: both reset registers are bypassed, so shifting never resets the block.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Flow mode: scan_en and test_mode stay free so that repair sees the shift paths, but they
  # only change under the 40 ns shift clock and are constant in func. Their paths get three
  # func cycles, near the 20 ns that shift mode gives them, and keep the hold check at the
  # launch edge. Timed in one cycle, the scan_en tree to the tiles missed by 5 ns and held
  # back the repair of every func path.
  set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 2 -from [get_ports {scan_en test_mode}]
  # rst_n reaches a tile's pin only through the test mode bypass, so the same holds for it there.
  # The tile's view carries the bypass into the tile's reset tree as a 3.1 ns setup arc.
  set_multicycle_path -setup 3 -from [get_ports rst_n] -through [get_pins g_strip*.u_tile/rst_n]
  set_multicycle_path -hold 2 -from [get_ports rst_n] -through [get_pins g_strip*.u_tile/rst_n]
}

# DRIVERS AND LOADS
# Timing views are written with no driver and no load on any port, because the parent's own
# drivers and loads are added when a view is used. write_timing_model keeps the SDC's drivers and
# loads in its arcs, so with them the tile's clock-to-output arcs read 0.1 ns late (slow corner).
if {![info exists ::env(SSS_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
  set_load 0.020 [all_outputs]
}

# PORT BUDGETS
# Counted from the mean clock arrival of the top's own registers.
source /opt/signoff/sdc.tcl
# Flat timing of both levels (make flat-timing) links the tiles' netlists, whose registers would
# move the mean; it names the register that it finds nearest the mean of the top's own registers.
if {[info exists ::env(SSS_PORT_REFERENCE)]} {
  set outside [list -clock clk -reference_pin [get_pins $::env(SSS_PORT_REFERENCE)]]
} else {
  set outside [at_mean_arrival clk]
}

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
  # The flow works to the specification's 2.5 ns from the clk pin to the s_axis_tready pin,
  # which counts from the port's ideal edge and is tighter than the budget from the mean. The
  # flow's repairs keep 0.3 ns of setup margin, so the maximum here is 2.7 ns and repair holds
  # the port to 2.4 ns. A port takes one reference, so the minimum counts from the ideal edge
  # too: 1.0 ns stands for the mean clock arrival of the top's registers at the fast corner,
  # from which sign-off times the port's hold (0.92 ns at the tree stage of run grade_04), and
  # lets hold repair pad the port. Sign-off's modes keep the budgets from the mean, and the
  # clock report holds the 2.5 ns.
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
