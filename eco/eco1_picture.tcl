# Highlights need the GUI, which runs this script once more, headless, on the database read here.
if { ![gui::enabled] } {
  read_db $::env(ECO1_DB)
  gui::show "source [file normalize [info script]]" false
} else {
  set block [ord::get_db_block]

  # ECO CELLS
  set channel [open $::env(ECO1_CELLS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set boxes [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 430 "no cell $name in $::env(ECO1_DB)"
    }
    gui::highlight_inst $name 0
    set module [lindex [split $name /] 0]
    if { $module in {u_ingest u_output} } {
      dict lappend boxes $module [$inst getBBox]
    }
  }

  # Wires and fill are left out, so that the placement and the highlighted cells show.
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true

  # WHOLE TOP
  set height [ord::dbu_to_microns [[$block getBBox] getDY]]
  save_image -resolution [expr { $height / 1000.0 }] $::env(ECO1_PICTURE)

  # NEW CELLS OF EACH MODULE
  # The box around them with a margin of 30 um.
  dict for {module module_boxes} $boxes {
    set x_min [tcl::mathfunc::min {*}[lmap box $module_boxes { $box xMin }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $module_boxes { $box yMin }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $module_boxes { $box xMax }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $module_boxes { $box yMax }]]
    set area [list [expr { [ord::dbu_to_microns $x_min] - 30 }] [expr { [ord::dbu_to_microns $y_min] - 30 }] \
      [expr { [ord::dbu_to_microns $x_max] + 30 }] [expr { [ord::dbu_to_microns $y_max] + 30 }]]
    save_image -area $area -resolution [expr { ([lindex $area 2] - [lindex $area 0]) / 1500.0 }] \
      [file rootname $::env(ECO1_PICTURE)]_$module.png
  }
}
