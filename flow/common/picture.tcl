source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SSS_STAGE)
load_design $stage.odb 2_floorplan.sdc

set ::picture_height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set ::picture_file $::env(REPORTS_DIR)/${stage}_modules.png

# PLACEMENT BY MODULE
# Spare groups are highlighted, which needs the GUI. It runs offscreen here.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Module view" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  if { [llength [get_cells -quiet spare_*]] } {
    select -type Inst -name spare_* -highlight 0
    gui::clear_selections
  }
  save_image -resolution [expr { $::picture_height / 1000.0 }] $::picture_file
} false
