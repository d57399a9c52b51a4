set block [ord::get_db_block]

# READY REGISTER AT ITS PIN
# The placer sees the port's 5.2 ns budget from the mean and not the specification's 2.5 ns from
# the clk pin, so the register is held FIRM beside the pin until global_place.tcl releases it.
set port [$block findBTerm s_axis_tready]
set net [$port getNet]
set driver "NULL"
while { $driver == "NULL" } {
  set source "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set source [$iterm getInst]
    }
  }
  if { $source == "NULL" } {
    utl::error FLW 70 "s_axis_tready has no driver"
  }
  if { [[$source getMaster] isSequential] } {
    set driver $source
  } elseif { [regexp {^sg13g2_buf_} [[$source getMaster] getName]] } {
    set net [[$source findITerm A] getNet]
  } else {
    utl::error FLW 71 "s_axis_tready is driven by [$source getName], not by a register"
  }
}

set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set best "NULL"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set height [[$row getSite] getHeight]
  if { $best == "NULL" || abs($y + $height / 2 - $pin_y) < abs([lindex $best 1] + $height / 2 - $pin_y) } {
    set best [list $row $y $x]
  }
}
lassign $best row y x
# Clear of the row's end cap and tap.
set site_width [[$row getSite] getWidth]
set x [expr { $x + 20 * $site_width }]
$driver setOrient [$row getOrient]
$driver setLocation $x $y
$driver setPlacementStatus FIRM
utl::info FLW 72 "[$driver getName] held beside the s_axis_tready pin at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
