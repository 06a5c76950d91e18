# scp_tile, scan shift mode
set_units -time ps -capacitance fF

# shift clock on the core tree
set period 10000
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

# Scan enable is held high for the whole shift, so every flop takes SI and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port loads and drivers
set_load 10 [all_outputs]
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# The boundary keeps the functional split of 65% outside and 35% inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary [expr {0.65 * $period}]

# scan chains
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester
set functional_inputs [get_ports {rst_n cap_valid cap_data[*] cap_last cap_qid[*] dsc_ready stc_valid stc_data[*]
    miss_req_ready miss_rsp_valid miss_rsp_data[*] cqe_ready tile_id[*] ctl_enable inv_valid inv_ns[*]}]
set functional_outputs [get_ports {cap_ready dsc_valid dsc_data[*] stc_ready miss_req_valid miss_req_ns[*]
    miss_req_group[*] cqe_valid cqe_data[*] inv_ack evt_*}]
set_input_delay {*}$outside -max $boundary $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $boundary $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
