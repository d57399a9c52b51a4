source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# USED SPARES AND NEW WIRES
# The cells that the mapping table names and the nets that it touches are highlighted in two
# windows, the east region around spare_17 and the bay around spare_44. The GUI runs offscreen.
set used {}
set nets {}
set channel [open $::env(ECO3_MAPPING)]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(#.*)?$} $line] } {
    continue
  }
  # Bus brackets, escaped in the database's names, are matched by wildcards.
  lassign [string map {[ * ] *} $line] inst pin net
  lappend used $inst
  if { $net ne "-" } {
    lappend nets $net
  }
}
close $channel

set ::picture_windows [list \
  east [list 3330 680 3553.92 960] \
  bay [list 1280 160 1560 340]]
set ::picture_used [lsort -unique $used]
set ::picture_nets [lsort -unique $nets]

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  foreach name $::picture_used {
    select -type Inst -name $name -highlight 0
  }
  foreach name $::picture_nets {
    select -type Net -name $name -highlight 1
  }
  gui::clear_selections
  foreach {label area} $::picture_windows {
    save_image -area $area -width 640 $::env(REPORTS_DIR)/eco3_$label.png
  }
} false
