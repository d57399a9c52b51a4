source [file join [file dirname [file normalize [info script]]] .. common clock_gates.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# TILE CLOCK PINS
# Taken off the tree, since the tree builder would hold every top register back to the farthest
# tile pin plus the tile's own insertion. clock_trunk.tcl feeds them after the tree.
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

# STREAM PORT REGISTERS
# Kept out of the west region's tree, since their 1.5 ns insertion leaves no room for it
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set stream_paths [find_timing_paths -from $stream_inputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set stream_cells {}
foreach path $stream_paths {
  lappend stream_cells [get_cells -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [get_ports s_axis_tready] -path_delay max] {
  lappend stream_cells [get_cells -of_objects [get_property $path startpoint]]
}
array set stream_insts {}
foreach cell $stream_cells {
  set stream_insts([sta::sta_to_db_inst $cell]) 1
}

proc drives_stream { inst } {
  upvar stream_insts stream_insts
  if { [info exists stream_insts($inst)] } {
    return 1
  }
  set output [$inst findITerm GCLK]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] && [info exists stream_insts([$iterm getInst])] } {
      return 1
    }
  }
  return 0
}

# CLOCK REGIONS
# West region, each tile column in a north and a south half, and the east region in four parts.
# The tree builder works inside a region only, so that it does not balance gates against free
# registers with chains of delay buffers.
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
set stream_sinks {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [drives_stream [$iterm getInst]] } {
    lappend stream_sinks $iterm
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

# STREAM REGIONS
# Clones of 4 registers, grouped by 8 along the column, each group with its own region buffer.
# Free registers are grouped apart, because they miss the gate's delay.
set stream_clones 0
foreach iterm $stream_sinks {
  set gate [$iterm getInst]
  if { [[$gate getMaster] getName] != $gate_master_name } {
    continue
  }
  set groups [split_group [gate_sinks [[$gate findITerm GCLK] getNet]] 4 $span_limit]
  move_to_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    set clone [clone_gate $gate "[$gate getName]_stream[incr index]" $group]
    lappend stream_sinks [$clone findITerm CLK]
    incr stream_clones
  }
}

set gated_sinks {}
set free_sinks {}
foreach iterm $stream_sinks {
  if { [[[$iterm getInst] getMaster] getName] == $gate_master_name } {
    lappend gated_sinks $iterm
  } else {
    lappend free_sinks $iterm
  }
}
# Free registers within the gates' span too, or a far one shares the ready register's clock net
# and breaks its pin slew.
set stream_groups {}
if { [llength $gated_sinks] } {
  lappend stream_groups {*}[split_group $gated_sinks 8 [$core dy]]
}
if { [llength $free_sinks] } {
  lappend stream_groups {*}[split_group $free_sinks 8 $span_limit]
}
set stream_regions 0
foreach group $stream_groups {
  set name "clock_region_stream_[incr stream_regions]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  move_to_centre $buffer $group
  utl::info FLW 61 [format "%-20s %4d sinks" $name [llength $group]]
}
utl::info FLW 65 \
  "[llength $stream_sinks] stream sinks ($stream_clones gate clones added) in $stream_regions regions"

# ENABLE REPAIR
global_connect
estimate_parasitics -placement
repair_design

# TREE SETTINGS
# Clusters of 8, the fanout limit of the kit's Liberty. Below each region's root the tree takes
# sg13g2_buf_8, which saved 1.49 mW at the top with timing and clocks met (run T2, power_05).
set ::env(CTS_ARGS) [list -clk_nets $region_nets -no_insertion_delay -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 -distance_between_buffers 200 -buf_list sg13g2_buf_8 \
  -root_buf sg13g2_buf_16]
