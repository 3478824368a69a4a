# Front-end power grid

source $flow_root/flow/lib/grid_partition.tcl

# The twelve SRAMs draw most of the front end's current. With only the core's M5 straps at a 4.32 um pitch, each
# macro's current reached the M6 straps through the few M5 straps over it, and the drop peaked at the cells beside
# the east scratchpad pairs. M5 straps of the macros' own every 1.92 um, two tracks wide, joined to their M4 rails
# and the M6 straps, spread it over four times as many vias, as in the lane.
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.24 -pitch 1.92 -offset 0.48
add_pdn_connect -grid macros -layers {M5 M6}
