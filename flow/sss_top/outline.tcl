set block [ord::get_db_block]
set row_height 3.78
set site_width 0.48

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 10 "no LEF view of $master_name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [master_size sss_tile] tile_width tile_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] memory_width memory_height

# HEIGHT
# The tile row, both SRAM ranks, the band between each SRAM and its tile and
# a band along the core edge set the height.
# The channel is rounded down to whole sites, so that it never exceeds SSS_CHANNEL.
set channel [expr { floor($::env(SSS_CHANNEL) / $site_width + 1e-6) * $site_width }]
set memory_gap $::env(SSS_MEMORY_GAP)
set outer_band $::env(SSS_OUTER_BAND)
set margin_x 7.68
set margin_y 7.56

set lower_part [expr { ceil(($outer_band + $memory_height + $memory_gap) / $row_height - 1e-6) * $row_height }]
set core_height [expr { 2 * $lower_part + ceil($tile_height / $row_height - 1e-6) * $row_height }]
set die_height [expr { $core_height + 2 * $margin_y }]

# WIDTH
# The die is kept at 2:1. The ingest and selector regions at the west and
# east edges take what the tile row leaves, and the die only grows wider than
# 2:1 if they would drop below SSS_SIDE_MINIMUM.
set row_width [expr { 4 * $tile_width + 3 * $channel }]
set core_width [expr { 2 * $die_height - 2 * $margin_x }]
set narrowest [expr { $row_width + 2 * $::env(SSS_SIDE_MINIMUM) }]
if { $core_width < $narrowest } {
  utl::warn FLW 11 "tile row of $row_width um leaves no room for the side regions, core widened"
  set core_width $narrowest
}
set core_width [expr { ceil($core_width / (2 * $site_width)) * 2 * $site_width }]
set die_width [expr { $core_width + 2 * $margin_x }]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

utl::info FLW 12 [format "tile %.2f x %.2f um, die %.2f x %.2f um, core %.2f x %.2f um, side regions %.2f um" \
  $tile_width $tile_height $die_width $die_height $core_width $core_height \
  [expr { ($core_width - $row_width) / 2 }]]
