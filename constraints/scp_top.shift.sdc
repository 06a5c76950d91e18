# scp_top, scan shift mode
set_units -time ps -capacitance fF

# shift clocks: the core tree and the APB tree
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 32 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# The tile's timing view holds one arc for each output, its latest, with the
# tile's own late derate in it; flat timing, with the tile's netlist, takes
# the early arrival from the early clock and cell delays. Over the routed
# tile's 208 timed outputs, the early arrival is 0.808 to 0.885 of the late
# at SS, 0.822 to 0.885 at TT and 0.834 to 0.885 at FF (lowest on
# miss_req_valid at every corner), where the uniform early derate would give
# 0.95: the top then read hold into its completion slices up to 14 ps better
# than flat timing (flat-04). The view's arcs take the lowest ratio as their
# early derate. Flat timing has no such cell and skips the line.
set tile_views [get_lib_cells -quiet */scp_tile]
if {[llength $tile_views]} {
    set_timing_derate -early -cell_delay 0.80 $tile_views
}

# Shift holds scan_en high, so every flop takes SI and every clock gate is
# open. test_mode high bypasses the reset synchronizers, so the tester
# drives the resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
set tester [expr {0.4 * $period}]

# scan chains: each pin pair is timed against its chain's clock. Chain 41
# is the pclk chain, and every other pair carries a clk chain or is spare
# (Interface, Scan). Timed against both clocks, each pair also met the
# clock-to-clock bound below from the tester's 40%, and failed it by 3.5 ns.
set pclk_scan_in [get_ports {scan_in[41]}]
set pclk_scan_out [get_ports {scan_out[41]}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 44} {incr chain} {
    if {$chain != 41} {
        lappend clk_scan_in "scan_in\[$chain\]"
        lappend clk_scan_out "scan_out\[$chain\]"
    }
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay {*}$outside -max $tester $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max $tester $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$apb_side -max $tester $pclk_scan_in
set_input_delay {*}$apb_side -min 0 $pclk_scan_in
set_output_delay {*}$apb_side -max $tester $pclk_scan_out
set_output_delay {*}$apb_side -min 0 $pclk_scan_out

# core-side ports and reset, held by the tester
set core_inputs [get_ports {rst_n cap_valid[*] cap_last[*] cap_qid[*] cap_data[*] cqe_ready[*] dsc_ready[*]
    stc_valid[*] stc_data[*]}]
set core_outputs [get_ports {cap_ready[*] cqe_valid[*] cqe_data[*] dsc_valid[*] dsc_data[*] stc_ready[*]}]
set_input_delay {*}$outside -max $tester $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $tester $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB ports and reset, held by the tester
set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max $tester $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $tester $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# clk and pclk come from separate tester channels and no chain mixes them.
# The functional crossings between registers keep the bound of the
# functional mode, without hold checks. A held input into the other clock's
# domain (rst_n into the APB side's synchronizer of the core reset) is timed
# from the tester's 40% within the shift period, since both clocks have the
# same period and phase; under the register bound it failed by 4 ns.
set_max_delay 1066.6 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
set_max_delay 1066.6 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
