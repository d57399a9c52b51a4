proc fail {message} {
  puts "window_share: FAIL $message"
  exit 1
}

set window_path u_mask/u_window_file
set limit_pct 45.0

# DESIGN
if {![info exists ::env(WINDOW_SHARE_DESIGN)]} {
  fail "WINDOW_SHARE_DESIGN is not set"
}
set design $::env(WINDOW_SHARE_DESIGN)
if {![file readable $design]} {
  fail "cannot read $design"
}

if {[file extension $design] eq ".odb"} {
  if {[catch {read_db $design} message]} {
    fail "read_db: $message"
  }
} else {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
  source [file join [file dirname [file normalize [info script]]] cell_liberty.tcl]
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  read_liberty [cell_liberty typ_1p20V_25C]
  if {[catch {read_verilog $design; link_design -hier sss_tile} message]} {
    fail "netlist: $message"
  }
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no block"
}
set micron [$block getDbUnitsPerMicron]

# STANDARD CELLS
# Fill, decap and antenna cells are physical only and stay out of both sums.
proc is_logic {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::micron * $::micron)}]
}

# WINDOW FILE INSTANCES
# A hierarchical database is searched by module, which also catches buffers that repair placed
# inside the window file under other names. Every database is also searched by instance name,
# because the scan flops that replace the flops after the floorplan belong to no module.
set window {}

proc collect_module {module} {
  foreach inst [$module getInsts] {
    dict set ::window [$inst getName] $inst
  }
  foreach child [$module getChildren] {
    collect_module [$child getMaster]
  }
}

set method name
set mod_inst [$block findModInst $window_path]
if {$mod_inst ne "NULL"} {
  set method "module and name"
  collect_module [$mod_inst getMaster]
}
set dotted [string map {/ .} $window_path]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $window_path/* $name] || [string match $dotted.* $name]} {
    dict set window [$inst getName] $inst
  }
}
if {![dict size $window]} {
  fail "no instance under $window_path"
}

# CLOCK GATES OUTSIDE THE MODULE
# A gate that the flow moved or merged out of the window file still counts when its clock
# reaches a window file register, directly or through clock buffers and inverters.
proc reaches_window {net depth} {
  if {$depth > 16} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set sink [$term getInst]
    if {[dict exists $::window [$sink getName]]} {
      return 1
    }
    if {[regexp {^sg13g2_(buf|inv)_} [[$sink getMaster] getName]]} {
      foreach output [$sink getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        if {[reaches_window [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set outside_gates 0
foreach inst [$block getInsts] {
  if {[dict exists $window [$inst getName]]} continue
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set clock_term [$inst findITerm GCLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
  if {[reaches_window [$clock_term getNet] 0]} {
    dict set window [$inst getName] $inst
    incr outside_gates
  }
}

# AREAS
# Spare cells serve no function yet, so they stay out of the tile's cell area.
set tile_area 0.0
set tile_cells 0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if {![is_logic [$inst getMaster]]} continue
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [cell_area $inst]}]
    incr spare_cells
    continue
  }
  set tile_area [expr {$tile_area + [cell_area $inst]}]
  incr tile_cells
}

set window_area 0.0
set window_cells 0
set window_gates 0
dict for {name inst} $window {
  if {![is_logic [$inst getMaster]]} continue
  set window_area [expr {$window_area + [cell_area $inst]}]
  incr window_cells
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    incr window_gates
  }
}

if {$tile_area <= 0.0} {
  fail "no standard cell in $design"
}
set share [expr {100.0 * $window_area / $tile_area}]

# REPORT
puts "design $design"
puts "window_file_search $method"
puts "window_file_cells $window_cells"
puts "window_file_clock_gates $window_gates ($outside_gates outside $window_path)"
puts [format "window_file_area_um2 %.1f" $window_area]
puts "tile_cells $tile_cells"
puts [format "tile_cell_area_um2 %.1f" $tile_area]
puts [format "spare_cells_left_out %d (%.1f um2)" $spare_cells $spare_area]
puts [format "window_file_share_pct %.2f" $share]

if {$share > $limit_pct} {
  fail [format "window file share %.2f%% is above %.0f%%" $share $limit_pct]
}
puts "window_share: PASS"
exit 0
