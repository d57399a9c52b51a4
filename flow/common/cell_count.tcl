read_db $::env(SSS_ODB)
set block [ord::get_db_block]

# CLASSIFY
# The ABC buffers, which the floorplan step removes, and the tie cells are not logic cells.
set all_cells 0
set buffer_cells 0
set tie_cells 0
set flops 0
set clock_gates 0
set logic_area 0.0
array set module_cells {}
array set module_area {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr all_cells
  if {[string match sg13g2_buf_* $name]} {
    incr buffer_cells
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    incr tie_cells
    continue
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    incr flops
  }
  if {[string match sg13g2_*lgcp_* $name]} {
    incr clock_gates
  }
  set logic_area [expr {$logic_area + $area}]

  # Two hierarchy levels
  set path [split [$inst getName] "/."]
  foreach depth {1 2} {
    if {[llength $path] <= $depth} {
      set key "(own cells)"
      if {$depth == 2} {
        break
      }
    } else {
      set key [join [lrange $path 0 [expr {$depth - 1}]] "/"]
    }
    if {![info exists module_cells($key)]} {
      set module_cells($key) 0
      set module_area($key) 0.0
    }
    incr module_cells($key)
    set module_area($key) [expr {$module_area($key) + $area}]
  }
}

# REPORT
set logic_cells [expr {$all_cells - $buffer_cells - $tie_cells}]
set report [open $::env(SSS_REPORT) w]
puts $report "design           [$block getName]"
puts $report "all_cells        $all_cells"
puts $report "logic_cells      $logic_cells"
puts $report "abc_buffers      $buffer_cells"
puts $report "tie_cells        $tie_cells"
puts $report "flops            $flops"
puts $report "clock_gates      $clock_gates"
puts $report [format "logic_area_um2   %.0f" $logic_area]
puts $report ""
puts $report [format "%-44s %8s %12s %7s" instance cells area_um2 share]
foreach key [lsort [array names module_cells]] {
  puts $report [format "%-44s %8d %12.0f %6.1f%%" $key $module_cells($key) $module_area($key) \
    [expr {100.0 * $module_area($key) / $logic_area}]]
}
close $report
puts "Cell counts written to $::env(SSS_REPORT)"
