# Floorplan stage

source $::env(FLOW_ROOT)/flow/lib/common.tcl

# Read the netlist
flow_read_lefs
flow_read_libs
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)
flow_set_rc
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

# Buffer every switching port; clocks get trees, scan ports get their chains' buffers
source $::env(FLOW_ROOT)/flow/lib/ports.tcl
flow_buffer_ports {clk_* scan_* pass_in* pass_out*}

# Outline, macros and pins of the level
source $flow_root/flow/$level/floorplan.tcl
flow_hook floorplan

# Add well taps, also as row end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $grid_script
pdngen
if {[info exists supply_pin_cuts]} {
  flow_cut_supply_pins
}
check_power_grid -net VDD
check_power_grid -net VSS

flow_metrics 1_floorplan
flow_save 1_floorplan
