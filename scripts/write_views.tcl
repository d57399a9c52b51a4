# Run as: VIEWS_LEVEL=sss_tile VIEWS_CORNER=fast VIEWS_DB=6_final.odb [VIEWS_SPEF=6_final.spef]
#   VIEWS_OUT=folder [VIEWS_LEF=1] openroad -no_init -exit scripts/write_views.tcl
# One corner a session: with several corners loaded, every view gets the slow clock-to-output.
set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [file normalize [info script]]] cell_liberty.tcl]
source $root/flow/common/corner_spef.tcl

# LIBRARIES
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
if {$routed} {
  set scaled $::env(VIEWS_OUT)/${level}_$corner.spef
  write_corner_spef $::env(VIEWS_SPEF) $corner $scaled
  read_spef $scaled
  file delete $scaled
  set ::clock_tree_built 1
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
# The flow's mode (scan_en and test_mode free), with the clock tree propagated once it is built.
set ::env(SSS_VIEWS) 1
read_sdc $root/constraints/$level.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $::env(VIEWS_OUT)
write_timing_model -scene $corner -library_name ${level}_$corner $::env(VIEWS_OUT)/${level}_$corner.lib
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/$level.lef

  # The plain netlist leaves out the physical-only cells (fill, decap, antenna, tap), like the
  # flow's own final netlist, so that a timing tool links it without black boxes.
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
      if {[regexp {^(COVER|RING|PAD_SPACER|CORE_(FEEDTHROUGH|SPACER|ANTENNACELL|WELLTAP)|ENDCAP)} [$master getType]]
          || (!$timed && !$signal_pins)} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(VIEWS_OUT)/$level.v
  write_verilog -include_pwr_gnd $::env(VIEWS_OUT)/$level.pg.v
}
puts "write_views: $level $corner written to $::env(VIEWS_OUT)"
