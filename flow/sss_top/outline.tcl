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

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

lassign [master_size sss_tile] tile_width tile_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] memory_width memory_height

# HEIGHT FROM THE TILE ROW
# The channel is rounded down to whole sites, so that it never exceeds SSS_CHANNEL.
set channel [expr { floor($::env(SSS_CHANNEL) / $site_width + 1e-6) * $site_width }]
set margin_x 7.68
set margin_y 7.56

set lower_part [snap_up [expr { $::env(SSS_OUTER_BAND) + $memory_height + $::env(SSS_MEMORY_GAP) }] $row_height]
set core_height [expr { 2 * $lower_part + [snap_up $tile_height $row_height] }]

# SIDE REGIONS
# The west region never drops below SSS_SIDE_MINIMUM, because every stream bit runs through it to
# both bands.
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set name [$inst getName]
  if { [string match u_ingest/* $name] || [string match u_phase/* $name] } {
    set west_area [expr { $west_area + $area }]
  } elseif { ([string match u_selector/* $name] && ![string match u_selector/g_block* $name]) || \
    [string match u_output/* $name] || [string match u_status/* $name] } {
    set east_area [expr { $east_area + $area }]
  }
}
if { $west_area == 0 || $east_area == 0 } {
  utl::error FLW 13 "no cells found for the side regions (west [expr {int($west_area)}] um2, east [expr {int($east_area)}] um2)"
}

set packing [expr { $::env(PLACE_DENSITY) * $core_height / $::env(SSS_AREA_GROWTH) }]
set west_width [expr { max($west_area / $packing, $::env(SSS_SIDE_MINIMUM)) }]
set east_width [expr { $east_area / $packing }]

# WIDTH
# The die stays at 2:1, and any extra height goes to the bands between the SRAMs and the tiles.
set row_width [expr { 4 * $tile_width + 3 * $channel }]
set needed_width [expr { $row_width + $west_width + $east_width }]
set core_height [expr { max($core_height, [snap_up [expr { ($needed_width + 2 * $margin_x) / 2 - 2 * $margin_y }] $row_height]) }]
set die_height [expr { $core_height + 2 * $margin_y }]
set core_width [expr { ceil((2 * $die_height - 2 * $margin_x) / (2 * $site_width) - 1e-6) * 2 * $site_width }]
set die_width [expr { $core_width + 2 * $margin_x }]

# OUTLINE
# The outline is frozen, and the derived die area is kept on the block for the floorplan check.
odb::dbDoubleProperty_create $block sss_derived_die_area [expr { $die_width * $die_height }]
set derived_die [format "%.2f x %.2f" $die_width $die_height]
set ::env(DIE_AREA) $::env(SSS_DIE_AREA)
set ::env(CORE_AREA) $::env(SSS_CORE_AREA)
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]
set west_width [expr { ceil($west_width / $site_width - 1e-6) * $site_width }]
set east_width [expr { $core_width - $row_width - $west_width }]
set ::env(SSS_WEST_REGION) $west_width

utl::info FLW 12 [format "tile %.2f x %.2f um, derived die %s um, frozen die %s, core %.2f x %.2f um" \
  $tile_width $tile_height $derived_die $::env(DIE_AREA) $core_width $core_height]
utl::info FLW 14 [format "west region %.2f um for %.0f um2, east region %.2f um for %.0f um2 of synthesized cells" \
  $west_width $west_area $east_width $east_area]
