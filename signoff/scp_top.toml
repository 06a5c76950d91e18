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
