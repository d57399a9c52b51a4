set block [ord::get_db_block]
set row_height 3.78
set site_width 0.48

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if { [llength $found] != 4 } {
    utl::error FLW 1 "expected four instances of $master_name, found [llength $found]"
  }
  return $found
}

# MACROS BY QUERY
set tiles [instances_of sss_tile]
set memories [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]

set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set memory_master [[$block findInst [lindex $memories 0]] getMaster]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]

# OUTLINE FROM THE DATABASE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [ord::dbu_to_microns [$die dy]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
# The channel is rounded down to whole sites, so that it never exceeds SSS_CHANNEL.
set channel [expr { floor($::env(SSS_CHANNEL) / $site_width + 1e-6) * $site_width }]
set outer_band $::env(SSS_OUTER_BAND)

# TILE ROW
# Tiles 1 and 3 are mirrored about the x axis, so that every tile's mem_ edge faces its SRAM.
set row_x [expr { $core_x + $::env(SSS_WEST_REGION) }]
set row_y [expr { $core_y + floor(($core_height - [snap_up $tile_height $row_height]) / (2 * $row_height)) * $row_height }]
set row_top [expr { $row_y + $tile_height }]

foreach tile $tiles index {0 1 2 3} {
  set x [snap [expr { $row_x + $index * ($tile_width + $channel) }] $site_width]
  set orientation [expr { $index % 2 ? "MX" : "R0" }]
  place_macro -macro_name $tile -location [list $x $row_y] -orientation $orientation -exact
  set tile_x($index) $x
}

# EAST REGION
# Left free, the placer put selector logic above and below tile 3, and its nets to the candidate
# list crossed the tile and doubled in length in detailed routing.
set east_region [odb::dbRegion_create $block sss_east]
odb::dbBox_create $east_region [ord::microns_to_dbu [expr { $tile_x(3) + $tile_width + $channel }]] \
  [$core yMin] [$core xMax] [$core yMax]
set east_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ([string match u_selector/* $name] && ![string match u_selector/g_block* $name]) || \
    [string match u_output/* $name] || [string match u_status/* $name] } {
    $east_region addInst $inst
    incr east_cells
  }
}
utl::info FLW 15 "$east_cells cells held in the east region"

# SRAMS
# Each SRAM is flush with the west or east edge of its tile, so that neither rank reaches into the
# side regions and the middle of the south edge stays open for the clock pins.
set lower_y [expr { $core_y + $outer_band }]
set upper_y [expr { $core_y + floor(($core_height - $outer_band - $memory_height) / $row_height) * $row_height }]

foreach memory $memories index {0 1 2 3} {
  if { $index % 2 == 0 } {
    set x $tile_x($index)
    place_macro -macro_name $memory -location [list $x $lower_y] -orientation MX -exact
  } else {
    set x [expr { floor(($tile_x($index) + $tile_width - $memory_width) / $site_width) * $site_width }]
    place_macro -macro_name $memory -location [list $x $upper_y] -orientation R0 -exact
  }
  set memory_x($index) $x
}

foreach name [concat $tiles $memories] {
  [$block findInst $name] setPlacementStatus FIRM
  set box [[$block findInst $name] getBBox]
  utl::info FLW 3 [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" $name \
    [[$block findInst $name] getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# KEEP-OUTS
# The minimum row width also clears the channels, where a rail would reach no TopMetal1 strap of
# its own net.
cut_rows -halo_width_x [expr { 4 * $site_width }] -halo_width_y $row_height \
  -row_min_width [expr { $channel + 8 * $site_width }]

# A second row stays free along each SRAM pin edge for pin access. The outer band behind each
# SRAM takes no cells, because Metal2 and Metal4 cannot cross the SRAM to its pins.
set core_top [expr { $core_y + $core_height }]

foreach index {0 1 2 3} {
  set x1 $memory_x($index)
  set x2 [expr { $memory_x($index) + $memory_width }]
  if { $index % 2 == 0 } {
    set y1 [expr { $lower_y + $memory_height }]
    create_blockage -region [list $x1 $core_y $x2 $lower_y]
  } else {
    set y1 [expr { $upper_y - 2 * $row_height }]
    create_blockage -region [list $x1 [expr { $upper_y + $memory_height }] $x2 $core_top]
  }
  create_blockage -region [list $x1 $y1 $x2 [expr { $y1 + 2 * $row_height }]]
}

# PINS
# Strips 0 and 2 are served from the north band and strips 1 and 3 from the south band, so their
# stream bits sit above and below the handshake pins.
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc stream_bits { strips } {
  set names {}
  foreach strip $strips {
    for { set bit [expr { 32 * $strip }] } { $bit < 32 * $strip + 32 } { incr bit } {
      lappend names "s_axis_tdata\[$bit\]"
    }
  }
  return $names
}

set middle_y [expr { $die_height / 2 }]
set north_stream [stream_bits {0 2}]
set south_stream [stream_bits {1 3}]
set stream_control [ports_matching {s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}]
set record_ports [ports_matching {site_* status_*}]
set test_ports [ports_matching {rst_n test_mode scan_en scan_in* scan_out*}]

set_io_pin_constraint -pin_names $north_stream -group -order \
  -region left:[expr { $middle_y + 20 }]-[expr { $middle_y + 180 }]
set_io_pin_constraint -pin_names $stream_control \
  -region left:[expr { $middle_y - 15 }]-[expr { $middle_y + 15 }]
set_io_pin_constraint -pin_names $south_stream -group -order \
  -region left:[expr { $middle_y - 180 }]-[expr { $middle_y - 20 }]
set_io_pin_constraint -pin_names $record_ports \
  -region right:[expr { $middle_y - 120 }]-[expr { $middle_y + 120 }]

# clk below the middle channel, test pins west of it
set clock_x [snap [expr { $tile_x(2) - $channel / 2 }] $site_width]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0] -pin_size {0.4 1.0} -force_to_die_boundary
set_io_pin_constraint -pin_names $test_ports \
  -region bottom:[expr { $clock_x - 130 }]-[expr { $clock_x - 4 }]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
