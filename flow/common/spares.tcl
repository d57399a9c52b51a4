set block [ord::get_db_block]
set db [ord::get_db]
set row_height 3.78
set site_width 0.48

# GROUP
# Rows from the bottom, each a list of role and master. The flop and its clock gate share the
# two lower rows, and each tie cell sits in the row of the gates that it ties.
set group_rows {
  {flop sg13g2_sdfrbpq_1}
  {gate sg13g2_slgcp_1 delay sg13g2_dlygate4sd3_1 buf sg13g2_buf_4}
  {mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 tielo sg13g2_tielo}
  {inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand2_a sg13g2_nand2_1 nand2_b sg13g2_nand2_1
    nor2_a sg13g2_nor2_1 nor2_b sg13g2_nor2_1 tiehi sg13g2_tiehi}
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

set group_width 0.0
set group_area 0.0
foreach row $group_rows {
  set width 0.0
  foreach { role master_name } $row {
    set master [$db findMaster $master_name]
    set width [expr { $width + [microns [$master getWidth]] }]
    set group_area [expr { $group_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  set group_width [expr { max($group_width, $width) }]
}
set group_height [expr { [llength $group_rows] * $row_height }]

# NETS THAT A GROUP JOINS
# With port_only, only nets that a port drives count: a gate behind another gate (the tile's
# front end) would otherwise give the spare gate a gated clock.
proc most_common_net { master_pattern pin { port_only 0 } } {
  array set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match $master_pattern [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { $port_only && [llength [$net getBTerms]] == 0 } {
      continue
    }
    if { !$tied } {
      incr count([$net getName])
    }
  }
  set best ""
  foreach name [array names count] {
    if { $best eq "" || $count($name) > $count($best) } {
      set best $name
    }
  }
  if { $best eq "" } {
    utl::error FLW 140 "spares: no $pin net on $master_pattern cells"
  }
  return [[ord::get_db_block] findNet $best]
}

set reset_net [most_common_net sg13g2_sdf* RESET_B]
set clock_net [most_common_net sg13g2_slgcp_1 CLK 1]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 141 "spares: no scan_en net"
}

# SUPPLY
# global_connect skips dont_touch cells, so the groups are joined to the supply nets here.
array set supply {}
foreach { name type } { VDD POWER VSS GROUND } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  set supply($type) $net
}

# REGIONS
# The tile is one region. At the top the regions are the side regions beside the tile row, the
# bands between each SRAM and its tile, and the bays that the SRAMs leave above and below the
# tile row.
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x1 core_y1 core_x2 core_y2

proc macro_boxes { master_name } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $boxes]
}

set tiles [macro_boxes sss_tile]
set memories [macro_boxes RM_IHPSG13_1P_512x64_c2_bm_bist]
set regions {}
set keepouts {}
if { [llength $tiles] == 0 } {
  lappend regions core $core_box
} else {
  set row_x1 [lindex $tiles 0 0]
  set row_x2 [lindex $tiles end 2]
  set row_y1 [lindex $tiles 0 1]
  set row_y2 [lindex $tiles 0 3]
  lappend regions west [list $core_x1 $core_y1 $row_x1 $core_y2]
  lappend regions east [list $row_x2 $core_y1 $core_x2 $core_y2]

  foreach memory $memories index {0 1 2 3} {
    lassign $memory x1 y1 x2 y2
    if { $y2 <= $row_y1 } {
      lappend regions band$index [list $x1 $y2 $x2 $row_y1]
    } else {
      lappend regions band$index [list $x1 $row_y2 $x2 $y1]
    }
  }

  # A bay takes the tile index nearest its centre.
  foreach half { south north } {
    set spans {}
    set x $row_x1
    foreach memory $memories {
      lassign $memory x1 y1 x2 y2
      if { ($half eq "south") != ($y2 <= $row_y1) } {
        continue
      }
      lappend spans [list $x $x1]
      set x $x2
    }
    lappend spans [list $x $row_x2]
    foreach span $spans {
      lassign $span x1 x2
      if { $x2 - $x1 < 2 * $::env(SSS_SPARE_REACH) / 3 } {
        continue
      }
      set centre [expr { ($x1 + $x2) / 2 }]
      set nearest 0
      foreach tile $tiles index {0 1 2 3} {
        set tile_centre [expr { ([lindex $tile 0] + [lindex $tile 2]) / 2 }]
        set nearest_centre [expr { ([lindex $tiles $nearest 0] + [lindex $tiles $nearest 2]) / 2 }]
        if { abs($tile_centre - $centre) < abs($nearest_centre - $centre) } {
          set nearest $index
        }
      }
      if { $half eq "south" } {
        lappend regions bay$nearest [list $x1 $core_y1 $x2 $row_y1]
      } else {
        lappend regions bay$nearest [list $x1 $row_y2 $x2 $core_y2]
      }
    }
  }

  # KEEP-OUTS
  # The stream port registers and the s_axis_tready register sit at the stream pins, and the
  # clock trunk leaves the clk pin through the south band, so no group takes their rows.
  set pin_y1 $core_y2
  set pin_y2 $core_y1
  foreach bterm [$block getBTerms] {
    if { [string match s_axis_* [$bterm getName]] } {
      set box [$bterm getBBox]
      set pin_y1 [expr { min($pin_y1, [microns [$box yMin]]) }]
      set pin_y2 [expr { max($pin_y2, [microns [$box yMax]]) }]
    }
  }
  lappend keepouts [list $core_x1 [expr { $pin_y1 - 20 }] [expr { $core_x1 + 60 }] [expr { $pin_y2 + 20 }]]
  set clock_box [[$block findBTerm clk] getBBox]
  set clock_x [microns [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2 }]]
  lappend keepouts [list [expr { $clock_x - 30 }] $core_y1 [expr { $clock_x + 30 }] $row_y1]
}

# LEGAL SITES
# A group needs four rows that cover its width, clear of hard blockages, keep-outs, macros and
# other groups.
set ::spare_rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set obstacles {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $keepouts {
  lappend obstacles [lmap value $box { dbu $value }]
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

proc legal_orients { x y } {
  set width [dbu $::spare_width]
  set row_step [dbu $::spare_row_height]
  set footprint [list $x $y [expr { $x + $width }] [expr { $y + $::spare_row_count * $row_step }]]
  foreach box $::spare_obstacles {
    if { [overlaps $footprint $box] } {
      return {}
    }
  }
  set orients {}
  for { set index 0 } { $index < $::spare_row_count } { incr index } {
    set row_y [expr { $y + $index * $row_step }]
    set found ""
    if { [dict exists $::spare_rows_at $row_y] } {
      foreach row [dict get $::spare_rows_at $row_y] {
        lassign $row x1 x2 orient
        if { $x1 <= $x && $x + $width <= $x2 } {
          set found $orient
        }
      }
    }
    if { $found eq "" } {
      return {}
    }
    lappend orients $found
  }
  return $orients
}

# Candidate offsets from a grid point, nearest first, up to 120 um.
set offsets {}
for { set row -32 } { $row <= 32 } { incr row } {
  for { set step -50 } { $step <= 50 } { incr step } {
    set dx [expr { $step * 5 * $site_width }]
    set dy [expr { $row * $row_height }]
    lappend offsets [list [expr { hypot($dx, $dy) }] $dx $dy]
  }
}
set ::spare_offsets [lsort -real -index 0 $offsets]
set ::spare_obstacles $obstacles
set ::spare_width $group_width
set ::spare_row_count [llength $group_rows]
set ::spare_row_height $row_height
set ::spare_site_width $site_width
set ::spare_origin [list $core_x1 $core_y1]

proc place_group { target_x target_y } {
  lassign $::spare_origin origin_x origin_y
  set site_width $::spare_site_width
  set row_height $::spare_row_height
  foreach offset $::spare_offsets {
    lassign $offset distance dx dy
    set x [expr { $origin_x + round(($target_x + $dx - $::spare_width / 2 - $origin_x) / $site_width) * $site_width }]
    set y [expr { $origin_y + round(($target_y + $dy - $::spare_row_count * $row_height / 2 - $origin_y) / $row_height) * $row_height }]
    set orients [legal_orients [dbu $x] [dbu $y]]
    if { [llength $orients] } {
      return [list $x $y $orients]
    }
  }
  return {}
}

# GRID
# Each region takes the fewest groups whose grid cells reach their corners from the centre within
# SSS_SPARE_REACH, less SSS_SPARE_MARGIN for the move to a legal site.
set reach [expr { $::env(SSS_SPARE_REACH) - $::env(SSS_SPARE_MARGIN) }]

proc region_grid { width height reach } {
  set best {}
  for { set columns 1 } { $columns <= 20 } { incr columns } {
    for { set rows 1 } { $rows <= 20 } { incr rows } {
      set corner [expr { hypot($width / (2.0 * $columns), $height / (2.0 * $rows)) }]
      if { $corner > $reach } {
        continue
      }
      set count [expr { $columns * $rows }]
      if { $best eq {} || $count < [lindex $best 0] || ($count == [lindex $best 0] && $corner < [lindex $best 3]) } {
        set best [list $count $columns $rows $corner]
      }
    }
  }
  return $best
}

# GROUPS
proc connect_pin { inst pin net } {
  [$inst findITerm $pin] connect $net
}

set group_index 0
set total 0
foreach { region box } $regions {
  lassign $box x1 y1 x2 y2
  lassign [region_grid [expr { $x2 - $x1 }] [expr { $y2 - $y1 }] $reach] count columns rows corner
  utl::info FLW 142 [format "spare region %-6s %8.2f x %7.2f um, %d x %d groups, corner %.1f um" \
    $region [expr { $x2 - $x1 }] [expr { $y2 - $y1 }] $columns $rows $corner]
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set target_x [expr { $x1 + ($column + 0.5) * ($x2 - $x1) / $columns }]
      set target_y [expr { $y1 + ($row + 0.5) * ($y2 - $y1) / $rows }]
      set site [place_group $target_x $target_y]
      if { $site eq {} } {
        utl::error FLW 143 [format "spares: no legal site near %.1f %.1f in region %s" $target_x $target_y $region]
      }
      lassign $site group_x group_y orients
      lappend ::spare_obstacles [list [dbu $group_x] [dbu $group_y] [dbu [expr { $group_x + $group_width }]] \
        [dbu [expr { $group_y + $group_height }]]]
      set group [format "spare_%02d" $group_index]
      incr group_index

      set low_net [odb::dbNet_create $block ${group}_lo]
      set high_net [odb::dbNet_create $block ${group}_hi]
      set clock_out [odb::dbNet_create $block ${group}_gclk]
      $clock_out setSigType CLOCK
      set members {}
      foreach row_cells $group_rows orient $orients index {0 1 2 3} {
        set x $group_x
        foreach { role master_name } $row_cells {
          set master [$db findMaster $master_name]
          set inst [odb::dbInst_create $block $master ${group}_$role]
          $inst setOrient $orient
          $inst setLocation [dbu $x] [dbu [expr { $group_y + $index * $row_height }]]
          $inst setPlacementStatus LOCKED
          dict set members $role $inst
          set x [expr { $x + [microns [$master getWidth]] }]
        }
      }

      # Every input of a spare gate on the tie-low net, and the gates' outputs left open.
      dict for { role inst } $members {
        switch -- $role {
          tielo { connect_pin $inst L_LO $low_net }
          tiehi { connect_pin $inst L_HI $high_net }
          flop {
            connect_pin $inst D $low_net
            connect_pin $inst CLK $clock_out
            connect_pin $inst RESET_B $reset_net
            connect_pin $inst SCE $scan_enable
          }
          gate {
            connect_pin $inst GATE $high_net
            connect_pin $inst SCE $scan_enable
            connect_pin $inst CLK $clock_net
            connect_pin $inst GCLK $clock_out
          }
          default {
            foreach iterm [$inst getITerms] {
              if { [$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" } {
                $iterm connect $low_net
              }
            }
          }
        }
        foreach iterm [$inst getITerms] {
          if { [$iterm getSigType] in { POWER GROUND } } {
            $iterm connect $supply([$iterm getSigType])
          }
        }
        if { $role ni { flop gate } } {
          $inst setDoNotTouch 1
        }
      }
      $low_net setDoNotTouch 1
      $high_net setDoNotTouch 1
      incr total
    }
  }
}

set cells [expr { $total * 16 }]
utl::info FLW 144 [format "%d spare groups, %d cells, %.0f um2; reset %s, clock %s" $total $cells \
  [expr { $total * $group_area }] [$reset_net getName] [$clock_net getName]]
