# S_AXIS_TREADY PATH
# The top's s_axis_tready path stays out of the resizer's repairs: its hold at the fast corner is
# kept by padding the register's clock (flow/sss_top/port_balance.tcl), because its bound from the
# clk pin leaves no room for a hold cell. The dont_touch stays on the nets in the database. A level
# without the port is left as it is.
proc keep_ready_path_out_of_repair { } {
  if { ![llength [get_ports -quiet s_axis_tready]] } {
    return
  }
  foreach path [find_timing_paths -to [get_ports s_axis_tready] -path_delay max] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] } {
        set_dont_touch [get_nets -of_objects $pin]
      }
    }
  }
  set_dont_touch [get_nets s_axis_tready]
}
