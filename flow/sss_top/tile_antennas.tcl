set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# TILE PIN DIODES
# The router cannot see the gates behind a tile pin, so a diode goes beside every tile input pin
# and every top gate on a tile output net.
set diodes 0
set diode_sites {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sss_tile" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend diode_sites [list $net [$iterm getAvgXY]]
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] } {
          lappend diode_sites [list $net [$sink getAvgXY]]
        }
      }
    }
  }
}

foreach site $diode_sites {
  lassign $site net location
  lassign $location found x y
  set diode [odb::dbInst_create $block $diode_master "tile_pin_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
utl::info FLW 44 "$diodes diodes added on tile pin nets"

global_connect
detailed_placement
check_placement -verbose
