# LEVEL
set block [ord::get_db_block]
set level $::env(SSS_SCAN_LEVEL)
if {$level ni {tile top}} {
  utl::error FLW 130 "scan_stitch: SSS_SCAN_LEVEL must be tile or top, not $level"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_xy {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 131 "scan_stitch: no port $name"
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    utl::error FLW 132 "scan_stitch: port $name has no place"
  }
  return [list [microns $x] [microns $y]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc distance {x0 y0 x1 y1} {
  return [expr {hypot($x1 - $x0, $y1 - $y0)}]
}

# HELPERS
# Snake order ending towards the end point
proc snake {items axis end_x end_y} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set across [expr {$axis eq "x" ? 1 : 2}]
  set along [expr {$axis eq "x" ? 2 : 1}]
  set low_across [lindex [lsort -real -index $across $items] 0 $across]
  set high_across [lindex [lsort -real -index $across $items] end $across]
  set low_along [lindex [lsort -real -index $along $items] 0 $along]
  set high_along [lindex [lsort -real -index $along $items] end $along]
  set span_across [expr {max($high_across - $low_across, 1.0)}]
  set span_along [expr {max($high_along - $low_along, 1.0)}]
  set passes [expr {max(1, int(round(sqrt($count * $span_across / $span_along))))}]

  set end_across [expr {$axis eq "x" ? $end_x : $end_y}]
  set end_along [expr {$axis eq "x" ? $end_y : $end_x}]
  set sorted [lsort -real -index $across $items]
  if {abs($end_across - $low_across) < abs($end_across - $high_across)} {
    set sorted [lreverse $sorted]
  }
  set last_rising [expr {$end_along >= ($low_along + $high_along) / 2.0}]

  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set slice [lrange $sorted [expr {$pass * $count / $passes}] [expr {($pass + 1) * $count / $passes - 1}]]
    set rising [expr {(($passes - 1 - $pass) % 2 == 0) == $last_rising}]
    lappend order {*}[lsort -real [expr {$rising ? "-increasing" : "-decreasing"}] -index $along $slice]
  }
  return [lmap item $order {lindex $item 0}]
}

# A chain must not end on a reset register, which sign-off may take for a synchronizer's first
# stage.
proc keep_reset_off_end {insts} {
  set end [expr {[llength $insts] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![string match *u_reset/* [[lindex $insts $index] getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $end} {
    return $insts
  }
  set last [lindex $insts $index]
  return [linsert [lreplace $insts $index $index] end $last]
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Tie release
proc release_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

proc connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    release_tie $old
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

# Stitch in order
proc stitch {insts input_net} {
  set net $input_net
  foreach inst $insts {
    connect_input [$inst findITerm SCD] $net
    set net [q_net $inst]
  }
  return $net
}

# The port keeps its own net, driven through a buffer, so the netlist names the port.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  release_tie $port_net
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_[regsub -all {\W} $name {}]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

proc flop_items {insts} {
  return [lmap inst $insts {list $inst {*}[center $inst]}]
}

# SCAN FLOPS
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lappend flops $inst
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {![llength $flops]} {
  utl::error FLW 133 "scan_stitch: no scan flops, so scan_replace.tcl has not run"
}

# CLOCK EDGES
# Every flop must take the rising edge of clk, directly or through a clock gate, so that the
# chains need no lockup latch. An inverter or a second clock on the way stops the flow.
set roots {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      lappend roots [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 134 "scan_stitch: clock of [$inst getName] has no driver"
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      utl::error FLW 135 "scan_stitch: clock of [$inst getName] passes $master_name, which needs a lockup latch"
    }
  }
}
set roots [lsort -unique $roots]
if {$roots ne "clk"} {
  utl::error FLW 136 "scan_stitch: flops are clocked from $roots, not clk alone"
}

# TRIAL PLACEMENT
# The floorplan places every pin, so ORFS skips its placement without IOs and the cells have
# no location yet. A placement for wirelength alone gives them one. The timing-driven
# placement that follows starts again from the centre, with the chains in the netlist.
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set chain_report {}

# TILE CHAINS
if {$level eq "tile"} {
  set sorted [lsort -real -index 1 [flop_items $flops]]
  set half [expr {([llength $sorted] + 1) / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  foreach chain {0 1} {
    set order [keep_reset_off_end [snake [lindex $groups $chain] x {*}[port_xy "scan_out\[$chain\]"]]]
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    drive_port "scan_out\[$chain\]" [stitch $order $input_net]
    lappend chain_report [list $chain [llength $order] 0 [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# TOP CHAINS
# Each chain ends in a tail of the top's own flops, which keeps scan_out on a top register in
# functional mode.
if {$level eq "top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
      lappend tiles [list $inst {*}[center $inst]]
    }
  }
  set tiles [lmap item [lsort -real -index 1 $tiles] {lindex $item 0}]
  set chains [expr {2 * [llength $tiles]}]
  set tail_length 4

  # Pools: tails nearest the scan_out pins, then one head each nearest the scan_in pins
  set out_x 0.0
  set out_y 0.0
  set in_x 0.0
  set in_y 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [port_xy "scan_out\[$chain\]"] x y
    set out_x [expr {$out_x + $x / $chains}]
    set out_y [expr {$out_y + $y / $chains}]
    lassign [port_xy "scan_in\[$chain\]"] x y
    set in_x [expr {$in_x + $x / $chains}]
    set in_y [expr {$in_y + $y / $chains}]
  }
  set items {}
  foreach item [flop_items $flops] {
    lassign $item inst x y
    lappend items [list $inst $x $y [distance $x $y $out_x $out_y]]
  }
  set items [lsort -real -index 3 $items]
  set tail_pool [lrange $items 0 [expr {$chains * $tail_length - 1}]]
  set items [lrange $items [expr {$chains * $tail_length}] end]
  set items [lsort -real -index 3 [lmap item $items {
    lassign $item inst x y
    list $inst $x $y [distance $x $y $in_x $in_y]
  }]]
  set head_pool [lrange $items 0 [expr {$chains - 1}]]
  set body_pool [lsort -real -index 1 [lrange $items $chains end]]

  # Heads and tails go to the chains in the order of their pins along the edge
  set by_in {}
  set by_out {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend by_in [list $chain [lindex [port_xy "scan_in\[$chain\]"] 0]]
    lappend by_out [list $chain [lindex [port_xy "scan_out\[$chain\]"] 0]]
  }
  set by_in [lsort -real -index 1 $by_in]
  set by_out [lsort -real -index 1 $by_out]
  set head_pool [lsort -real -index 1 $head_pool]
  set tail_pool [lsort -real -index 1 $tail_pool]
  for {set rank 0} {$rank < $chains} {incr rank} {
    set head([lindex $by_in $rank 0]) [lindex $head_pool $rank 0]
    set tail([lindex $by_out $rank 0]) [lrange $tail_pool [expr {$rank * $tail_length}] [expr {($rank + 1) * $tail_length - 1}]]
  }

  set body_count [llength $body_pool]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set tile [lindex $tiles [expr {$chain / 2}]]
    set port [expr {$chain % 2}]
    set tile_in [$tile findITerm "scan_in\[$port\]"]
    set tile_out [$tile findITerm "scan_out\[$port\]"]

    # Segment into the tile
    set slab [lrange $body_pool [expr {$chain * $body_count / $chains}] [expr {($chain + 1) * $body_count / $chains - 1}]]
    set order [list $head($chain) {*}[snake $slab y {*}[pin_xy $tile_in]]]
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    connect_input $tile_in [stitch $order $input_net]

    # Segment out of the tile
    lassign [port_xy "scan_out\[$chain\]"] x y
    set ending [lsort -real -decreasing -index 1 [lmap item $tail($chain) {
      lassign $item inst item_x item_y
      list $inst [distance $item_x $item_y $x $y]
    }]]
    set ending [keep_reset_off_end [lmap item $ending {lindex $item 0}]]
    set tile_net [odb::dbNet_create $block "scan_chain_${chain}_tile"]
    if {[$tile_out getNet] ne "NULL"} {
      connect_input $tile_out $tile_net
    } else {
      $tile_out connect $tile_net
    }
    drive_port "scan_out\[$chain\]" [stitch $ending $tile_net]
    lappend chain_report [list $chain [llength $order] [llength $ending] [[lindex $order 0] getName] [[lindex $ending end] getName]]
  }
}

# Supplies of the new buffers
global_connect

# REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-12s %-12s %-56s %s" chain before_tile after_tile first last]
foreach row $chain_report {
  puts $report [format "%-6s %-12s %-12s %-56s %s" {*}$row]
}
close $report
puts "scan_stitch: [llength $flops] flops in [llength $chain_report] chains, all on the rising edge of clk"
foreach row $chain_report {
  puts "scan_stitch: chain [lindex $row 0] holds [lindex $row 1] + [lindex $row 2] own flops"
}
