# Mannikin-SCP command tile
include = "signoff/scp_tile.limits.toml"
design = "designs/scp_tile.json"
# A routed tile of about 30,000 cells: every tool gets twice its time-out.
patience = 2

[files]
synth = "build/scp_tile/1_synth.v"
odb = "build/scp_tile/final.odb"
gds = "build/scp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL drives scan_out low"

# Every tile port is registered, and the top's side of each boundary path
# takes 65% of the period (the plan's timing budgets).
[[timing.port]]
name = "*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[coverage.exclude]]
module = "scp_lookup"
text = ["default: begin"]
reason = "the phase register holds only the six codes of phase_t, and no input leads to codes 6 and 7"
