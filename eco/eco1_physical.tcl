source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED RELEASE TOP
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START_DB)
read_sdc $::env(ECO1_START_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(SSS_FLOW_COMMON)/eco_common.tcl
source $::env(SSS_FLOW_COMMON)/electrical_repair.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set electrical_margin 30

# The flow's own detailed routing arguments, which eco_route passes on.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt] $additional_args]

proc inst_xy { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master findMTerm CLK] ne "NULL" }]
}

proc is_supply { iterm } {
  return [expr { [$iterm getSigType] in {POWER GROUND} }]
}

proc is_tie { inst } {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# STATE BEFORE THE ECO
# Every placed cell of the release and its master, to hold them and to count what moved.
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
eco_mode func
eco_extract
set before_setup [sta::worst_slack -max]
set before_hold_func [sta::worst_slack -min]
set before_electrical [llength [electrical_violations]]
eco_mode shift
set before_hold_shift [sta::worst_slack -min]
eco_mode func
utl::info FLW 401 "release: [format %.3f $before_setup] ns setup, [format %.3f $before_hold_func] ns hold (func), [format %.3f $before_hold_shift] ns hold (shift), $before_electrical slew, capacitance and fanout violations"

# NETLIST OF THE PATCHED RTL
# The ECO's synthesis, linked by ORFS, names its registers as the release does.
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(ECO1_NETLIST_DB)
set netlist [[$netlist_db getChip] getBlock]

set new_flops {}
foreach inst [$netlist getInsts] {
  if { [is_register $inst] && [$block findInst [$inst getName]] eq "NULL" } {
    lappend new_flops $inst
  }
}
if { [llength $new_flops] == 0 } {
  utl::error FLW 402 "the patched netlist has no register that the release lacks"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] ne "NULL" && [$netlist findInst [$inst getName]] eq "NULL" } {
    utl::error FLW 403 "release register [$inst getName] is missing from the patched netlist"
  }
}
utl::info FLW 404 "[llength $new_flops] new registers: [lmap inst $new_flops { $inst getName }]"

# FAN-IN CONES
# Every combinational cell between a new register's data input and the registers, macros and
# ports before it is copied. The cone's own nets get new names, and a cone input is the net that
# the same register or port drives in the release. Tie cells are copied one for each pin, as the
# flow's tie repair leaves them. A reset that is not tied comes from a release register beside
# the new one (CLOCK, SCAN ENABLE AND RESET), since the reset tree is buffered there.
set cone {}
set boundary [dict create]
set pending {}
foreach flop $new_flops {
  lappend pending [$flop findITerm D]
  set reset_driver [output_iterm [[$flop findITerm RESET_B] getNet]]
  if { $reset_driver ne "" && [is_tie [$reset_driver getInst]] } {
    lappend pending [$flop findITerm RESET_B]
  }
}
while { [llength $pending] } {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 405 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected in the patched netlist"
  }
  if { [dict exists $boundary [$net getName]] } {
    continue
  }
  set driver [output_iterm $net]
  if { $driver eq "" } {
    if { [llength [$net getBTerms]] == 0 } {
      utl::error FLW 406 "net [$net getName] has no driver in the patched netlist"
    }
    dict set boundary [$net getName] [list port [[lindex [$net getBTerms] 0] getName]]
    continue
  }
  set driver_inst [$driver getInst]
  if { [is_register $driver_inst] } {
    dict set boundary [$net getName] [list pin [$driver_inst getName] [[$driver getMTerm] getName]]
  } elseif { [is_tie $driver_inst] } {
    dict set boundary [$net getName] [list tie [[$driver_inst getMaster] getName] [[$driver getMTerm] getName]]
  } elseif { $driver_inst ni $cone } {
    lappend cone $driver_inst
    foreach input [$driver_inst getITerms] {
      if { [$input isInputSignal] } {
        lappend pending $input
      }
    }
  }
}
utl::info FLW 407 "[llength $cone] logic cells in the cones, [dict size $boundary] cone inputs"

# Release net of a cone input. A port's input buffer is followed to its output.
proc release_net { kind args } {
  set block [ord::get_db_block]
  if { $kind eq "port" } {
    set net [[$block findBTerm [lindex $args 0]] getNet]
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $loads] == 1 } {
      set buffer [[lindex $loads 0] getInst]
      if { [string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
        set net [[$buffer findITerm X] getNet]
      }
    }
    return $net
  }
  lassign $args inst_name pin
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 408 "cone input $inst_name/$pin has no register of that name in the release"
  }
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 409 "$inst_name/$pin drives no net in the release"
  }
  return $net
}

# NEW CELLS
global_route -start_incremental
# Copied logic keeps the synthesized cell's number under an eco1_ prefix in its module.
set new_cells {}
set copied [dict create]
proc copy_name { name { kind "" } } {
  set module [string range $name 0 [string last / $name]]
  set leaf [string trim [string range $name [string length $module] end] _]
  return "${module}eco1_$kind$leaf"
}
foreach flop $new_flops {
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] [$flop getName]]
  dict set copied [$flop getName] $inst
  lappend new_cells $inst
}
foreach gate $cone {
  set inst [odb::dbInst_create $block [$db findMaster [[$gate getMaster] getName]] [copy_name [$gate getName]]]
  dict set copied [$gate getName] $inst
  lappend new_cells $inst
}

# CONNECTIONS
# Nets inside the cone are created once, named after the synthesized net with a prefix of their
# own, since synthesis numbers cells and nets apart.
set cone_nets [dict create]
proc cone_net { netlist_net } {
  global cone_nets
  set name [$netlist_net getName]
  if { ![dict exists $cone_nets $name] } {
    dict set cone_nets $name [odb::dbNet_create [ord::get_db_block] [copy_name $name net_]]
  }
  return [dict get $cone_nets $name]
}

foreach source [concat $new_flops $cone] {
  set target [dict get $copied [$source getName]]
  foreach iterm [$source getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net eq "NULL" || $pin eq "CLK" || [is_supply $iterm] } {
      continue
    }
    if { $pin eq "RESET_B" && ![dict exists $boundary [$net getName]] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      [$target findITerm $pin] connect [cone_net $net]
      continue
    }
    set kind cone
    if { [dict exists $boundary [$net getName]] } {
      set input [dict get $boundary [$net getName]]
      set kind [lindex $input 0]
    }
    if { $kind eq "tie" } {
      lassign $input kind tie_master tie_pin
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] "[$target getName]_tie_$pin"]
      set tie_net [odb::dbNet_create $block "[$target getName]_${pin}_tied"]
      [$tie findITerm $tie_pin] connect $tie_net
      [$target findITerm $pin] connect $tie_net
      lappend new_cells $tie
    } elseif { $kind eq "pin" && [dict exists $copied [lindex $input 1]] } {
      [$target findITerm $pin] connect [cone_net $net]
    } elseif { $kind in {pin port} } {
      [$target findITerm $pin] connect [release_net {*}$input]
    } else {
      [$target findITerm $pin] connect [cone_net $net]
    }
  }
}

# PORTS
# A port that the new logic drives loses the tie cell that held it, and gets an output buffer
# beside its pin like the other bits of the record.
set removed_cells {}
set port_buffers {}
foreach bterm [$netlist getBTerms] {
  set driver [output_iterm [$bterm getNet]]
  if { $driver eq "" || ![dict exists $copied [[$driver getInst] getName]] } {
    continue
  }
  set port [$block findBTerm [$bterm getName]]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if { ![is_tie $inst] } {
      utl::error FLW 410 "port [$port getName] is driven by [$inst getName] in the release, not by a tie cell"
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "output_[string trim [regsub -all {\W+} [$port getName] _] _]"]
  [$buffer findITerm A] connect [cone_net [$bterm getNet]]
  [$buffer findITerm X] connect $port_net
  lassign [$port getFirstPinLocation] placed x y
  dict set port_buffers $buffer [list $x $y]
  lappend new_cells $buffer
}
utl::info FLW 411 "[dict size $port_buffers] ports driven by new registers, tie cells removed: $removed_cells"

# PLACEMENT TARGETS
# A new register goes beside the release register whose clock it takes. Every other new cell
# goes to the mean position of the cells it connects to: the drivers of the release nets it
# reads, and the other new cells, found by repeated averaging. Port buffers stay at their pins.
proc anchor_xy { net } {
  set driver [output_iterm $net]
  if { $driver ne "" } {
    return [inst_xy [$driver getInst]]
  }
  if { [llength [$net getBTerms]] } {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] placed x y
    return [list $x $y]
  }
  return {}
}

proc module_of { name } {
  return [string range $name 0 [string first / $name]]
}

set is_new [dict create]
foreach inst $new_cells {
  dict set is_new $inst 1
}
set anchors [dict create]
set neighbours [dict create]
set module_anchors [dict create]
foreach inst $new_cells {
  dict set anchors $inst {}
  dict set neighbours $inst {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [is_supply $iterm] } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst ne $inst && [dict exists $is_new $other_inst] } {
        dict lappend neighbours $inst $other_inst
      }
    }
    set driver [output_iterm $net]
    if { [$iterm isInputSignal] && ($driver eq "" || ![dict exists $is_new [$driver getInst]]) } {
      set xy [anchor_xy $net]
      if { [llength $xy] } {
        dict lappend anchors $inst $xy
        dict lappend module_anchors [module_of [$inst getName]] $xy
      }
    }
  }
}

proc mean_xy { points } {
  set x 0.0
  set y 0.0
  foreach xy $points {
    set x [expr { $x + [lindex $xy 0] }]
    set y [expr { $y + [lindex $xy 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# The mean of a module's cone inputs, or of all of them for a module that reads none.
proc module_center { module } {
  global module_anchors
  if { [dict exists $module_anchors $module] } {
    return [mean_xy [dict get $module_anchors $module]]
  }
  return [mean_xy [concat {*}[dict values $module_anchors]]]
}

# CLOCK, SCAN ENABLE AND RESET
# Each new register takes the clock net of a release register on its own clock branch in the
# patched netlist, with the same reset unless the reset is tied: one of its own module nearest
# the module's cone inputs. A clock net takes one new register at most, and only below the kit's
# fanout of 8: three more sinks on a record gate's net read 154.7 ps of slew at the typical
# corner, over sign-off's 150 ps. Scan enable and reset come from the same register.
proc sink_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

set clocks_taken [dict create]
set reference [dict create]
set position [dict create]
set free [dict create]
foreach flop $new_flops {
  set inst [dict get $copied [$flop getName]]
  set module [module_of [$inst getName]]
  lassign [module_center $module] x y
  set reset_net [[$flop findITerm RESET_B] getNet]
  set tied [dict exists $boundary [$reset_net getName]]
  set best ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    set candidate [$block findInst [[$iterm getInst] getName]]
    if { ![$iterm isInputSignal] || $candidate eq "NULL" || [dict exists $is_new $candidate]
         || [[$candidate getMaster] findMTerm SCD] eq "NULL" } {
      continue
    }
    if { !$tied && [[[$iterm getInst] findITerm RESET_B] getNet] ne $reset_net } {
      continue
    }
    set candidate_clock [[$candidate findITerm CLK] getNet]
    if { [dict exists $clocks_taken [$candidate_clock getName]] || [sink_count $candidate_clock] >= 8 } {
      continue
    }
    lassign [inst_xy $candidate] candidate_x candidate_y
    set distance [expr { abs($candidate_x - $x) + abs($candidate_y - $y) }]
    if { [module_of [$candidate getName]] ne $module } {
      set distance [expr { $distance + 1e12 }]
    }
    if { $best eq "" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 412 "no release register with room on its clock net shares the clock and reset of [$flop getName]"
  }
  dict set reference $inst $best
  set release_clock [[$best findITerm CLK] getNet]
  dict set clocks_taken [$release_clock getName] 1
  [$inst findITerm CLK] connect $release_clock
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  if { !$tied } {
    [$inst findITerm RESET_B] connect [[$best findITerm RESET_B] getNet]
  }
  dict set position $inst [inst_xy $best]
  utl::info FLW 413 "[$inst getName] clocked by [$release_clock getName] beside [$best getName]"
}

foreach inst $new_cells {
  if { [dict exists $port_buffers $inst] } {
    dict set position $inst [dict get $port_buffers $inst]
  } elseif { ![dict exists $position $inst] } {
    dict set position $inst [module_center [module_of [$inst getName]]]
    dict set free $inst 1
  }
}
for { set pass 0 } { $pass < 50 } { incr pass } {
  foreach inst [dict keys $free] {
    set points [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] {
      lappend points [dict get $position $other]
    }
    if { [llength $points] } {
      dict set position $inst [mean_xy $points]
    }
  }
}

# Targets are clamped to the core; detailed placement then finds each a free site nearby.
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2))) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2))) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# A chain is traced back from its scan_out port through flops, buffers and the tile it passes,
# to its scan_in port. Returns the flops before and after the tile.
proc trace_chain { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set before {}
  set after {}
  set in_tile 0
  while { 1 } {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if { "scan_in\[$chain\]" in $ports } {
      break
    }
    set driver [output_iterm $net]
    if { $driver eq "" } {
      utl::error FLW 414 "scan chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      regsub {^scan_out} [[$driver getMTerm] getName] scan_in input
      set net [[$inst findITerm $input] getNet]
      set in_tile 1
    } elseif { [$master findMTerm SCD] ne "NULL" } {
      if { $in_tile } {
        set before [linsert $before 0 $inst]
      } else {
        set after [linsert $after 0 $inst]
      }
      set net [[$inst findITerm SCD] getNet]
    } else {
      set inputs [lmap iterm [$inst getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
      if { [llength $inputs] != 1 } {
        utl::error FLW 415 "scan chain $chain passes [$inst getName], which is not a buffer"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [list $before $after]
}

proc chain_lengths { chains } {
  set lengths {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    lassign [trace_chain $chain] before after
    lappend lengths [expr { [llength $before] + [llength $after] }]
  }
  return $lengths
}

set chains 0
while { [$block findBTerm "scan_out\[$chains\]"] ne "NULL" } {
  incr chains
}
set start_lengths [chain_lengths $chains]

# Each new flop goes into the chain just ahead of a release register on its own clock net, so it
# shifts on the same clock branch as its neighbours, the one in the shortest chain. Where that
# chain would grow to more than two flops over the shortest, the nearest register in a chain with
# room is taken instead: every flop takes the rising edge of clk, so no lockup latch is needed.
set chain_of [dict create]
for { set chain 0 } { $chain < $chains } { incr chain } {
  foreach inst [concat {*}[trace_chain $chain]] {
    dict set chain_of $inst $chain
  }
}
set chain_lengths $start_lengths
foreach flop $new_flops {
  set inst [dict get $copied [$flop getName]]
  set next ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set candidate [$iterm getInst]
    if { $candidate eq $inst || ![dict exists $chain_of $candidate] } {
      continue
    }
    set length [lindex $chain_lengths [dict get $chain_of $candidate]]
    if { $next eq "" || $length < $next_length } {
      set next $candidate
      set next_length $length
    }
  }
  set limit [expr { [tcl::mathfunc::min {*}$chain_lengths] + 2 }]
  if { $next eq "" || $next_length + 1 > $limit } {
    lassign [inst_xy $inst] x y
    set next ""
    dict for {candidate chain} $chain_of {
      if { [lindex $chain_lengths $chain] + 1 > $limit } {
        continue
      }
      lassign [inst_xy $candidate] candidate_x candidate_y
      set distance [expr { abs($candidate_x - $x) + abs($candidate_y - $y) }]
      if { $next eq "" || $distance < $next_distance } {
        set next $candidate
        set next_distance $distance
      }
    }
  }
  set chain [dict get $chain_of $next]
  lset chain_lengths $chain [expr { [lindex $chain_lengths $chain] + 1 }]
  set scan_net [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_net
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  utl::info FLW 416 "[$inst getName] stitched into chain $chain ahead of [$next getName]"
}

set report [open $::env(ECO1_CHAINS) w]
puts $report [format "%-6s %-12s %-12s %-56s %s" chain before_tile after_tile first last]
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lassign [trace_chain $chain] before after
  set flops [concat $before $after]
  lappend lengths [llength $flops]
  puts $report [format "%-6s %-12s %-12s %-56s %s" $chain [llength $before] [llength $after] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
set added [expr { [tcl::mathop::+ {*}$lengths] - [tcl::mathop::+ {*}$start_lengths] }]
if { $added != [llength $new_flops] } {
  utl::error FLW 417 "the chains hold $added more flops, not [llength $new_flops]"
}
utl::info FLW 418 "chain lengths $start_lengths before, $lengths after"
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2 } {
  utl::warn FLW 425 "the top's own chain segments differ by more than 2 flops"
}

# TOUCHED NETS
# Release nets that gained or lost a pin lose their wires, so that the router draws them again.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![is_supply $iterm] && [$net getWire] ne "NULL" } {
      dict set touched [$net getName] $net
    }
  }
}

# HOLD THE RELEASE
# Release cells are locked while the detailed placer runs, so only new cells move. A release cell
# that the repairs resized is locked too while it still fits where it stands, which it mostly
# does with the fill taken out.
proc overlaps_other { inst } {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if { [$box xMax] > [$core xMax] } {
    return 1
  }
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if { $other ne $inst && [$other isPlaced] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
         && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      return 1
    }
  }
  return 0
}

proc hold_release_cells { } {
  global start_state
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_state $name] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    if { [lindex [dict get $start_state $name] 0] ne [[$inst getMaster] getName] && [overlaps_other $inst] } {
      utl::warn FLW 423 "$name was resized and no longer fits in place, so the placer may move it"
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}

proc free_release_cells { held } {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# LEGALIZE AND ROUTE
# The fill is taken out for the placer and put back at the end.
remove_fillers
set held [hold_release_cells]
detailed_placement
check_placement -verbose
foreach name [dict keys $touched] {
  odb::dbWire_destroy [[dict get $touched $name] getWire]
}
utl::info FLW 419 "[dict size $touched] release nets rerouted"
eco_route
free_release_cells $held

# REPAIR ON THE EXTRACTION
# The rounds of the top's own ECO: slew, capacitance and fanout, hold in shift and then
# functional mode, setup, the clock gate enables, and the extracted electrical list, each round
# routed and extracted again. A round is repeated, at most twice, while anything is left.
proc eco1_state { label } {
  eco_mode shift
  set hold_shift [sta::worst_slack -min]
  eco_mode func
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [llength [electrical_violations]]
  utl::info FLW 420 "$label: [format %.3f $setup] ns setup, [format %.3f $hold] ns hold (func), [format %.3f $hold_shift] ns hold (shift), $electrical slew, capacitance and fanout violations"
  return [list $setup $hold $hold_shift $electrical]
}

proc eco1_repair_round { } {
  global electrical_margin
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  eco_mode shift
  repair_timing -hold -hold_margin $::env(SSS_ECO_HOLD_MARGIN) -verbose
  eco_mode func
  repair_timing -hold -hold_margin $::env(SSS_ECO_HOLD_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(SSS_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  set ::gate_hold_parasitics none
  set ::gate_hold_margin $::env(SSS_ECO_HOLD_MARGIN)
  uplevel #0 source $::env(SSS_FLOW_COMMON)/gate_hold.tcl
  repair_extracted_electrical
  set held [hold_release_cells]
  eco_route
  free_release_cells $held
  eco_extract
}

eco_extract
# gate_hold.tcl runs at the global level, so the round count has a name of its own.
for { set repair_round 1 } { $repair_round <= 3 } { incr repair_round } {
  lassign [eco1_state "before round $repair_round"] setup hold hold_shift electrical
  if { $repair_round > 1 && $setup >= 0 && $hold >= 0 && $hold_shift >= 0 && $electrical == 0 } {
    break
  }
  eco1_repair_round
}
lassign [eco1_state "after repair"] after_setup after_hold after_hold_shift after_electrical

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# CHANGES
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* $name] } {
    continue
  }
  if { ![dict exists $start_state $name] } {
    lappend added $name
    continue
  }
  lassign [dict get $start_state $name] master location
  if { $master ne [[$inst getMaster] getName] } {
    lappend resized $name
  }
  if { $location ne [$inst getLocation] } {
    lappend moved $name
  }
}
set removed {}
dict for {name state} $start_state {
  if { [$block findInst $name] eq "NULL" && ![string match FILLER_* $name] } {
    lappend removed $name
  }
}
set cell_list [open $::env(RESULTS_DIR)/eco1_cells.txt w]
puts $cell_list [join $added \n]
close $cell_list
utl::info FLW 421 "[llength $added] cells added, [llength $removed] removed ($removed), [llength $resized] resized ($resized), [llength $moved] moved ($moved)"
utl::info FLW 422 "setup [format %.3f $before_setup] -> [format %.3f $after_setup] ns, hold (func) [format %.3f $before_hold_func] -> [format %.3f $after_hold] ns, hold (shift) [format %.3f $before_hold_shift] -> [format %.3f $after_hold_shift] ns, electrical violations $before_electrical -> $after_electrical"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO1_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
