# scp_tile, functional mode
set_units -time ps -capacitance fF

# core clock
set period 1066.6
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is held low in this mode, so the scan flops take D and the
# clock gates follow their enables. Shift is timed in its own mode. The flow
# leaves it free after the clock tree, so that hold repair covers the chains.
if {![info exists ::test_pins_free] || !$::test_pins_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# port loads and drivers
set_load 10 [all_outputs]
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Every tile port is registered. The top's side of a boundary path takes
# 65% of the period and the tile's own side the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary [expr {0.65 * $period}]

# The flow's repair stages add a setup margin on the port paths
# (::port_margin_ps); sign-off reads the budgets as they stand.
if {[info exists ::port_margin_ps]} {
    set boundary [expr {$boundary + $::port_margin_ps}]
}

# capsule ingress
set_input_delay {*}$outside -max $boundary [get_ports {cap_valid cap_data[*] cap_last cap_qid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cap_valid cap_data[*] cap_last cap_qid[*]}]
set_output_delay {*}$outside -max $boundary [get_ports cap_ready]
set_output_delay {*}$outside -min 0 [get_ports cap_ready]

# transfer descriptors
set_input_delay {*}$outside -max $boundary [get_ports dsc_ready]
set_input_delay {*}$outside -min 0 [get_ports dsc_ready]
set_output_delay {*}$outside -max $boundary [get_ports {dsc_valid dsc_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dsc_valid dsc_data[*]}]

# storage completions
set_input_delay {*}$outside -max $boundary [get_ports {stc_valid stc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {stc_valid stc_data[*]}]
set_output_delay {*}$outside -max $boundary [get_ports stc_ready]
set_output_delay {*}$outside -min 0 [get_ports stc_ready]

# miss requests and responses
set_input_delay {*}$outside -max $boundary [get_ports {miss_req_ready miss_rsp_valid miss_rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {miss_req_ready miss_rsp_valid miss_rsp_data[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {miss_req_valid miss_req_ns[*] miss_req_group[*]}]
set_output_delay {*}$outside -min 0 [get_ports {miss_req_valid miss_req_ns[*] miss_req_group[*]}]

# completion entries
set_input_delay {*}$outside -max $boundary [get_ports cqe_ready]
set_input_delay {*}$outside -min 0 [get_ports cqe_ready]
set_output_delay {*}$outside -max $boundary [get_ports {cqe_valid cqe_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cqe_valid cqe_data[*]}]

# control and events
set_input_delay {*}$outside -max $boundary [get_ports {tile_id[*] ctl_enable inv_valid inv_ns[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_id[*] ctl_enable inv_valid inv_ns[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {inv_ack evt_*}]
set_output_delay {*}$outside -min 0 [get_ports {inv_ack evt_*}]

# The tile's reset arrives already synchronized to clk and is registered
# again inside, so it is an ordinary boundary input.
set_input_delay {*}$outside -max $boundary [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
