{
 "top": "scp_top",
 "files": [
  "rtl/common/scp_clock_gate.sv",
  "rtl/common/scp_sync.sv",
  "rtl/common/scp_reset_sync.sv",
  "rtl/common/scp_sram_256x128.sv",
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
  "rtl/tile/scp_tile.sv",
  "rtl/top/scp_extent_table.sv",
  "rtl/top/scp_miss_arbiter.sv",
  "rtl/top/scp_cqe_merge.sv",
  "rtl/top/scp_apb.sv",
  "rtl/top/scp_regs.sv",
  "rtl/top/scp_ingress_pipe.sv",
  "rtl/top/scp_egress_pipe.sv",
  "rtl/top/scp_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0666,
   "target_ns": 1.0666
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "scp_top_tb",
  "files": [
   "model/scp_ref_pkg.sv",
   "model/scp_cluster_ref_pkg.sv",
   "tb/scp_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=miss +seed=2",
   "+test=update +seed=3",
   "+test=core_reset +seed=4",
   "+test=apb_reset +seed=5",
   "+test=stalls +seed=6",
   "+test=cache +seed=7",
   "+test=scoreboard +seed=8"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/scp_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "scp_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/scp_top.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ]
}
