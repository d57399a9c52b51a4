source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO3_START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Names in the database escape the brackets of bus bits.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# Port nets keep their plain names.
proc find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if { $net eq "NULL" } {
    set net [$block findNet $name]
  }
  return $net
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 301 "no instance $name in the start database"
  }
  return $inst
}

# Layers of a net's wiring: routing layers by name, vias by their cut between two layers.
proc net_layers { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != 12 } {
    switch $opcode {
      0 - 1 - 4 - 5 - 8 {
        dict set layers [[$decoder getLayer] getName] 1
      }
      6 - 7 {
        set via [expr { $opcode == 7 ? [$decoder getTechVia] : [$decoder getVia] }]
        dict set layers [[$via getBottomLayer] getName]-[[$via getTopLayer] getName] 1
      }
    }
  }
  return [lsort [dict keys $layers]]
}

# Highest routing level that a net's wiring reaches, vias counted by their top layer.
proc net_top_level { net } {
  set top 0
  foreach name [net_layers $net] {
    set layer [[ord::get_db_tech] findLayer [lindex [split $name -] end]]
    set top [expr { max($top, [$layer getRoutingLevel]) }]
  }
  return $top
}

# MAPPING TABLE
# One row a pin: instance, pin and the net that it is on after the change, "-" for open.
set edits {}
set channel [open $::env(ECO3_MAPPING)]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(#.*)?$} $line] } {
    continue
  }
  if { [llength $line] != 3 } {
    utl::error FLW 302 "unparsed line in $::env(ECO3_MAPPING): $line"
  }
  lassign $line inst_name pin_name net_name
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if { $iterm eq "NULL" } {
    utl::error FLW 303 "$inst_name has no pin $pin_name"
  }
  lappend edits [list $iterm $net_name]
}
utl::info FLW 304 "[llength $edits] pin edits in the mapping table"

# TOUCHED NETS
# Every net that gains or loses a pin is routed again, so each one that exists must lie on
# Metal1 to Metal3 alone: a new route of a net with a Via3 or Metal4 shape would change the
# held masks.
set held_level [[$tech findLayer Metal3] getRoutingLevel]
set touched [dict create]
set new_nets {}
foreach edit $edits {
  lassign $edit iterm net_name
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [$old getName] $old
  }
  if { $net_name ne "-" } {
    set net [find_net $net_name]
    if { $net eq "NULL" } {
      if { $net_name ni $new_nets } {
        lappend new_nets $net_name
      }
    } else {
      dict set touched [$net getName] $net
    }
  }
}
set blocked {}
dict for {name net} $touched {
  if { [$net isSpecial] } {
    utl::error FLW 305 "touched net $name is a special net"
  }
  set layers [net_layers $net]
  utl::info FLW 306 "touched net $name: [llength [$net getITerms]] pins, layers [join $layers {, }]"
  if { [net_top_level $net] > $held_level } {
    lappend blocked $name
  }
}
if { [llength $blocked] } {
  utl::error FLW 307 "touched nets with wiring on Via3 or above, which the change must not reroute: $blocked"
}
utl::info FLW 308 "[dict size $touched] touched nets on Metal1 to Metal3, [llength $new_nets] new nets: $new_nets"

# CONNECTIONS
# The spare cells, tie cells and tie nets are dont_touch, which OpenDB enforces on every
# connection (ODB-0370), so it is cleared on exactly the cells and nets edited here.
foreach net_name $new_nets {
  odb::dbNet_create $block $net_name
}
set edited_insts {}
foreach edit $edits {
  lassign $edit iterm net_name
  set inst [$iterm getInst]
  if { $inst ni $edited_insts } {
    lappend edited_insts $inst
  }
  $inst setDoNotTouch 0
  if { [$iterm getNet] ne "NULL" } {
    [$iterm getNet] setDoNotTouch 0
  }
}
dict for {name net} $touched {
  $net setDoNotTouch 0
}
foreach edit $edits {
  lassign $edit iterm net_name
  $iterm disconnect
  if { $net_name ne "-" } {
    $iterm connect [find_net $net_name]
  }
}

# Nets left with no pin go. The others lose their wiring and are routed again below.
set routed {}
dict for {name net} $touched {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    utl::info FLW 309 "net $name has no pin left and is removed"
    odb::dbNet_destroy $net
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $net
}
foreach net_name $new_nets {
  lappend routed [find_net $net_name]
}

# The cells and tie nets that stay spare are dont_touch again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^spare_\d+_(.*)$} $name -> role] && $role ni {flop gate} && $inst ni $edited_insts } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [regexp {^spare_\d+_(lo|hi)$} [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# HELD WIRING
# The router rips up and redraws neighbours of a new route, whatever their wire type or
# dont_touch. Every other net's wiring is therefore made special wiring for the route, which the
# router takes as fixed, and given back afterwards. Each segment is a box of the layer's width
# (or its rule's) extended by half the width at both ends unless the point gives an extension.
proc hold_net { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  # The decoder gives no patch coordinates in Tcl, so they are read from the wire's own data:
  # a patch is opcode 14 followed by three operands, offsets from the current point.
  set patches {}
  set length [$wire length]
  for { set index 0 } { $index < $length } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend patches [lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set last {}
  set rule NULL
  while { [set opcode [$decoder next]] != 12 } {
    switch $opcode {
      0 - 1 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set rule NULL
        set last {}
        if { $opcode == 1 } {
          set last [dict get $points [$decoder getJunctionValue]]
        }
      }
      11 {
        set rule [$decoder getRule]
        set width [$rule getWidth]
      }
      4 - 5 {
        if { $opcode == 5 } {
          lassign [$decoder getPoint_ext] x y ext
        } else {
          lassign [$decoder getPoint] x y
          set ext [expr { $width / 2 }]
        }
        set point [list $x $y $ext]
        dict set points [$decoder getJunctionId] $point
        if { [llength $last] } {
          lassign $last x0 y0 ext0
          set half [expr { $width / 2 }]
          if { $x0 == $x } {
            odb::dbSBox_create $swire $layer [expr { $x - $half }] [expr { min($y0, $y) - ($y0 < $y ? $ext0 : $ext) }] \
              [expr { $x + $half }] [expr { max($y0, $y) + ($y0 < $y ? $ext : $ext0) }] NONE
          } else {
            odb::dbSBox_create $swire $layer [expr { min($x0, $x) - ($x0 < $x ? $ext0 : $ext) }] [expr { $y - $half }] \
              [expr { max($x0, $x) + ($x0 < $x ? $ext : $ext0) }] [expr { $y + $half }] NONE
          }
        }
        set last $point
      }
      6 - 7 {
        set via [expr { $opcode == 7 ? [$decoder getTechVia] : [$decoder getVia] }]
        lassign $last x y
        odb::dbSBox_create $swire $via $x $y NONE
        dict set points [$decoder getJunctionId] $last
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if { $rule ne "NULL" } {
          set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
          if { $layer_rule ne "NULL" } {
            set rule $layer_rule
            set width [$rule getWidth]
          }
        }
        set last [list $x $y [expr { $width / 2 }]]
      }
      8 {
        set patches [lassign $patches patch]
        lassign $patch left bottom right top
        lassign $last x y
        odb::dbSBox_create $swire $layer [expr { $x + $left }] [expr { $y + $bottom }] [expr { $x + $right }] \
          [expr { $y + $top }] NONE
      }
      2 - 3 {
        utl::error FLW 310 "net [$net getName] has a wire opcode ($opcode) that the hold does not draw"
      }
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

set held_wires [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || $net in $routed || [$net getWire] eq "NULL" } {
    continue
  }
  dict set held_wires [$net getName] [list $net [hold_net $net]]
}
utl::info FLW 311 "[dict size $held_wires] nets held as special wiring during the route"

# ROUTE ON METAL2 AND METAL3
# The release's route guides reach Metal5, and the router stops on a guide above its top layer
# (DRT-0155) even on a net that it does not route, so they are cleared first.
foreach net [$block getNets] {
  $net clearGuides
}
# The release's pin access points are dropped as well. The router computes its own, and writing
# them back over the release's crashed it (dbITerm::setAccessPoint, signal 11).
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-Metal3
global_route -congestion_iterations 50 -verbose
set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco3_route_drc.rpt]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
detailed_route {*}$route_args

# WIRING GIVEN BACK
dict for {name held} $held_wires {
  lassign $held net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

set high {}
foreach net $routed {
  set layers [net_layers $net]
  utl::info FLW 312 "routed net [$net getName]: layers [join $layers {, }]"
  if { ![llength $layers] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend high "[$net getName] (not routed)"
  } elseif { [net_top_level $net] > $held_level } {
    lappend high [$net getName]
  }
}
if { [llength $high] } {
  utl::error FLW 313 "routed nets outside Metal1 to Metal3: $high"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco3_antennas.log
utl::info FLW 314 "[llength $routed] nets routed, [dict size $held_wires] held"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO3_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
