# ECO ON THE ROUTED TOP
# The routed top is repaired on extracted parasitics: setup in the functional mode, hold in shift
# and then functional mode. A second round repairs slew, capacitance, fanout and hold after the
# first round's routing, so that the last change is checked too.
source $::env(SSS_FLOW_COMMON)/eco_common.tcl
source $::env(SSS_FLOW_COMMON)/electrical_repair.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

eco_mode func
global_route -start_incremental
estimate_parasitics -placement

# Detailed routing lengthens long nets beyond their estimate (run top_06), so slew and
# capacitance are repaired with a margin in percent.
set electrical_margin 30

# CLOCK DRIVERS
# A clock buffer or gate clone with more loads than the kit's fanout of 8, or
# whose output slew at the slow corner exceeds SSS_ECO_CLOCK_SLEW, gets a twin
# on the same inputs, which takes the half of its loads farther along the
# longer side. Sign-off holds clock pins to 150 ps at the typical corner. A twin
# loads its parent's net, so the parents are checked again for fanout, up to
# the root.
# The split runs once on the routed database before the first extraction, and again at the start
# of every later round on the extraction itself: on run top_07 a gate clone read 0.25 ns at the
# slow corner once extracted, and sign-off 151.4 ps at the typical corner. It comes ahead of the
# round's repairs, which then see the twin's load on the enable net: run top_08 split at the end
# of a round, and one gate twin took setup from +0.127 to -0.134 ns at the enables of its
# neighbours and left their enable buffer with a fanout of 9.
source $::env(SSS_FLOW_COMMON)/clock_split.tcl
# The output of a clock driver that needs a split in this pass, or "": more loads than the kit's
# fanout of 8, or (in the first pass only) a slow edge.
proc clock_split_output { inst pass } {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![string match clkbuf_* $name] && ![string match clock_* $name] && $master_name != "sg13g2_slgcp_1" } {
    return ""
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output eq "" } {
    return ""
  }
  set loads [llength [clock_driver_loads $output]]
  set slew [get_property [get_pins $name/[[$output getMTerm] getName]] slew_max]
  if { $loads < 2 || ($loads <= 8 && ($pass > 1 || $slew <= $::env(SSS_ECO_CLOCK_SLEW))) } {
    return ""
  }
  return $output
}

# The clock drivers that the first pass of a split would take.
proc clock_drivers_over_limit { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [clock_split_output $inst 1] ne "" } {
      incr count
    }
  }
  return $count
}

proc split_clock_drivers { tag } {
  set block [ord::get_db_block]
  set split 0
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set split_before $split
    foreach inst [$block getInsts] {
      set output [clock_split_output $inst $pass]
      if { $output ne "" } {
        split_clock_driver $block $inst $output $tag$pass
        incr split
      }
    }
    if { $split == $split_before } {
      break
    }
  }
  utl::info FLW 150 "$split clock drivers split for fanout or slew ($tag)"
  return $split
}
split_clock_drivers twin

# The extraction comes after the split, since the parasitics must match the netlist that the
# repair starts from (EST-0104).
eco_extract

# PORT REGISTERS
# The port registers are balanced on the extraction (port_balance.tcl), and the extraction is
# made again if that changed the netlist.
source [file join [file dirname [file normalize [info script]]] port_balance.tcl]
if { $port_balance_changes } {
  eco_extract
}

# REPAIR
# The s_axis_tready path stays out of repair: its bound from the clk pin leaves no room for a hold
# cell.
foreach path [find_timing_paths -to [get_ports s_axis_tready] -path_delay max] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] } {
      set_dont_touch [get_nets -of_objects $pin]
    }
  }
}
set_dont_touch [get_nets s_axis_tready]

# Setup repair keeps every buffer: on the routed top, a removed buffer's merged net stopped the
# incremental router with signal 11 (run top_05d).
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $::env(SSS_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
eco_mode shift
repair_timing -hold -hold_margin $::env(SSS_ECO_HOLD_MARGIN) -verbose
eco_mode func
repair_timing -hold -hold_margin $::env(SSS_ECO_HOLD_MARGIN) -verbose
set gate_hold_parasitics none
set gate_hold_margin $::env(SSS_ECO_HOLD_MARGIN)
source $::env(SSS_FLOW_COMMON)/gate_hold.tcl
# Nets over a limit on the extraction are repaired from its list (electrical_repair.tcl), since
# repair_design reads them on its estimate. This comes last before the route: after an edit of
# its own, the resizer's next repair stops with EST-0104.
repair_extracted_electrical
eco_route

# ELECTRICAL AND HOLD AFTER THE ROUTE
# The first round's routing moves hold by a few tens of picoseconds (-0.018 ns in run top_05b),
# so hold is repaired again with the slew, capacitance and fanout.
eco_extract

proc eco_repair_round { electrical_margin } {
  global_route -start_incremental
  # After a split the extraction is made again, so that the parasitics match the netlist that
  # the repair starts from (EST-0104).
  if { [split_clock_drivers twin_[incr ::eco_round]_] > 0 } {
    eco_extract
  }
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  eco_mode shift
  repair_timing -hold -hold_margin $::env(SSS_ECO_HOLD_MARGIN) -verbose
  eco_mode func
  repair_timing -hold -hold_margin $::env(SSS_ECO_HOLD_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(SSS_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  repair_extracted_electrical
  eco_route
  eco_extract
}
set ::eco_round 1
eco_repair_round $electrical_margin

# CLOSING ROUNDS
# Each routing moves the slack by up to 0.25 ns (run top_05d) and lengthens some long nets again,
# so the repair is repeated, at most twice more, while setup, hold, slew, capacitance or fanout
# reads a violation on the extraction, or a clock driver reads a slow edge.
# The state on the latest extraction, reported under the given label; returns 1 if it is clean.
proc eco_state_clean { label } {
  set electrical [llength [electrical_violations]]
  set clock_slew [clock_drivers_over_limit]
  utl::info FLW 151 "$label: [format %.3f [sta::worst_slack -max]] ns setup, [format %.3f [sta::worst_slack -min]] ns hold, $electrical slew, capacitance and fanout violations, $clock_slew clock drivers over [format %.2f $::env(SSS_ECO_CLOCK_SLEW)] ns"
  return [expr { [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $electrical == 0 && $clock_slew == 0 }]
}
for { set round 1 } { $round <= 2 } { incr round } {
  if { [eco_state_clean "closing round $round"] } {
    break
  }
  eco_repair_round $electrical_margin
}
if { $round > 2 } {
  eco_state_clean "after the closing rounds"
}
