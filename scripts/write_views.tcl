# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [file normalize [info script]]] cell_liberty.tcl]
source $root/flow/common/corner_spef.tcl
source $root/scripts/spef_annotation.tcl
source $root/scripts/view_arcs.tcl

# LIBRARIES
# One corner a session, because with several corners loaded every view gets the slow
# clock-to-output delays.
set corner_name(slow) slow_1p08V_125C
set corner_name(typ) typ_1p20V_25C
set corner_name(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
if {![info exists corner_name($corner)]} {
  error "write_views: unknown corner $corner"
}
define_corners $corner
read_liberty -corner $corner [cell_liberty $corner_name($corner)]
if {$level eq "sss_top"} {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner($corner).lib
  read_liberty -corner $corner $::env(VIEWS_TILE)/sss_tile_$corner.lib
}

# DESIGN
read_db $::env(VIEWS_DB)
set routed [expr {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""}]
file mkdir $::env(VIEWS_OUT)
if {$routed} {
  set scaled $::env(VIEWS_OUT)/${level}_$corner.spef
  write_corner_spef $::env(VIEWS_SPEF) $corner $scaled
  read_spef $scaled
  set ::clock_tree_built 1
  check_annotation $::env(VIEWS_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
set ::env(SSS_VIEWS) 1
read_sdc $root/constraints/$level.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
# The clock-to-output arcs are written without derates, because a parent derates them again.
set view $::env(VIEWS_OUT)/${level}_$corner.lib
write_timing_model -scene $corner -library_name ${level}_$corner $view

# CHECK ARCS WITH DERATES
# Hold is timed with ideal input transitions, the fastest that a parent can give, and setup
# behind sign-off's sg13g2_buf_4. OpenSTA keeps the old delays after a late driver until the
# parasitics are read again, so the SPEF is read once more.
set hold_margins [input_check_margins min]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {$routed} {
  read_spef $scaled
  file delete $scaled
} else {
  estimate_parasitics -placement
}
set setup_margins [input_check_margins max]

# EARLIEST CLOCK TO OUTPUT
# write_timing_model writes the latest delay alone, and with the kit's Liberty the earliest path
# to a port runs up to 2% faster (smaller pin capacitances for min delays). The earliest delay
# gets an arc of its own, timed without derates.
unset_timing_derate
set spreads [output_spreads]
lassign [write_view_arcs $view $setup_margins $hold_margins $spreads] checks split
puts "write_views: $checks setup and hold arcs of $view carry the derates, $split clock-to-output arcs split"

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/$level.lef

  # ANTENNA DATA
  # write_abstract_lef gives no antenna areas, so a parent's checker would see no gate behind a
  # pin. The odb's antenna models are read in Python, where their area lists can be read.
  set ::env(ANTENNA_DB) $::env(VIEWS_DB)
  set ::env(ANTENNA_LEF) $::env(VIEWS_OUT)/$level.lef
  set ::env(ANTENNA_TECH_LEF) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  puts [exec openroad -python -no_splash -exit $root/scripts/lef_antenna.py 2>@1]

  # The plain netlist leaves out the physical-only cells, so that a timing tool links it without
  # black boxes. Antenna diodes stay, because the SPEF names their pins.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set timed [llength [get_lib_cells -quiet */[$master getName]]]
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      set type [$master getType]
      if {[regexp {^(COVER|RING|PAD_SPACER|CORE_(FEEDTHROUGH|SPACER|WELLTAP)|ENDCAP)} $type]
          || (!$timed && !$signal_pins)} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(VIEWS_OUT)/$level.v
  write_verilog -include_pwr_gnd $::env(VIEWS_OUT)/$level.pg.v
}
puts "write_views: $level $corner written to $::env(VIEWS_OUT)"
