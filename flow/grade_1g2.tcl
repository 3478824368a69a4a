# Settings of every level, 1.2 GHz grade

# Keep the repair to port delays as the constraints give them, since the budgets are absolute figures that the
# layout tool would otherwise lengthen with the period of a missed clock (read by the grade's timing hook)
set port_growth 0

# Cut setup from the scan enable in the flow alone. Functional mode holds it low by case analysis and shift mode times
# it at 10 ns, so no sign-off check times it against clk_core; the flow frees it only for hold repair of the shift
# paths, and setup repair then built a repeater tree on it (3,221 more cells in release 1.3's front end).
set setup_free_ports {scan_en}
if {![llength [info procs flow_read_sdc_shared]]} {
  rename flow_read_sdc flow_read_sdc_shared
}
proc flow_read_sdc {clocked} {
  flow_read_sdc_shared $clocked
  set_false_path -setup -from [get_ports $::setup_free_ports]
}
