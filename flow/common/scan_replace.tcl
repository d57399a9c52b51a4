set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL" || [$block findBTerm scan_en] eq "NULL"} {
  utl::error FLW 120 "scan_replace: no scan_en port"
}

# SWAP FLOPS
# This runs ahead of the power grid, because an instance created once the grid exists crashes
# OpenROAD on this kit. A master swap needs equal pin sets, so each flop is rebuilt instead.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set placement [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$placement ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $placement
  }
  incr replaced
}

# CHECK
set plain {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match sg13g2_slgcp_* $master_name]} {
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      utl::error FLW 121 "scan_replace: clock gate [$inst getName] has SCE off scan_en"
    }
    incr gates
    continue
  }
  if {[$master isSequential] && [$master findMTerm SCD] eq "NULL"} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 122 "scan_replace: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
puts "scan_replace: $replaced flops swapped to scan flops, $gates clock gates on scan_en"
