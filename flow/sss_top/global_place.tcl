source [file join [file dirname [file normalize [info script]]] .. common placed_check.tcl]

# RELEASE HELD REGISTERS
# The s_axis_tready register, held FIRM through global placement (ready_register.tcl), becomes
# movable again for resizing and legalization.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 43 "$released held registers released for detailed placement"
