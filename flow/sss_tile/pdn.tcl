# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The Metal5 straps run level like the rails, so narrow upright Metal4 stripes join the two.
# Without them every via stack would lie along a whole rail and close Metal2 to Metal4 there.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 0.84 -pitch 48.0 -offset 12.0 -spacing 3.0
add_pdn_stripe -grid core -layer Metal5 -width 2.4 -pitch 30.24 -offset 7.56 -spacing 6.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
