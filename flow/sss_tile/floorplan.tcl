# CORE SIZE
# SSS_UTILIZATION is the share of the cells that stay after this step, so the ABC buffers are left
# out, each tie load counts a tie cell of its own, and each flop counts at its scan twin's size.
set scan [info exists ::env(SSS_SCAN_LEVEL)]
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {$scan && [regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
    set master [[ord::get_db] findMaster sg13g2_s$flop]
  }
  if {[string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    set copies 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr copies [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set logic_area [expr {$logic_area + $copies * $area}]
}

set core_area [expr {$logic_area * 100.0 / $::env(SSS_UTILIZATION)}]
set width [expr {sqrt($core_area / $::env(SSS_ASPECT_RATIO))}]
set height [expr {$width * $::env(SSS_ASPECT_RATIO)}]

# Ten sites across and two rows up, so that the row count is even and a mirrored tile keeps the
# rail order of its neighbours.
set width [expr {ceil($width / 4.8) * 4.8}]
set height [expr {ceil($height / 7.56) * 7.56}]

# OUTLINE
# The outline is frozen, and the derived die area is kept on the block for the floorplan check.
set margin_x 4.8
set margin_y 5.04
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) $::env(SSS_DIE_AREA)
set ::env(CORE_AREA) $::env(SSS_CORE_AREA)
odb::dbDoubleProperty_create [ord::get_db_block] sss_derived_die_area [expr {$die_width * $die_height}]

puts [format "Tile logic area %.0f um2, derived core %.2f x %.2f um and die %.2f x %.2f um at %.1f%%, frozen die %s" \
  $logic_area $width $height $die_width $die_height [expr {100.0 * $logic_area / ($width * $height)}] $::env(DIE_AREA)]
