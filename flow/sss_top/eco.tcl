source $::env(SSS_FLOW_COMMON)/eco_common.tcl
source $::env(SSS_FLOW_COMMON)/electrical_repair.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

eco_mode func
global_route -start_incremental
estimate_parasitics -placement

# Detailed routing lengthens long nets beyond their estimate, so slew and capacitance are repaired
# with a margin in percent.
set electrical_margin 30

# CLOCK DRIVERS
# A clock driver over the kit's fanout of 8, or over SSS_ECO_CLOCK_SLEW at the slow corner, gets a
# twin that takes half its loads. Trunk stages count too, since a gate clone's twin adds a load to
# the trunk stage above it (trunk_6_5 reached 9 in run T1). The slew limit keeps the clock pins
# inside sign-off's 150 ps at the typical corner. The split runs again at the start of every later
# round, on the extraction and ahead of the repairs, so that they see the twin's load on the
# enable net.
source $::env(SSS_FLOW_COMMON)/clock_split.tcl
# Output to split in this pass, or none
proc clock_split_output { inst pass } {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![string match clkbuf_* $name] && ![string match clock_* $name] && ![string match trunk_* $name] \
    && $master_name != "sg13g2_slgcp_1" } {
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

# Drivers over the limit
proc clock_drivers_over_limit { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [clock_split_output $inst 1] ne "" } {
      incr count
    }
  }
  return $count
}

proc split_top_clock_drivers { tag } {
  set split [split_clock_drivers clock_split_output $tag 4]
  utl::info FLW 150 "$split clock drivers split for fanout or slew ($tag)"
  return $split
}
split_top_clock_drivers twin

# The extraction follows the split, since the parasitics must match the netlist that the repair
# starts from (EST-0104).
eco_extract

# PORT REGISTERS
# The balance leaves the extraction current after its last change.
source [file join [file dirname [file normalize [info script]]] port_balance.tcl]

# REPAIR
# The s_axis_tready path stays out of repair, because its bound from the clk pin leaves no room
# for a hold cell.
source $::env(SSS_FLOW_COMMON)/ready_path.tcl
keep_ready_path_out_of_repair

# Setup repair keeps every buffer, because a removed buffer's merged net stopped the incremental
# router with signal 11.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $::env(SSS_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
eco_mode shift
repair_timing -hold -hold_margin $::env(SSS_ECO_HOLD_MARGIN) -verbose
eco_mode func
repair_timing -hold -hold_margin $::env(SSS_ECO_HOLD_MARGIN) -verbose
set gate_hold_parasitics none
set gate_hold_margin $::env(SSS_ECO_HOLD_MARGIN)
source $::env(SSS_FLOW_COMMON)/gate_hold.tcl
# The extraction's own violators are repaired last before the route, because the resizer's next
# repair after an outside edit stops with EST-0104.
repair_extracted_electrical
eco_route

# SECOND ROUND
# The first round's routing moves hold by a few tens of picoseconds, so hold is repaired again.
eco_extract

proc eco_repair_round { electrical_margin } {
  global_route -start_incremental
  # Extraction again after a split (EST-0104)
  if { [split_top_clock_drivers twin_[incr ::eco_round]_] > 0 } {
    eco_extract
  }
  if { [port_balance_routed "round $::eco_round"] > 0 } {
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
# Each routing moves the slack by up to 0.25 ns and lengthens some long nets again, so the round
# is repeated at most twice while the extraction reads any violation.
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
