# Top-level power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the strip and channel cells, wide M8 and M9 straps under the bumps. M8 and M9 carry
# nothing else, so their straps are as wide as the layers allow (2 um, 1 um apart), a third of each layer a net:
# with 1.6 um at an 8 um pitch the partitions' currents dropped 4.5% at sign-off.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.24 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.32 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions join the M7 straps from their M6 pins. The channel's M5 straps stop 0.54 um short of the partitions'
# north and south edges, where the partitions' M5 pins are reached: straps ending at the edge broke the spacing
# rules beside those pin wires.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {aida_lane aida_fe} -orient {R0 MY} -halo {0 0.54 0 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
