# Highlights need the GUI, which runs this script once more, headless, on the database read here.
if { ![gui::enabled] } {
  read_db $::env(ECO2_DB)
  gui::show "source [file normalize [info script]]" false
} else {
  set block [ord::get_db_block]

  # CHANGED CELLS
  # Added cells in the first highlight group, resized ones in the second.
  set channel [open $::env(ECO2_CELLS)]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set marked 0
  foreach line $lines {
    # Names keep their escaped brackets, so the line is split as text, not as a Tcl list.
    regexp {^(\S+) (\S+)} $line -> change name
    set group [dict get {added 0 resized 1 moved 1 removed -1} $change]
    if { $group < 0 } {
      continue
    }
    if { [$block findInst $name] eq "NULL" } {
      utl::error FLW 530 "no cell $name in $::env(ECO2_DB)"
    }
    gui::highlight_inst $name $group
    incr marked
  }
  utl::info FLW 531 "$marked cells marked"

  # Wires and fill are left out, so that the placement and the highlighted cells show.
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true

  set height [ord::dbu_to_microns [[$block getBBox] getDY]]
  save_image -resolution [expr { $height / 1000.0 }] $::env(ECO2_PICTURE)
}
