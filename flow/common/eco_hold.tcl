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
set block [ord::get_db_block]
set split 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set split_before $split
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if { [string match spare_* $name] } {
      continue
    }
    if { $master_name eq "sg13g2_slgcp_1" } {
      set output [$inst findITerm GCLK]
    } elseif { [string match clkbuf_* $name] } {
      set output [$inst findITerm X]
    } else {
      continue
    }
    set loads [llength [clock_driver_loads $output]]
    if { $loads < 2 } {
      continue
    }
    set slew [get_property [get_pins $name/[[$output getMTerm] getName]] slew_max]
    if { $loads > 8 || ($master_name eq "sg13g2_slgcp_1" && $slew > $::env(SSS_ECO_CLOCK_SLEW)) } {
      split_clock_driver $block $inst $output twin$pass
      incr split
    }
  }
  if { $split == $split_before } {
    break
  }
}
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
