# Mannikin-SCP command tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[goal]]
figure = "bench_capsule_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_descriptor_interval_cycles"
max = 1.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7.0

# Tile outline: near-square at 62% utilization of the routed tile, sized
# from the routed tile's 4,687 um2 of cells with taps (run tile-eco-01)
[[goal]]
figure = "die_area_um2"
max = 7990.0
