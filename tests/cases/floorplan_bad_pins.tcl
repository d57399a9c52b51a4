# A tile floorplan with one memory pin moved to the north edge: check_floorplan.tcl must fail it.
read_db $::env(SSS_ODB)
set die [[ord::get_db_block] getDieArea]
set x [expr {[ord::dbu_to_microns [$die xMax]] / 3}]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name mem_enable -layer Metal4 -location [list [expr {round($x / 0.48) * 0.48}] $y] -pin_size {0.20 1.00} -force_to_die_boundary
write_db build/flow/floorplan_bad_pins.odb
