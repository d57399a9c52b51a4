set block [ord::get_db_block]

# TILES BY QUERY
# The tiles are ranked from the west, so tiles 0 and 2 are served from the north half and
# tiles 1 and 3 from the south half.
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sss_tile" } {
    lappend tiles [list $inst [[$inst getBBox] xMin]]
  }
}
set tiles [lmap item [lsort -integer -index 1 $tiles] { lindex $item 0 }]
if { [llength $tiles] != 4 } {
  utl::error FLW 40 "expected four sss_tile instances, found [llength $tiles]"
}

# REGISTERS ON TILE INPUTS
# Every flop whose output drives an input pin of one tile only gets a target beside that pin.
# The reset register, which reaches all four, is left to the placer. A pin on the north or
# south edge is served straight across its edge. A halo pin on a side edge faces a channel,
# which has no rows, so its register goes to the channel's end on the tile's served side.
set registers {}
foreach tile $tiles index { 0 1 2 3 } {
  set box [$tile getBBox]
  set served_north [expr { $index % 2 == 0 }]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver "NULL"
    set tile_pins 0
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
      if { [[[$other getInst] getMaster] isBlock] && [$other isInputSignal] } {
        incr tile_pins
      }
    }
    if { $tile_pins > 1 } {
      continue
    }
    if { $driver == "NULL" || ![[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) } {
      set edge_y [$box yMax]
      set side north
    } else {
      set edge_y [$box yMin]
      set side south
    }
    set on_side_edge [expr { min(abs($pin_x - [$box xMin]), abs($pin_x - [$box xMax])) < \
      min(abs($pin_y - [$box yMin]), abs($pin_y - [$box yMax])) }]
    if { $on_side_edge } {
      set edge_y [expr { $served_north ? [$box yMax] : [$box yMin] }]
      set side [expr { $served_north ? "north" : "south" }]
    }
    lappend registers [list $driver $pin_x $edge_y $side]
  }
}
set registers [lsort -unique -index 0 $registers]

# FREE ROW SPANS
# Each row is split into the spans that no hard placement blockage covers.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend blockages [$blockage getBBox]
  }
}

set spans {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set right [expr { $x + [$row getSiteCount] * $site_width }]
  set cuts {}
  foreach box $blockages {
    if { [$box yMin] < $y + $row_height && [$box yMax] > $y && [$box xMax] > $x && [$box xMin] < $right } {
      lappend cuts [list [$box xMin] [$box xMax]]
    }
  }
  set start $x
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    set low [expr { $x + (($low - $x) / $site_width) * $site_width }]
    if { $low > $start } {
      lappend spans [list $y [$row getOrient] $x $start $low]
    }
    set start [expr { max($start, $x + (($high - $x + $site_width - 1) / $site_width) * $site_width) }]
  }
  if { $right > $start } {
    lappend spans [list $y [$row getOrient] $x $start $right]
  }
}

# LEGALIZE
# Registers are taken in order of their targets along x and each goes to the free place
# nearest its target. A placed register splits the span that it lands in.
set placed 0
foreach item [lsort -integer -index 1 $registers] {
  lassign $item inst target_x edge_y side
  set width [[$inst getMaster] getWidth]
  set target_y [expr { $side == "north" ? $edge_y + $row_height : $edge_y - 2 * $row_height }]
  set best_cost -1
  set span_index 0
  foreach span $spans {
    lassign $span y orient origin low high
    if { $high - $low >= $width && ($side == "north" ? $y >= $edge_y : $y < $edge_y) } {
      set x [expr { min(max($target_x - $width / 2, $low), $high - $width) }]
      set x [expr { $origin + (($x - $origin) / $site_width) * $site_width }]
      if { $x < $low } {
        incr x $site_width
      }
      set cost [expr { abs($x + $width / 2 - $target_x) + abs($y - $target_y) }]
      if { $x + $width <= $high && ($best_cost < 0 || $cost < $best_cost) } {
        set best_cost $cost
        set best [list $span_index $x $y $orient]
      }
    }
    incr span_index
  }
  if { $best_cost < 0 } {
    utl::error FLW 41 "no free row for [$inst getName]"
  }
  lassign $best span_index x y orient
  lassign [lindex $spans $span_index] row_y row_orient origin low high
  set spans [lreplace $spans $span_index $span_index]
  if { $x > $low } {
    lappend spans [list $row_y $row_orient $origin $low $x]
  }
  if { $high > $x + $width } {
    lappend spans [list $row_y $row_orient $origin [expr { $x + $width }] $high]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr placed
}
utl::info FLW 42 "$placed registers placed beside the tile input pins they drive"
