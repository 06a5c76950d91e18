# scp_top, functional mode
set_units -time ps -capacitance fF

# core clock
set period 1066.6
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 32 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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

# Test controls are static in this mode. Holding test_mode low selects the
# reset synchronizers' outputs, and holding scan_en low makes every scan
# flop take D and every clock gate follow its enable.
# The flow leaves scan_en free after the clock tree, so that hold repair
# covers the chains. test_mode stays low there too: free, its reset bypass
# put rst_n on every port handshake at the core period, and repair strung
# buffers along those paths (top-cts-05). The shift mode times the bypass.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::test_pins_free] || !$::test_pins_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# capsule ingress
set_input_delay {*}$outside -max 480 [get_ports {cap_valid[*] cap_last[*] cap_qid[*] cap_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cap_valid[*] cap_last[*] cap_qid[*] cap_data[*]}]
set_output_delay {*}$outside -max 480 [get_ports {cap_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cap_ready[*]}]

# completion-entry egress
set_input_delay {*}$outside -max 480 [get_ports {cqe_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cqe_ready[*]}]
set_output_delay {*}$outside -max 480 [get_ports {cqe_valid[*] cqe_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cqe_valid[*] cqe_data[*]}]

# transfer descriptors
set_input_delay {*}$outside -max 530 [get_ports {dsc_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dsc_ready[*]}]
set_output_delay {*}$outside -max 530 [get_ports {dsc_valid[*] dsc_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dsc_valid[*] dsc_data[*]}]

# storage completions
set_input_delay {*}$outside -max 530 [get_ports {stc_valid[*] stc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {stc_valid[*] stc_data[*]}]
set_output_delay {*}$outside -max 530 [get_ports {stc_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stc_ready[*]}]

# Scan ports carry no data in this mode. They get half the period of their
# chain's clock, so the chains' top-level wiring stays short: chain 41 is
# the pclk chain (Interface, Scan), the rest are on clk or spare. Timed on
# clk, pin pair 41 crossed to and from the pclk chain under the
# clock-to-clock bound below, and its input missed it by 278 ps.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 44} {incr chain} {
    if {$chain != 41} {
        lappend clk_scan_in "scan_in\[$chain\]"
        lappend clk_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]

# A scan input reaches only SI pins, of the top's chain heads and through
# the tiles' scan_in pins. With scan_en held low no scan flop selects SI, so
# nothing on a scan input reaches a register's output in this mode: its
# paths get a second cycle for setup, and keep their hold check. The shift
# mode times them at its own period.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]

# The core reset is asynchronous and reaches only the first stage of its
# synchronizer. Its wire is bounded to one core period and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB port
set apb_side [at_mean_arrival pclk]
set_input_delay {*}$apb_side -max [expr {0.5 * $apb_period}] [get_ports {scan_in[41]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[41]}]
set_output_delay {*}$apb_side -max [expr {0.5 * $apb_period}] [get_ports {scan_out[41]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[41]}]
set_input_delay {*}$apb_side -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_side -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_side -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# The APB reset is asynchronous and reaches only the first stage of its
# synchronizer on pclk. Its wire is bounded to one core period and has no
# hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk are asynchronous. Register accesses cross through a
# request and acknowledge handshake whose toggles pass two-flop
# synchronizers, and whose address and data are held until the other side
# has taken them. Every crossing path is bounded to one core period, which
# keeps the held data settled before the synchronized request can act on
# it; the hold checks between the two clocks have no meaning.
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
