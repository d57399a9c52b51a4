source $::env(SSS_FLOW_COMMON)/eco_common.tcl
set_dont_use $::env(DONT_USE_CELLS)
set margin $::env(SSS_ECO_HOLD_MARGIN)

# CLOCK GATE CLONES
# A clone over SSS_ECO_CLOCK_SLEW at the slow corner gets a twin that takes half its registers,
# since the kit has no stronger scan clock gate (152.4 ps at the typical corner behind a u_config
# clone in run fin). A leaf buffer that the twins take over 8 loads is split too.
eco_mode func
eco_extract
global_route -start_incremental
source $::env(SSS_FLOW_COMMON)/clock_split.tcl
# Output to split in this pass, or none
proc tile_split_output { inst pass } {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { [string match spare_* $name] } {
    return ""
  }
  if { $master_name eq "sg13g2_slgcp_1" } {
    set output [$inst findITerm GCLK]
  } elseif { [string match clkbuf_* $name] } {
    set output [$inst findITerm X]
  } else {
    return ""
  }
  set loads [llength [clock_driver_loads $output]]
  if { $loads < 2 } {
    return ""
  }
  set slew [get_property [get_pins $name/[[$output getMTerm] getName]] slew_max]
  if { $loads > 8 || ($master_name eq "sg13g2_slgcp_1" && $slew > $::env(SSS_ECO_CLOCK_SLEW)) } {
    return $output
  }
  return ""
}
set split [split_clock_drivers tile_split_output twin 3]
utl::info FLW 151 "$split clock drivers split for slew or fanout"
if { $split } {
  eco_extract
}

# HOLD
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

# CLOSING ROUNDS
# The route after that repair moved setup from +0.024 to -0.139 ns in run r30 (lane_config_valid
# to u_config's gate enables through sg13g2_buf_1 fanout trees), so the repairs are repeated at
# most twice, with a setup margin of SSS_ECO_SETUP_MARGIN, while the extraction reads a setup or
# hold miss in func mode or a hold miss in shift mode.
proc eco_hold_state_clean { label } {
  eco_mode shift
  set shift_hold [sta::worst_slack -min]
  eco_mode func
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 152 "$label: [format %.3f $setup] ns setup, [format %.3f $hold] ns hold (func), [format %.3f $shift_hold] ns hold (shift)"
  return [expr { $setup >= 0 && $hold >= 0 && $shift_hold >= 0 }]
}
for { set round 1 } { $round <= 2 } { incr round } {
  if { [eco_hold_state_clean "closing round $round"] } {
    break
  }
  global_route -start_incremental
  repair_design
  eco_mode shift
  repair_timing -hold -hold_margin $margin -verbose
  eco_mode func
  repair_timing -hold -hold_margin $margin -verbose
  repair_timing -setup -setup_margin $::env(SSS_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  eco_route
  eco_extract
}
if { $round > 2 } {
  eco_hold_state_clean "after the closing rounds"
}
