# Lane power grid

source $flow_root/flow/lib/grid_partition.tcl

# The register-file macros draw most of the lane's current. With only the core's M5 straps, each macro stack fed
# its whole current through one M5 strap and its vias to the M6 straps, 1 mA a via. M5 straps of their own every
# 1.92 um, two tracks wide, spread it over four times as many vias.
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.24 -pitch 1.92 -offset 0.48
add_pdn_connect -grid macros -layers {M5 M6}
