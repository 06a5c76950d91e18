{
 "top": "scp_tile",
 "files": [
  "rtl/common/scp_clock_gate.sv",
  "rtl/tile/scp_ingress.sv",
  "rtl/tile/scp_decode.sv",
  "rtl/tile/scp_extent_cache.sv",
  "rtl/tile/scp_lookup.sv",
  "rtl/tile/scp_splitter.sv",
  "rtl/tile/scp_miss_unit.sv",
  "rtl/tile/scp_lookup_path.sv",
  "rtl/tile/scp_scoreboard.sv",
  "rtl/tile/scp_cqe.sv",
  "rtl/tile/scp_tile_ctl.sv",
  "rtl/tile/scp_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0666,
   "target_ns": 1.0666
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "scp_tile_tb",
  "files": [
   "model/scp_ref_pkg.sv",
   "tb/scp_tile_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=misses +seed=2",
   "+test=span16 +seed=3",
   "+test=invalidate +seed=4",
   "+test=victim +seed=5",
   "+test=reset +seed=6",
   "+test=scoreboard +seed=7",
   "+test=malformed +seed=8",
   "+test=random +seed=9",
   "+test=mixed +seed=10",
   "+test=mixed +seed=11"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/scp_ref_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/scp_tile.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
