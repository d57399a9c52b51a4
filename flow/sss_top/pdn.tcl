# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Metal5 straps in the standard cell areas would sit on the rails' via stacks to TopMetal1, and
# Metal5 is the bands' signal layer, so Metal5 straps go over the SRAMs only.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -pitch 61.56 -offset 15.39 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies are upright Metal4 pins, which Metal5 straps cross.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary -halo {3.78 3.78 3.78 3.78}
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 30.24 -offset 7.56
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# TILE GRID
define_pdn_grid -name tile -macro -cells sss_tile -voltage_domains CORE \
  -grid_over_boundary -halo {1.92 3.78 1.92 3.78}
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
