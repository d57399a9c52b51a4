source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED RELEASE DATABASE
# ORFS has loaded the kit's standard-cell Liberty, revision 0.1.4 (eco/eco2_tile.mk, eco/eco2_top.mk).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO2_START_DB)
read_sdc $::env(ECO2_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(SSS_FLOW_COMMON)/eco_common.tcl
source $::env(SSS_FLOW_COMMON)/electrical_repair.tcl
source [file join [file dirname [file normalize [info script]]] eco2_extract.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# BLOCK ANTENNA DATA
# The top's database holds the tile's abstract as release 1.1 wrote it, without antenna data. The
# gate and diffusion areas of the tile's pins are taken from ECO 2's abstract, so that the
# antenna repair judges the top's nets into the tiles as sign-off does.
if { [info exists ::env(ECO2_BLOCK_LEF)] && $::env(ECO2_BLOCK_LEF) ne "" } {
  set channel [open $::env(ECO2_BLOCK_LEF)]
  set lef [read $channel]
  close $channel
  set macro ""
  set pin ""
  set annotated 0
  foreach line [split $lef \n] {
    if { [regexp {^\s*MACRO\s+(\S+)} $line -> name] } {
      set macro [[ord::get_db] findMaster $name]
      if { $macro eq "NULL" } {
        utl::error FLW 525 "the database has no master $name"
      }
      foreach mterm [$macro getMTerms] {
        if { [$mterm hasDefaultAntennaModel] } {
          utl::error FLW 526 "$name already has antenna data at [$mterm getName]"
        }
      }
    } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
      set pin [$macro findMTerm $name]
    } elseif { [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area] } {
      if { ![$pin hasDefaultAntennaModel] } {
        $pin createDefaultAntennaModel
      }
      [$pin getDefaultAntennaModel] addGateAreaEntry $area
      incr annotated
    } elseif { [regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area] } {
      $pin addDiffAreaEntry $area
      incr annotated
    }
  }
  if { $annotated == 0 } {
    utl::error FLW 527 "$::env(ECO2_BLOCK_LEF) gives no antenna area"
  }
  utl::info FLW 528 "$annotated antenna areas of the block's pins taken from $::env(ECO2_BLOCK_LEF)"
}
set electrical_margin $::env(ECO2_ELECTRICAL_MARGIN)
set setup_margin $::env(ECO2_SETUP_MARGIN)
set hold_margin $::env(ECO2_HOLD_MARGIN)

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
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt] $additional_args]

# RELEASE STATE
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc eco2_state { label } {
  eco_mode shift
  set hold_shift [sta::worst_slack -min]
  eco_mode func
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [llength [electrical_violations]]
  report_checks -path_delay max -digits 3 -fields {slew cap}
  utl::info FLW 520 "$label: [format %.3f $setup] ns setup, [format %.3f $hold] ns hold (func), [format %.3f $hold_shift] ns hold (shift), $electrical slew, capacitance and fanout violations"
  return [list $setup $hold $hold_shift $electrical]
}

eco_mode func
eco2_extract
lassign [eco2_state "release"] before_setup before_hold before_hold_shift before_electrical

# CLOCK DRIVER SLEW
# The kit's 0.1.4 Liberty gives the clock gate clones a slower output edge than 0.1.3 did, and
# sign-off holds clock pins to 150 ps at the typical corner. A clock driver whose slow-corner edge
# is over ECO2_CLOCK_SLEW gets a twin on the same inputs that takes half its registers
# (clock_split.tcl, as the top's own flow does). A twin loads its parent's net, so a parent left
# with more than the kit's fanout of 8 is split in turn, up to the root. These twins are the only
# change to the tree.
source $::env(SSS_FLOW_COMMON)/clock_split.tcl
proc eco2_clock_output { inst } {
  set name [$inst getName]
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" && ![string match clkbuf_* $name] && ![string match clock_* $name] } {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return ""
}

set clock_twins {}
foreach inst [$block getInsts] {
  set output [eco2_clock_output $inst]
  if { $output eq "" } {
    continue
  }
  set name [$inst getName]
  set slew [get_property [get_pins $name/[[$output getMTerm] getName]] slew_max]
  if { $slew > $::env(ECO2_CLOCK_SLEW) && [llength [clock_driver_loads $output]] > 1 } {
    set twin [split_clock_driver $block $inst $output eco2]
    lappend clock_twins [$twin getName]
    utl::info FLW 521 "$name drives its clock at [format %.3f $slew] ns, so [$twin getName] takes half its loads"
  }
}
for { set pass 1 } { $pass <= 4 && [llength $clock_twins] > 0 } { incr pass } {
  set split 0
  foreach inst [$block getInsts] {
    set output [eco2_clock_output $inst]
    if { $output ne "" && [llength [clock_driver_loads $output]] > 8 } {
      set twin [split_clock_driver $block $inst $output eco2_fanout$pass]
      lappend clock_twins [$twin getName]
      incr split
      utl::info FLW 529 "[$inst getName] drives more than 8 clock pins, so [$twin getName] takes half of them"
    }
  }
  if { $split == 0 } {
    break
  }
}
if { [llength $clock_twins] > 0 } {
  eco2_extract
}

# HOLD THE RELEASE PLACEMENT
# Release cells are locked while the detailed placer runs, so only new cells move. A release cell
# that a repair resized stays locked while it still fits where it stands.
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
      utl::warn FLW 522 "$name was resized and no longer fits in place, so the placer may move it"
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}

# REPAIR ROUNDS
# Setup is repaired by sizing in place first, and buffering is allowed only for what sizing leaves.
# Hold then gets delay cells in shift and functional mode. The extracted electrical list comes last
# before the route: after an edit of its own, the resizer's next repair stops with EST-0104.
proc eco2_repair_round { } {
  global electrical_margin setup_margin hold_margin
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap" -skip_buffer_removal -repair_tns 100 -verbose
  if { [sta::worst_slack -max] < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -verbose
  }
  eco_mode shift
  repair_timing -hold -hold_margin $hold_margin -verbose
  eco_mode func
  repair_timing -hold -hold_margin $hold_margin -verbose
  set ::gate_hold_parasitics none
  set ::gate_hold_margin $hold_margin
  uplevel #0 source $::env(SSS_FLOW_COMMON)/gate_hold.tcl
  repair_extracted_electrical
  remove_fillers
  set held [hold_release_cells]
  eco_route
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  eco2_extract
}

for { set repair_round 1 } { $repair_round <= 3 } { incr repair_round } {
  lassign [eco2_state "before round $repair_round"] setup hold hold_shift electrical
  if { $repair_round > 1 && $setup >= 0 && $hold >= 0 && $hold_shift >= 0 && $electrical == 0 } {
    break
  }
  eco2_repair_round
}
lassign [eco2_state "after repair"] after_setup after_hold after_hold_shift after_electrical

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
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    continue
  }
  if { ![dict exists $start_state $name] } {
    lappend added $name
    continue
  }
  lassign [dict get $start_state $name] master location
  if { $master ne [[$inst getMaster] getName] } {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if { $location ne [$inst getLocation] } {
    lappend moved $name
  }
}
set removed {}
dict for {name state} $start_state {
  if { [$block findInst $name] eq "NULL" && [lindex $state 0] ni $::env(FILL_CELLS) } {
    lappend removed $name
  }
}
set changes [open $::env(RESULTS_DIR)/eco2_cells.txt w]
foreach name $added {
  puts $changes "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach line $resized {
  puts $changes "resized $line"
}
foreach name $moved {
  puts $changes "moved $name"
}
foreach name $removed {
  puts $changes "removed $name"
}
close $changes
utl::info FLW 523 "[llength $added] cells added, [llength $removed] removed, [llength $resized] resized in place, [llength $moved] moved ($moved)"
utl::info FLW 524 "setup [format %.3f $before_setup] -> [format %.3f $after_setup] ns, hold (func) [format %.3f $before_hold] -> [format %.3f $after_hold] ns, hold (shift) [format %.3f $before_hold_shift] -> [format %.3f $after_hold_shift] ns, electrical violations $before_electrical -> $after_electrical"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO2_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
