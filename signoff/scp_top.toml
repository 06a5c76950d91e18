# Mannikin-SCP cluster top
include = ["signoff/scp_top.limits.toml", "signoff/scp_top.power.toml"]
design = "designs/scp_top.json"
# About 224,000 cells with the tiles: every tool gets four times its time-out.
patience = 4

[files]
synth = "build/scp_top/1_synth.v"
odb = "build/scp_top/final.odb"
gds = "build/scp_top/final.gds"

# Power is read over the workload run's steady state, between the window
# figures that the top bench prints.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/scp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "scp_tile"
lef = "build/scp_tile/scp_tile.lef"
gds = "build/scp_tile/final.gds"
lib = { slow = "build/scp_tile/scp_tile_SS.lib", typical = "build/scp_tile/scp_tile_TT.lib", fast = "build/scp_tile/scp_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement; the RTL drives their scan_out bits low"

# Ports that the specification gives no budget (clock, reset, test and scan
# pins, and every port in shift mode) get at least 40% of their clock.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[coverage.exclude]]
module = "scp_lookup"
text = ["default: begin"]
reason = "the phase register holds only the six codes of phase_t, and no input leads to codes 6 and 7"

[[coverage.exclude]]
module = "scp_regs"
text = ["default: begin"]
reason = "the state register holds only the six codes of state_t, and no input leads to codes 6 and 7"

[[coverage.exclude]]
module = "scp_regs"
text = ["end else if (!request_sync) begin"]
reason = "EXECUTE comes three clk cycles after IDLE takes a request up, and the APB side holds a request high for at least one pclk cycle. A request can already be high at IDLE only if it rose while an abandoned window command still waited for the SRAM, and the two APB resets and the access between them that this takes need that command to wait at least 38 cycles, while the arbiter gives the window its turn after at most eight fetches four cycles apart."

# Structure: spare scan pins and the APB enable

[[allow]]
what = "constant_output"
names = ["scan_out[42]", "scan_out[43]"]
reason = "spare scan pins: chains 0 to 41 fill the other pins, and pins 42 and 43 are spare with scan_out driven 0 (Interface, Scan)"

[[allow]]
what = "unread_input"
names = ["scan_in[42]", "scan_in[43]"]
reason = "spare scan pins, which start no chain (Interface, Scan)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave tracks the protocol's setup and access phases with its own state: an access starts on the first cycle of apb_psel, which is the setup phase, and is answered from the access phase's first cycle on (Interface, Registers), so apb_penable tells it nothing new; it also picks up an access phase that began while the APB side was in reset. The top bench drives apb_penable as the protocol does"

# Clock-domain crossings between clk and pclk, and the asynchronous resets
# (Interface, Clocks and resets)

[[crossing]]
scheme = "synchroniser"
from = ["request_reg"]
to = ["u_regs.u_request_sync.meta_reg"]
reason = "the register access's request level, from the APB side, into the core side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg"]
to = ["u_apb.u_acknowledge_sync.meta_reg"]
reason = "the core side's acknowledge level into the APB side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_n_reg"]
to = ["u_apb.u_core_reset_sync.meta_reg"]
reason = "the core's synchronized reset, read on the APB side through a two-flop synchronizer for STATUS.core_reset and to end accesses with PSLVERR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["request_address[*]_reg", "request_write_data[*]_reg", "request_write_reg"]
to = ["u_regs.address_q[*]_reg", "u_regs.write_data_q[*]_reg", "u_regs.write_q_reg"]
reason = "the access's address, data and direction are held on the APB side from before the request rises until the acknowledge is seen, and the core side takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["acknowledge_read_data[*]_reg", "acknowledge_error_reg"]
to = ["apb_prdata[*]_reg", "apb_pslverr_reg"]
reason = "the read data and error are held on the core side from before the acknowledge rises until the request falls, and the APB side takes them on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_n_reg"]
reason = "presetn is asynchronous; it is asserted at once and released through the APB side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_n_reg", "g_port_reset[*].u_west_reset_sync.stage1_n_reg",
      "g_port_reset[*].u_east_reset_sync.stage1_n_reg", "g_egress_reset[*].u_egress_reset_sync.stage1_n_reg"]
reason = "rst_n is asynchronous; it reaches only the core's reset synchronizer and the synchronizers beside each edge port, which assert and release on clock edges"

[[crossing]]
scheme = "static"
from = ["g_tile[*].u_tile.cqe_data[*]"]
reason = "completion-entry bits that the tile drives constant (the tile's constant outputs, listed with their reasons in its own configuration), so its timing view has no arc for them"
