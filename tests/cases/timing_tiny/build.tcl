set level $::env(TINY_LEVEL)
set work $::env(TINY_WORK)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# VIEWS
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "top"} {
  read_lef $work/tile.lef
  read_liberty $work/tile_slow.lib
}
read_verilog $work/${level}_synth.v
link_design sss_$level
read_sdc $::env(TINY_ROOT)/constraints/sss_$level.sdc
source $platform/setRC.tcl

# FLOORPLAN
if {$level eq "tile"} {
  initialize_floorplan -die_area {0 0 40 60} -core_area {4 4 36 56} -site CoreSite
} else {
  initialize_floorplan -die_area {0 0 300 120} -core_area {6 6 294 114} -site CoreSite
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set x 50
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setLocation [expr {$x * $micron}] [expr {40 * $micron}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + 60}]
  }
}
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# PLACEMENT
global_placement -density 0.4 -pad_left 2 -pad_right 2
detailed_placement

# CLOCK TREE
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4
set_propagated_clock [all_clocks]
detailed_placement

# HOLD
# Repaired at the top only, so that a tile's input hold rests on the flat check.
estimate_parasitics -placement
if {$level eq "top"} {
  repair_timing -hold -hold_margin 0.05
  detailed_placement
}

# VIEWS FOR THE NEXT STEP
estimate_parasitics -placement -spef_file $work/$level.spef
write_db $work/$level.odb
write_verilog $work/${level}_final.v
if {$level eq "tile"} {
  write_abstract_lef $work/tile.lef
  write_timing_model -library_name sss_tile_slow -cell_name sss_tile $work/tile_slow.lib
}
