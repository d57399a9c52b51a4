# Run as: SSS_LEVEL=sss_tile SSS_ODB=placed.odb openroad -no_init -exit scripts/check_floorplan.tcl
set level $::env(SSS_LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(SSS_ODB)
set block [ord::get_db_block]
set failures 0

proc verdict {name ok text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Settings as config.mk exports them
proc setting {name} {
  set file [open $::root/flow/$::level/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "flow/$::level/config.mk sets no $name"
  }
  return [string trim $value]
}

# TARGETS
# Tile: the specification's outline and layers, and the pin sides of its floorplan.
set targets(sss_tile) {
  utilization_pct {52 70}
  aspect {1.55 1.65}
  top_layer Metal4
  supply_layer Metal5
  corner_keepout_um 9.6
  sides {
    south {mem_*}
    north {clk lane_* score_* rst_n test_mode scan_en scan_in* scan_out* tile_index*}
    west {west_*}
    east {east_*}
  }
  macros {}
}
set targets(sss_top) {
  utilization_pct {0 100}
  aspect {1.9 2.1}
  top_layer Metal5
  supply_layer TopMetal1
  corner_keepout_um 9.6
  sides {
    west {s_axis_*}
    east {site_* status_*}
    south {clk rst_n test_mode scan_en scan_in* scan_out*}
  }
  macros {
    *u_tile* {R0 MX}
    *u_macro* {R0 MX}
  }
}
array set target $targets($level)

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {$level eq "sss_top"} {
  set aspect [expr {[microns [$die dx]] / double([microns [$die dy]])}]
}
lassign $target(aspect) low high
verdict aspect [expr {$aspect >= $low && $aspect <= $high}] [format "%.3f (%s to %s)" $aspect $low $high]

# The frozen outline, and the outline that the flow derives again from the synthesized logic
set frozen [setting SSS_DIE_AREA]
set drawn [format "0 0 %.2f %.2f" [microns [$die dx]] [microns [$die dy]]]
verdict die_outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs([microns [$die dx]] - [lindex $frozen 2]) < 0.005 \
  && abs([microns [$die dy]] - [lindex $frozen 3]) < 0.005}] "$drawn (frozen $frozen)"
set derived_property [odb::dbDoubleProperty_find $block sss_derived_die_area]
if {$derived_property eq "NULL"} {
  verdict die_derivation 0 "the database holds no derived die area"
} else {
  set derived [$derived_property getValue]
  set frozen_area [expr {[lindex $frozen 2] * [lindex $frozen 3]}]
  set change [expr {100.0 * ($derived - $frozen_area) / $frozen_area}]
  verdict die_derivation [expr {abs($change) <= 5.0}] [format "derived %.0f um2, %+.1f%% of the frozen %.0f um2 (within 5%%)" \
    $derived $change $frozen_area]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
lassign $target(utilization_pct) low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] [format "%.1f%% of the free core (%s to %s)" $utilization $low $high]
if {$level eq "sss_tile"} {
  set starting [setting SSS_UTILIZATION]
  verdict starting_utilization [expr {$starting == 52}] "SSS_UTILIZATION $starting (52)"
}

# PIN SIDES AND KEEP-OUTS
set misplaced {}
set near_corner {}
set unmatched {}
foreach {side patterns} $target(sides) {
  foreach pattern $patterns {
    set found 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr found
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set actual [dict get {0 west 1 east 2 south 3 north} [lindex [lsort -integer -index 0 [list \
        [list [expr {$x - [$die xMin]}] 0] [list [expr {[$die xMax] - $x}] 1] \
        [list [expr {$y - [$die yMin]}] 2] [list [expr {[$die yMax] - $y}] 3]]] 0 1]]
      if {$actual ne $side} {
        lappend misplaced "[$bterm getName] on the $actual edge"
      }
      set along [expr {$side in {north south} ? min($x - [$die xMin], [$die xMax] - $x) : min($y - [$die yMin], [$die yMax] - $y)}]
      if {[microns $along] < [dict get $targets($level) corner_keepout_um]} {
        lappend near_corner [$bterm getName]
      }
    }
    if {!$found} {
      lappend unmatched $pattern
    }
  }
}
verdict pin_side [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict pin_patterns [expr {![llength $unmatched]}] "[llength $unmatched] patterns match no port $unmatched"
verdict corner_keepout [expr {![llength $near_corner]}] "[llength $near_corner] pins within $target(corner_keepout_um) um of a corner [lrange $near_corner 0 4]"

set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set listed 0
  foreach {side patterns} $target(sides) {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set listed 1
      }
    }
  }
  if {!$listed} {
    lappend unlisted [$bterm getName]
  }
}
verdict pin_listed [expr {![llength $unlisted]}] "[llength $unlisted] ports with no planned edge [lrange $unlisted 0 4]"

# HALO HEIGHTS
# A mirrored neighbour sees a pin at the die height less its own height, so every east_out bit
# must sit at the mirror height of the same west_in bit, and every west_out bit of east_in.
if {$level eq "sss_tile"} {
  set height [expr {[$die yMin] + [$die yMax]}]
  set crooked {}
  set pairs 0
  foreach {first second} {east_out west_in west_out east_in} {
    foreach bterm [$block getBTerms] {
      if {![regexp "^${first}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        continue
      }
      incr pairs
      set partner [$block findBTerm "${second}\[$bit\]"]
      if {$partner eq "NULL"} {
        lappend crooked "${second}\[$bit\] missing"
        continue
      }
      set a [$bterm getBBox]
      set b [$partner getBBox]
      if {[$a yMin] + [$a yMax] + [$b yMin] + [$b yMax] != 2 * $height} {
        lappend crooked "[$bterm getName]"
      }
    }
  }
  verdict halo_mirror [expr {$pairs && ![llength $crooked]}] "$pairs pairs, [llength $crooked] halo pins off their mirror height [lrange $crooked 0 4]"
}

# MACROS
set wrong {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr count
  set allowed {}
  foreach {pattern orientations} $target(macros) {
    if {[string match $pattern [$inst getName]]} {
      set allowed $orientations
    }
  }
  if {[$inst getOrient] ni $allowed} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
verdict macros [expr {![llength $wrong]}] "$count macros, [llength $wrong] in an orientation outside the plan [lrange $wrong 0 4]"

# LAYERS
set max_layer [setting MAX_ROUTING_LAYER]
verdict routing_setting [expr {$max_layer eq $target(top_layer)}] "MAX_ROUTING_LAYER $max_layer ($target(top_layer))"
set top_level [[[ord::get_db_tech] findLayer $target(top_layer)] getRoutingLevel]
set high_pins {}
set supply_pins {}
set supply_shapes 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_shapes
        if {[$layer getName] ne $target(supply_layer)} {
          lappend supply_pins "[$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict signal_pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $target(top_layer) [lrange $high_pins 0 4]"
verdict supply_pin_layers [expr {$supply_shapes && ![llength $supply_pins]}] "$supply_shapes supply pin shapes, [llength $supply_pins] supply pin shapes off $target(supply_layer) [lrange [lsort -unique $supply_pins] 0 4]"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict signal_wire_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above $target(top_layer)"

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan data pins (SCD) to its scan_out
# port, through buffers and through a tile's own chain at the top. Every flop must be a scan flop
# on exactly one chain.
# The kind of chain element that an input pin belongs to: a scan flop's SCD, a tile's scan_in, or a buffer.
proc chain_sink {iterm} {
  if {![$iterm isInputSignal]} {
    return ""
  }
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
    return flop
  }
  if {[$master isBlock] && [string match scan_in* $pin]} {
    return block
  }
  if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
    return buffer
  }
  return ""
}

proc chain_step {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    switch -- [chain_sink $iterm] {
      flop {
        return [list flop $inst [[$inst findITerm Q] getNet]]
      }
      block {
        set out [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
        return [list block $inst [[$inst findITerm $out] getNet]]
      }
      buffer {
        lappend buffers $inst
      }
    }
  }
  # A buffer continues the chain only where the net has no scan data pin of its own.
  foreach inst $buffers {
    set out [[$inst findITerm X] getNet]
    if {$out ne "NULL" && [chain_leads $out 8]} {
      return [list buffer $inst $out]
    }
  }
  return {}
}

proc chain_leads {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set kind [chain_sink $iterm]
    if {$kind in {flop block}} {
      return 1
    }
    if {$kind eq "buffer" && $depth > 0 && [chain_leads [[[$iterm getInst] findITerm X] getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    incr plain_flops
  }
}
verdict scan_flops [expr {$plain_flops == 0 && $flops > 0}] "$flops scan flops, $plain_flops registers without scan"

set chained 0
set chains 0
set broken 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set end ""
  for {set guard 0} {$guard < 100000 && $net ne "NULL"} {incr guard} {
    set out_port ""
    foreach other [$net getBTerms] {
      if {[string match scan_out* [$other getName]]} {
        set out_port [$other getName]
      }
    }
    if {$out_port ne ""} {
      set end $out_port
      break
    }
    set step [chain_step $net]
    if {$step eq {}} {
      break
    }
    lassign $step kind inst net
    if {$kind eq "flop"} {
      if {[info exists seen([$inst getName])]} {
        break
      }
      set seen([$inst getName]) 1
      incr length
    }
  }
  if {$end eq ""} {
    incr broken
  }
  incr chained $length
  puts [format "     chain %-12s %6d flops, ends at %s" [$bterm getName] $length [expr {$end eq "" ? "nothing" : $end}]]
}
set expected_chains [expr {$level eq "sss_top" ? 8 : 2}]
verdict scan_chains [expr {$chains == $expected_chains && $broken == 0 && $chained == $flops}] \
  "$chains chains of $expected_chains, $broken broken, $chained of $flops scan flops on a chain"

puts "check_floorplan: $level, $failures failed"
if {$failures} {
  exit 1
}
