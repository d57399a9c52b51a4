source [file join [file dirname [file normalize [info script]]] .. common placed_check.tcl]

# RELEASE TILE REGISTERS
# The registers that tile_registers.tcl set beside the tile pins were held FIRM through global
# placement. They become movable again, so that resizing and legalization can treat them as
# any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 43 "$released tile registers released for detailed placement"
