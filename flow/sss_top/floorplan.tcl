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
# From release 3.0 every signal pin stands where release 2.2's hand-off had it, since the
# requirements keep the pins of release 2.2. Each is placed from flow/sss_top/release_2_2_pins.txt
# (written by scripts/lef_pins.py from that hand-off's LEF) on its layer and rectangle, and the
# pin placer is left none: up to release 2.2 the pins came from region constraints and the pin
# placer, whose result moves with the placement (70 pins in release run clean_17). The list puts
# the stream bits on the west edge around the handshake pins, the record and status ports on the
# east edge, clk on Metal4 below the middle channel and the test pins west of it.
set pin_list [file join [file dirname [file normalize [info script]]] release_2_2_pins.txt]
set channel_in [open $pin_list]
set listed 0
while { [gets $channel_in line] >= 0 } {
  if { [lindex $line 0] ne "pin" } {
    continue
  }
  lassign $line keyword name direction use layer x1 y1 x2 y2
  if { $use ne "SIGNAL" } {
    continue
  }
  if { [[ord::get_db_block] findBTerm $name] eq "NULL" } {
    utl::error FLW 170 "floorplan: $pin_list lists $name, which the netlist has no port for"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr { ($x1 + $x2) / 2.0 }] [expr { ($y1 + $y2) / 2.0 }]] \
    -pin_size [list [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]]
  incr listed
}
close $channel_in
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [llength [$bterm getBPins]] == 0 } {
    incr unplaced
  }
}
if { $unplaced } {
  utl::error FLW 171 "floorplan: $unplaced signal ports not in $pin_list"
}
utl::info FLW 172 "$listed signal pins placed from $pin_list"
