source [file join [file dirname [file normalize [info script]]] .. common placed_check.tcl]

# RELEASE HELD REGISTERS
# The registers held FIRM beside their pins through global placement (ready_register.tcl) become
# movable again, so that resizing and legalization can treat them as any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 43 "$released held registers released for detailed placement"
