source [file join [file dirname [file normalize [info script]]] .. common clock_gates.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# TILE CLOCK PINS
# The tile views give each clk pin the tile's own insertion delay (1.26 to 1.66 ns at the slow
# corner so far). The tree builder would then hold every top register back until the farthest
# tile pin plus that delay, about 5 ns. The tiles are taken off the tree here, and
# clock_trunk.tcl feeds them from clk after it, so that the tile registers follow the top's by
# the step of the plan.
set ::tile_clock_pins {}
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sss_tile" } {
    continue
  }
  lappend tiles [list $inst [[$inst getBBox] xMin]]
  set iterm [$inst findITerm clk]
  lappend ::tile_clock_pins [$inst getName]
  $iterm disconnect
}
set tiles [lmap item [lsort -integer -index 1 $tiles] { lindex $item 0 }]
utl::info FLW 60 "[llength $::tile_clock_pins] tile clk pins held off the clock tree"

# CLOCK REGIONS
# The tree builder balanced the cloned gates against the free registers with chains of delay
# buffers and reached 4 to 6 ns. The sinks are split here into regions of the floorplan instead:
# the west region and each tile's column, each in a north and a south half, and the east region
# in four parts, since it holds most of the registers. A buffer at the centre of each region's
# sinks drives them, the tree builder makes a tree inside each region only, and clock_trunk.tcl
# buffers the trunk from clk to the region buffers. A gate drives its registers directly.
set core [$block getCoreArea]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set channel [expr { [[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMax] }]
set column_edges [list [$core xMin]]
foreach tile $tiles {
  lappend column_edges [expr { [[$tile getBBox] xMin] - $channel / 2 }]
}
lset column_edges 1 [[[lindex $tiles 0] getBBox] xMin]
lappend column_edges [[[lindex $tiles end] getBBox] xMax] [$core xMax]
set east_column [expr { [llength $column_edges] - 2 }]
set east_rows 4

proc region_of { x y edges middle east_column east_rows core } {
  set column 0
  while { $column < $east_column && $x >= [lindex $edges [expr { $column + 1 }]] } {
    incr column
  }
  if { $column == $east_column } {
    set row [expr { int(($y - [$core yMin]) * $east_rows / double([$core dy])) }]
    return "e[expr { min(max($row, 0), $east_rows - 1) }]"
  }
  return "c${column}[expr { $y < $middle ? "s" : "n" }]"
}

array set region_sinks {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend region_sinks([region_of $x $y $column_edges $middle_y $east_column $east_rows $core]) $iterm
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set region_nets {}
foreach region [lsort [array names region_sinks]] {
  set sinks $region_sinks($region)
  set x_total 0
  set y_total 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr x_total $x
    incr y_total $y
  }
  set name "clock_region_$region"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  # A net named like its buffer makes the SPEF reader take the net's nodes for the buffer's
  # pins (STA-1652), so the nets carry a suffix.
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr { $x_total / [llength $sinks] }] [expr { $y_total / [llength $sinks] }]
  $buffer setPlacementStatus PLACED
  lappend region_nets [$net getName]
  utl::info FLW 61 [format "%-20s %4d sinks" $name [llength $sinks]]
}
global_connect

# The flow takes its tree settings from CTS_ARGS once this hook has run. The fanout limit of
# the kit's Liberty binds the tree, so the clusters stay at 8.
set ::env(CTS_ARGS) [list -clk_nets $region_nets -no_insertion_delay -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 -distance_between_buffers 200]
