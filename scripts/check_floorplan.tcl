set level $::env(SSS_LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/mapping_table.tcl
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
# Tile: the specification's outline and layers, the pin sides of its floorplan, and the spare
# groups in each region.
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
  spare_groups {core 24}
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
  spare_groups {
    west 8 east 18 band0 3 band1 3 band2 3 band3 3
    bay0 6 bay1 8 bay2 8 bay3 6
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

# Signal wiring is read with the wire decoder. A path, junction or rectangle names its own layer,
# while a via carries the path on to another layer without naming it, so the top layer of each
# via is read as well.
set decoder [odb::dbWireDecoder]
set layer_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]
set wired 0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin $wire
  for {set code [$decoder next]} {$code != $::odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
    if {$code == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$code in $layer_codes} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high_nets "[$net getName] on [$layer getName]"
      break
    }
  }
}
if {$wired} {
  set text "$wired routed signal nets, [llength $high_nets] with wires above $target(top_layer) [lrange $high_nets 0 2]"
} else {
  set text "no signal net is routed yet, so there is no wire to hold to $target(top_layer)"
}
verdict signal_wire_layers [expr {![llength $high_nets]}] $text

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
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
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

# SPARE CELLS
# Groups are found by instance name (spare_NN_ROLE) and judged by their masters, nets and places.
set spare_roles {
  flop sg13g2_sdfrbpq_1
  gate sg13g2_slgcp_1
  delay sg13g2_dlygate4sd3_1
  buf sg13g2_buf_4
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
  inv_a sg13g2_inv_1
  inv_b sg13g2_inv_1
  nand2_a sg13g2_nand2_1
  nand2_b sg13g2_nand2_1
  nor2_a sg13g2_nor2_1
  nor2_b sg13g2_nor2_1
}
set spare_reach 150.0
set group_spread 20.0
set halo_x 1.92
set halo_y 3.78

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
}

proc port_driven {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# The net that a net is buffered from, after repair
proc unbuffered {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set drivers [net_drivers $net]
    if {[port_driven $net] || [llength $drivers] != 1} {
      return $net
    }
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# A clock pin must reach the clk port through the tree's buffers, inverters and clock gates.
proc reaches_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return 0
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return 0
    }
  }
  return 0
}

proc tie_driven {net} {
  foreach driver [net_drivers $net] {
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}

# USED SPARE CELLS
# An ECO database comes with its mapping table (SSS_SPARE_USED) of instance, pin and net, with "-"
# for a pin left open. A pin that the table names is held to the table in place of the spare
# rule, and a used cell may be free of dont_touch. The ECO edits the tie nets of a group that it
# uses, so those nets may lose dont_touch as well. Names in the database escape brackets, and
# names in the table do not.
proc plain_name {object} {
  return [string map {\\[ [ \\] ]} [$object getName]]
}

proc mapped {inst pin} {
  return [dict exists $::mapping [list [plain_name $inst] $pin]]
}

set mapping {}
set mapping_faults {}
set used {}
if {[info exists ::env(SSS_SPARE_USED)]} {
  if {[catch {read_mapping_table $::env(SSS_SPARE_USED) mapping_faults} mapping]} {
    set mapping {}
    lappend mapping_faults "cannot read $::env(SSS_SPARE_USED)"
  }
  foreach key [dict keys $mapping] {
    set name [lindex $key 0]
    if {[regexp {^(spare_\d+)_(\w+)$} $name -> group role] && [dict exists $groups $group $role]} {
      dict set used $name $group
    }
  }
}
set used_groups [lsort -unique [dict values $used]]

# GROUPS AND REGIONS
# A complete group holds every role with its master, placed, and no cell centre farther than
# group_spread from the centre of the group's bounding box.
set complete {}
set incomplete {}
set group_boxes {}
dict for {group members} $groups {
  set faults {}
  foreach {role master} $spare_roles {
    if {![dict exists $members $role]} {
      lappend faults "no $role"
    } elseif {[[[dict get $members $role] getMaster] getName] ne $master} {
      lappend faults "$role is [[[dict get $members $role] getMaster] getName]"
    }
  }
  set box {}
  dict for {role inst} $members {
    if {![dict exists $spare_roles $role]} {
      lappend faults "extra cell $role"
    }
    if {![$inst isPlaced]} {
      lappend faults "$role unplaced"
      continue
    }
    set cell [box_microns [$inst getBBox]]
    if {$box eq {}} {
      set box $cell
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [lindex $cell 0])}] [expr {min($y1, [lindex $cell 1])}] \
        [expr {max($x2, [lindex $cell 2])}] [expr {max($y2, [lindex $cell 3])}]]
    }
  }
  if {$box eq {}} {
    lappend incomplete "$group ([join $faults {, }])"
    continue
  }
  dict set group_boxes $group $box
  lassign $box x1 y1 x2 y2
  set centre_x [expr {($x1 + $x2) / 2}]
  set centre_y [expr {($y1 + $y2) / 2}]
  dict for {role inst} $members {
    if {[$inst isPlaced]} {
      lassign [box_microns [$inst getBBox]] cx1 cy1 cx2 cy2
      if {hypot(($cx1 + $cx2) / 2 - $centre_x, ($cy1 + $cy2) / 2 - $centre_y) > $group_spread} {
        lappend faults "$role beyond $group_spread um"
      }
    }
  }
  if {[llength $faults]} {
    lappend incomplete "$group ([join $faults {, }])"
  } else {
    dict set complete $group [list $centre_x $centre_y]
  }
}

# At the top, a group left or right of the tile row is west or east. Between an SRAM and the tile
# row, within the SRAM's x span, it is that SRAM's band. Any other place above or below the row is
# the bay of the tile nearest in x. SRAMs and tiles are numbered by x.
proc outlines {master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend boxes [box_microns [$inst getBBox]]
    }
  }
  return [lsort -real -index 0 $boxes]
}

set tiles [outlines sss_tile]
set srams [outlines RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $tiles]} {
  set row_x1 [lindex $tiles 0 0]
  set row_x2 [lindex $tiles end 2]
  set row_y1 [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 1}]]
  set row_y2 [tcl::mathfunc::max {*}[lmap tile $tiles {lindex $tile 3}]]
}

proc region_of {x y} {
  if {![llength $::tiles]} {
    return core
  }
  if {$x < $::row_x1} {
    return west
  }
  if {$x > $::row_x2} {
    return east
  }
  if {$y >= $::row_y1 && $y <= $::row_y2} {
    foreach tile $::tiles {
      if {$x >= [lindex $tile 0] && $x <= [lindex $tile 2]} {
        return macro
      }
    }
    return channel
  }
  foreach sram $::srams index {0 1 2 3} {
    lassign $sram x1 y1 x2 y2
    if {$x < $x1 || $x > $x2} {
      continue
    }
    if {$y >= $y1 && $y <= $y2} {
      return macro
    }
    if {($y2 <= $::row_y1 && $y > $y2 && $y < $::row_y1) || ($y1 >= $::row_y2 && $y < $y1 && $y > $::row_y2)} {
      return band$index
    }
  }
  set nearest 0
  foreach tile $::tiles index {0 1 2 3} {
    set gap [expr {abs(([lindex $tile 0] + [lindex $tile 2]) / 2 - $x)}]
    if {$index == 0 || $gap < $best} {
      set best $gap
      set nearest $index
    }
  }
  return bay$nearest
}

set found {}
dict for {group box} $group_boxes {
  lassign $box x1 y1 x2 y2
  dict lappend found [region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] $group
}
set miscounted {}
dict for {region expected} $target(spare_groups) {
  set count [expr {[dict exists $found $region] ? [llength [dict get $found $region]] : 0}]
  puts [format "     spare region %-8s %3d groups of %3d" $region $count $expected]
  if {$count != $expected} {
    lappend miscounted $region
  }
}
dict for {region members} $found {
  if {![dict exists $target(spare_groups) $region]} {
    puts [format "     spare region %-8s %3d groups, none planned %s" $region [llength $members] [lrange $members 0 4]]
    lappend miscounted $region
  }
}
set planned [tcl::mathop::+ {*}[dict values $target(spare_groups)]]
verdict spare_groups [expr {[dict size $groups] && ![llength $miscounted] && ![llength $incomplete]}] \
  "[dict size $groups] groups of $planned, [dict size $complete] complete, [llength $incomplete] incomplete,\
  [llength $miscounted] regions off their count [concat $miscounted [lrange $incomplete 0 2]]"

# SPARE GATES
# Every input on the group's tie-low, every output open, and dont_touch on the gates, the tie
# cells and both tie nets. A tie net carries pins of its own group alone, and those that the
# mapping table puts on it.
set gates 0
set used_gates 0
set untied {}
set driving {}
set touchable {}
set tie_faults {}
dict for {group members} $groups {
  set low_net NULL
  foreach {role pin} {tielo L_LO tiehi L_HI} {
    if {![dict exists $members $role]} {
      continue
    }
    set inst [dict get $members $role]
    if {![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
    set net [[$inst findITerm $pin] getNet]
    if {$role eq "tielo"} {
      set low_net $net
    }
    if {$net eq "NULL"} {
      lappend tie_faults "[$inst getName] drives nothing"
      continue
    }
    if {![$net isDoNotTouch] && $group ni $used_groups} {
      lappend tie_faults "[$net getName] without dont_touch"
    }
    if {[llength [$net getBTerms]] || [llength [net_drivers $net]] != 1} {
      lappend tie_faults "[$net getName] with another driver or a port"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match ${group}_* [$inst getName]] && ![mapped $inst [[$iterm getMTerm] getName]]} {
        lappend tie_faults "[$net getName] reaches [$inst getName]"
      }
    }
  }
  dict for {role inst} $members {
    if {$role in {flop gate tielo tiehi}} {
      continue
    }
    incr gates
    if {[dict exists $used [$inst getName]]} {
      incr used_gates
    } elseif {![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[mapped $inst [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && ($low_net eq "NULL" || [$iterm getNet] ne $low_net)} {
        lappend untied "$pin on [net_name [$iterm getNet]]"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend driving "$pin drives [[$iterm getNet] getName]"
      }
    }
  }
}
set gate_faults [concat $untied $driving $touchable $tie_faults]
verdict spare_gates [expr {$gates && ![llength $gate_faults]}] \
  "$gates gates ($used_gates used), [llength $untied] inputs off the tie-low, [llength $driving] outputs connected,\
  [llength $touchable] cells without dont_touch, [llength $tie_faults] tie net faults [lrange $gate_faults 0 2]"

# SPARE FLOPS AND THEIR CLOCK GATES
# The flop takes D from its group's tie-low, its clock from its group's gate alone, the reset of
# the functional flops and the scan enable, and sits on a chain. The gate has GATE on the
# tie-high, SCE on the scan enable and a clock from clk. Neither is dont_touch, since the tree
# builder must drive them. A used flop or gate keeps this rule on the pins that the table does
# not name.
set reset_sources {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL" && ![info exists reset_seen([$net getName])]} {
      set reset_seen([$net getName]) 1
      dict set reset_sources [[unbuffered $net] getName] 1
    }
  }
}
set scan_enable [$block findBTerm scan_en]
set scan_enable [expr {$scan_enable eq "NULL" ? "NULL" : [$scan_enable getNet]}]

set pairs 0
set used_flops 0
set flop_faults {}
dict for {group members} $groups {
  if {![dict exists $members flop] || ![dict exists $members gate]} {
    lappend flop_faults "$group has no flop or gate"
    continue
  }
  incr pairs
  set flop [dict get $members flop]
  set gate [dict get $members gate]
  set low_net [expr {[dict exists $members tielo] ? [[[dict get $members tielo] findITerm L_LO] getNet] : "NULL"}]
  set high_net [expr {[dict exists $members tiehi] ? [[[dict get $members tiehi] findITerm L_HI] getNet] : "NULL"}]
  if {[dict exists $used [$flop getName]]} {
    incr used_flops
  }

  set net [[$flop findITerm D] getNet]
  if {![mapped $flop D] && ($net eq "NULL" || $net ne $low_net)} {
    lappend flop_faults "[$flop getName]/D on [net_name $net]"
  }
  set net [[$flop findITerm CLK] getNet]
  if {![mapped $flop CLK] && ($net eq "NULL" || [port_driven $net] || [net_drivers $net] ne [list [$gate findITerm GCLK]])} {
    lappend flop_faults "[$flop getName]/CLK on [net_name $net], not its gate's GCLK alone"
  }
  set net [[$flop findITerm RESET_B] getNet]
  if {![mapped $flop RESET_B] && ($net eq "NULL" || !([port_driven $net] || [llength [net_drivers $net]])
      || [tie_driven $net] || ![dict exists $reset_sources [[unbuffered $net] getName]])} {
    lappend flop_faults "[$flop getName]/RESET_B on [net_name $net], not the functional reset"
  }
  foreach inst [list $flop $gate] {
    set net [[$inst findITerm SCE] getNet]
    if {![mapped $inst SCE] && ($net eq "NULL" || $scan_enable eq "NULL" || [unbuffered $net] ne $scan_enable)} {
      lappend flop_faults "[$inst getName]/SCE on [net_name $net], not scan_en"
    }
    if {[$inst isDoNotTouch]} {
      lappend flop_faults "[$inst getName] dont_touch"
    }
  }
  if {![info exists seen([$flop getName])]} {
    lappend flop_faults "[$flop getName] on no chain"
  }
  set net [[$gate findITerm GATE] getNet]
  if {![mapped $gate GATE] && ($net eq "NULL" || $net ne $high_net)} {
    lappend flop_faults "[$gate getName]/GATE on [net_name $net]"
  }
  set net [[$gate findITerm CLK] getNet]
  if {![mapped $gate CLK] && ($net eq "NULL" || [tie_driven $net] || ![reaches_clock $net])} {
    lappend flop_faults "[$gate getName]/CLK on [net_name $net], which does not reach clk"
  }
}
verdict spare_flops [expr {$pairs && ![llength $flop_faults]}] \
  "$pairs flops with their gates ($used_flops used), [llength $flop_faults] faults [lrange $flop_faults 0 2]"

# USED SPARE PINS
# Every pin of the mapping table on its net, or open for "-".
if {[info exists ::env(SSS_SPARE_USED)]} {
  set off_table {}
  dict for {key net} $mapping {
    lassign $key name pin
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      lappend off_table "no instance $name"
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend off_table "$name has no pin $pin"
      continue
    }
    set actual [expr {[$iterm getNet] eq "NULL" ? "-" : [plain_name [$iterm getNet]]}]
    if {$actual ne $net} {
      lappend off_table "$name/$pin on [expr {$actual eq "-" ? "nothing" : $actual}], not [expr {$net eq "-" ? "open" : $net}]"
    }
  }
  set used_faults [concat $mapping_faults $off_table]
  verdict spare_used [expr {[dict size $mapping] && ![llength $used_faults]}] \
    "[dict size $used] cells used in [llength $used_groups] groups, [dict size $mapping] pins in the table,\
    [llength $used_faults] faults [lrange $used_faults 0 2]"
}

# DISTANCE
# Every standard cell but fill and decap (both CORE SPACER), spares included, within spare_reach
# of a complete group's centre.
# Group centres are kept in square buckets of that size, so a cell looks at its own bucket and
# the eight around it. Global placement can leave a cell over a macro or in a channel, far from
# any group until detailed placement moves it, so such cells are counted apart in the text.
set channels {}
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
  lappend channels [list [lindex $left 2] $row_y1 [lindex $right 0] $row_y2]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_boxes [$inst getName] [box_microns [$inst getBBox]]
  }
}
set blocked_areas [concat $channels [dict values $macro_boxes]]

set buckets {}
dict for {group centre} $complete {
  lassign $centre x y
  dict lappend buckets [expr {int(floor($x / $spare_reach))}],[expr {int(floor($y / $spare_reach))}] $centre
}
set measured 0
set beyond 0
set beyond_blocked 0
set unplaced 0
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr measured
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set column [expr {int(floor($x / $spare_reach))}]
  set row [expr {int(floor($y / $spare_reach))}]
  set nearest inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[dict exists $buckets $key]} {
        foreach centre [dict get $buckets $key] {
          set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
      }
    }
  }
  if {$nearest > $spare_reach} {
    incr beyond
    foreach area $blocked_areas {
      if {[boxes_overlap [list $x1 $y1 $x2 $y2] $area]} {
        incr beyond_blocked
        break
      }
    }
    dict for {group centre} $complete {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
if {[dict size $complete]} {
  set text [format "worst %.1f um (%s), %d of %d placed cells beyond %.0f um (%d over a macro or in a channel), %d unplaced" \
    $worst $worst_cell $beyond $measured $spare_reach $beyond_blocked $unplaced]
} else {
  set text "no complete group, $measured placed cells, $unplaced unplaced"
}
verdict spare_distance [expr {[dict size $complete] && !$beyond && !$unplaced}] $text

# PLACEMENT OF THE GROUPS
# No group outside the core, in a channel between tiles, or on or within one row height and four
# sites of a macro.
set core_box [box_microns $core]
set keepouts {}
dict for {name box} $macro_boxes {
  lassign $box x1 y1 x2 y2
  lappend keepouts [list $name [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]]
}
set misplaced {}
dict for {group box} $group_boxes {
  lassign $box x1 y1 x2 y2
  lassign $core_box core_x1 core_y1 core_x2 core_y2
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    lappend misplaced "$group outside the core"
  }
  foreach channel $channels {
    if {[boxes_overlap $box $channel]} {
      lappend misplaced "$group in a channel"
    }
  }
  foreach keepout $keepouts {
    if {[boxes_overlap $box [lindex $keepout 1]]} {
      lappend misplaced "$group at [lindex $keepout 0]"
    }
  }
}
verdict spare_placement [expr {[dict size $group_boxes] && ![llength $misplaced]}] \
  "[dict size $group_boxes] groups placed, [llength $misplaced] in a channel, a macro halo or outside the core [lrange $misplaced 0 2]"

puts "check_floorplan: $level, $failures failed"
if {$failures} {
  exit 1
}
