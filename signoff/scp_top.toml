# Mannikin-SCP cluster top
include = "signoff/scp_top.limits.toml"
design = "designs/scp_top.json"

[files]
synth = "build/scp_top/1_synth.v"
odb = "build/scp_top/final.odb"
gds = "build/scp_top/final.gds"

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
