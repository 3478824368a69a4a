# Partition power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.24 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.32 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros take their supply from the M5 straps over their M4 rails
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macros -layers {M4 M5}
