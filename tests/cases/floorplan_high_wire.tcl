read_db $::env(SSS_ODB)
set block [ord::get_db_block]

# FIRST ROUTED SIGNAL NET
set victim NULL
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]]} {
    set victim $net
    break
  }
}
if {$victim eq "NULL"} {
  error "$::env(SSS_ODB) holds no routed signal net"
}

# WIRE UP TO THE LAYER ABOVE
# The net is redrawn as a path on the top routing layer that steps up through a via, so that only
# the via leads onto the layer above. The encoder replaces the whole wire and leaves the net open,
# which the floorplan check does not trace.
set tech [ord::get_db_tech]
set above [$tech findLayer [dict get {sss_tile Metal5 sss_top TopMetal1} [$block getName]]]
set below [$tech findRoutingLayer [expr {[$above getRoutingLevel] - 1}]]
set step NULL
foreach via [$tech getVias] {
  if {[$via getBottomLayer] eq $below && [$via getTopLayer] eq $above} {
    set step $via
    break
  }
}
if {$step eq "NULL"} {
  error "no via from [$below getName] to [$above getName]"
}
set box [[lindex [$victim getITerms] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [$victim getWire]
$encoder newPath $below ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * [$below getPitch]}] $y
$encoder addTechVia $step
$encoder addPoint [expr {$x + 10 * [$below getPitch]}] [expr {$y + 10 * [$above getPitch]}]
$encoder end
puts "[$victim getName] redrawn on [$below getName] with [$step getName] up to [$above getName]"

write_db $::env(SSS_OUT)
