source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SSS_STAGE)
load_design $stage.odb 2_floorplan.sdc

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1000.0}]

# PLACEMENT BY MODULE
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} -display_option {{Misc/Module view} true} \
  $::env(REPORTS_DIR)/${stage}_modules.png

