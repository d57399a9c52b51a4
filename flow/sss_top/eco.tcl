# ECO ON THE ROUTED TOP
# Sign-off's extraction is slower than the flow's estimate, so the routed top
# is repaired here in the functional mode with a setup margin. Clock drivers
# with too many loads or too slow an edge are split first, and the changed nets
# are routed again incrementally. Parasitics come from placement, because the
# estimate from global routes rejects the nets that the split adds.
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $::env(SSS_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

global_route -start_incremental
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CLOCK DRIVERS
# A clock buffer or gate clone with more loads than the kit's fanout of 8, or
# whose output slew at the slow corner exceeds SSS_ECO_CLOCK_SLEW, gets a twin
# on the same inputs, which takes the half of its loads farther along the
# longer side. Sign-off holds clock pins to 150 ps at the typical corner.
set fanout_limit 8
set slew_limit $::env(SSS_ECO_CLOCK_SLEW)
set split 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match clkbuf_* [$inst getName]] } {
    set output [$inst findITerm X]
  } elseif { $master_name == "sg13g2_slgcp_1" } {
    set output [$inst findITerm GCLK]
  } else {
    continue
  }
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [$box xMin] [$box yMin]]
    }
  }
  set slew [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slew_max]
  if { [llength $loads] < 2 || ([llength $loads] <= $fanout_limit && $slew <= $slew_limit) } {
    continue
  }
  set x_sorted [lsort -integer -index 1 $loads]
  set y_sorted [lsort -integer -index 2 $loads]
  set width [expr { [lindex $x_sorted end 1] - [lindex $x_sorted 0 1] }]
  set height [expr { [lindex $y_sorted end 2] - [lindex $y_sorted 0 2] }]
  set sorted [expr { $width >= $height ? $x_sorted : $y_sorted }]
  set moved [lrange $sorted [expr { [llength $sorted] / 2 }] end]

  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set twin_net [odb::dbNet_create $block "[$inst getName]_twin_clk"]
  $twin_net setSigType CLOCK
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  set x_total 0
  set y_total 0
  foreach load $moved {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr x_total $x
    incr y_total $y
  }
  $twin setLocation [expr { $x_total / [llength $moved] }] [expr { $y_total / [llength $moved] }]
  $twin setPlacementStatus PLACED
  incr split
}
utl::info FLW 60 "$split clock drivers split for fanout or slew"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SSS_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(SSS_HOLD_MARGIN) -verbose
set gate_hold_parasitics -placement
source $::env(SSS_FLOW_COMMON)/gate_hold.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The same arguments as the flow's own detailed routing, on the changed nets.
detailed_route {*}$::all_args
if { [repair_antennas] } {
  detailed_route {*}$::all_args
}
