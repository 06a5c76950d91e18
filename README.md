# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The routed top of top-route-08: eight tiles in two rows facing the spine, the SRAM groups east in the spine (make top-final-image)](runs/top-route-08.png)

## Status

The tile is **signed off** at the 62% outline; the top is **not signed
off**: its full sign-off on the final databases fails on slack and clocks,
listed below and in `signoff/pending`. Figures come from the commit that
carries this text, unless a row names an older run.

- Tile. Die 89.37 um square (7,987 um2), built by the committed flow from
  synthesis (tile-route-09): routed to zero router violations, mended by
  its ECO, 61.43% utilization at aspect 1.000. `signoff run
  signoff/scp_tile.toml -j 4 --record` gives SIGNOFF PASS, 27 checks
  (tile-signoff-05, and again tile-signoff-06). Its timing views now carry
  the routed tile's extracted wires (tile-views-02); the layout is
  unchanged.
- Top. `make top-gds` on the signed-off tile's views builds the top from
  the floorplan to GDS in about 2 h 5 min on eight threads: global route
  with no overflow (top-grt-21), 21,596 router violations to 0 in twelve
  passes (top-route-08). Its full sign-off (top-signoff-11, about 45 min)
  passes 26 checks, drc, lvs, ir, power, routing and the tile's abstract
  among them, and no pin is over the slew limit. It misses on slack
  (output setup -53.6 ps at SS on scan_out[40]; hold -32.5 ps at SS on 2
  endpoints and -13.8 ps at FF on 24), port-register skew (166.3 ps
  against 53.3 ps on 7 registers) and clock slew (62.9 ps against 60 ps
  on 3 pins). These misses lie on one branch of the clock-gate tree (see
  What is open). Flat timing across the tile boundaries meets setup at
  every tile (flat-04).
- Hand-off and release. `make handoff` builds every view and report of
  both levels from these databases (handoff-03; excerpt in
  runs/handoff-excerpt.rst). The tile passes `signoff run --release`
  (tile-release-01). Release 1.0 is not cut, since the top's sign-off is
  no pass.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV, tile | 1066.6 ps, no negative slack | sign-off: +16.9 ps setup (dsc_ready to a descriptor register) | tile-signoff-05 on tile-route-09 |
| hold at FF, tile | no violation | sign-off: +1.7 ps, an internal register-to-register path; no port path among the five worst | tile-signoff-05 |
| tile port paths | 10 ps of setup at SS and hold at FF | setup +16.9 ps on dsc_ready; hold of the port paths not read out | tile-signoff-05 |
| tile die area | at most 7,990 um2 (locked goal) | 7,987 um2 | tile-signoff-05 |
| tile utilization | near-square at 62% on the routed tile | 61.43%, aspect 1.000 (`make check-tile-utilization`) | tile-route-09 |
| tile power | | 7.07 mW | tile-signoff-05 |
| static IR drop, tile | 0.8% of its 3% from its M6 pins | 0.363% VDD, 0.267% VSS | tile-signoff-05 |
| core clock at SS, top | 1066.6 ps, no negative slack | sign-off: -53.6 ps at SS on one output (u_regs.write_data_q[14] to scan_out[40]), +38.9 ps at TT, +91.7 ps at FF, shift met at every corner; flat timing: -76.0 ps on the same path, every tile boundary met by 35.5 ps or more | top-signoff-11 on top-route-08, flat-04 |
| hold, top | no violation | sign-off: -32.5 ps at SS and -17.7 ps at TT on 2 endpoints (scan_in[37] into a merge register's scan input the worst), -13.8 ps at FF on 24 (scan links into register-block and merge flops); flat timing also -14.1 ps at FF from tile 6's completion outputs into their slice | top-signoff-11, flat-04 |
| top routing | zero global-route overflow, zero router violations | overflow 0; router 21,596 to 0 in 12 passes (49.5 min, 8 threads); sign-off's routing rules and drc pass | top-grt-21, top-route-08, top-signoff-11 |
| top electrical and clocks | slew, capacitance, fanout clean at SS; port-register skew and clock slew within sign-off's limits | slew, capacitance and fanout clean; port skew 166.3 ps against 53.3 ps on 7 of 4,001 registers (u_regs.write_data_q[14]); clock slew 62.9 ps against 60 ps on 3 pins | top-signoff-11 |
| top DRC and LVS | the kit's deck clean beyond a stock block's rules; every supply joined | drc passes (270 windows drawn, markers only in the 17 stock rules); lvs passes | top-signoff-11 |
| top power | | 98.5 mW at TT on the workload: 72.6 mW of it the eight tiles at 7.07 mW each and the four SRAMs at their assumed 4 mW each | top-signoff-11 |
| static IR drop, top | 1.6% from the bumps | 0.848% VDD, 0.897% VSS | top-signoff-11 |
| SRAM cuts | at most 60% of tracks | 41.5, 39.7, 37.3 and 21.9% (`make check-top-cuts`) | top-grt-21 |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | tile pins within 1.6 ps of each other at SS (tree stage); mean arrival at the top's registers 599 ps at SS (sign-off's port-skew figure) | top-cts-09, top-signoff-11 |
| tile cells | about 26,000 | 25,822 after synthesis, 31,234 routed with 1,133 taps (`CACHE_ENTRIES` = 9) | tile-route-09 |
| top cells, its own | about 16,000 | 31,754 after synthesis with one slice a stream; 53,526 routed, over the estimate (plan, Sizes) | top-route-08 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| SLVT share | at most 25% of cells | tile 4.58%, top 0.85%, cluster 3.91% (`make check-slvt`) | tile-route-09, top-route-08 |
| channels between tiles | plain, at most 10 um | 9.990 um wide, no cell in any channel (`make check-top-channels`) | top-route-08 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile-signoff-05, top-signoff-11 |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops, pass (`make scan-shift-tile`); top: 42 chains, 53,521 flops, pass (`make scan-shift-top`) | tile-route-09, scan-shift-top-03 on top-route-08 |
| static IR drop, whole | 3% per rail at 1.25 x peak | every tile instance 0.916 to 1.206% VDD and 0.732 to 1.041% VSS, the top's own cells 1.059% and 1.121% (`make ir-instances`) | top-ir-03 on top-signoff-11 |
| routing layers | tile M1 to M5, top to M7 | tile routed on M2 to M5 (M6 power only), top on M2 to M7 | tile-route-09, top-route-08 |

Figures before detailed routing rest on estimated wires. A run named in
the table is in runs/runs.csv, and the runs that decided something have a
record in runs/.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its floorplan,
clocking, budgets and RTL freeze (doc/plan.rst), the design review table
(doc/design_review.rst), the Murphi models (doc/models.rst), the frozen RTL of
both levels, both self-checking testbenches with full line and branch
coverage, the tile's sign-off at the 62% outline (every check of `signoff
run` passes on the layout that the committed flow builds, run
tile-signoff-05 and tile-signoff-06), and the project's own checks with their failing cases:
scan shift of every chain, four-state reset behaviour, tile utilization and
aspect, channels and SLVT share.

Closed on the top as well: global and detailed routing to zero overflow and
zero router violations, DRC and LVS, the tile's abstract as sign-off reads
it, static IR drop at the top's 1.6% and for every instance at 3%, slew,
capacitance and fanout, scan shift of every chain, the SRAM cuts, the
channels and the SLVT share (top-signoff-11 and the own checks on
top-route-08), and setup across every tile boundary in the flat timing
(flat-04).

Open, in the order they are next (each miss of the top's last sign-off
stands in `signoff/pending` with its figure):

- One late branch of the top's clock-gate tree (top-route-08.rst). The
  register block's capture gate has registers at both north corners of
  the die; the tree builder clones the gate there, and each clone takes
  its clock from the original's leaf net. The clone at the north-east
  corner hangs 266 um from that net's buffer behind five long-wire
  buffers, 166 ps after the mean arrival. This one branch gives the
  output-setup miss (the scan chain ending there, scan_out[40], -53.6 ps),
  the port skew (166.3 ps), and the hold misses of the registers behind it
  (-32.5 ps at SS). The tree stage already reports the branch (11 groups
  late by up to 101 ps, top-cts-09). The clones need their clock from a
  tree leaf near them, or their registers a place nearer the gate. On
  top-route-07, built by the previous commit's flow, that branch was
  milder: setup +26.6 ps, hold -6.4 ps at FF on 3 endpoints, port skew
  76.3 ps (top-signoff-10).
- Hold at the tile outputs in the flat timing: -14.1 ps at FF from tile 6's
  completion outputs into their slice, which the top on the tile's views
  does not see. A view's arc holds the tile's late delay: at FF, into
  10 fF, tile 2's clock pin to `cqe_data[116]` is 239.6 ps late and
  208.3 ps early alone, and the view gives the late figures, which the
  top's 5% early derate lowers by only about 11 ps. Writing the view with
  the derates at 1.0 gave the same figures. The top needs an early view of
  the tile or a hold margin at the tile outputs.
- Clock slew: 62.9 ps against 60 ps on 3 pins at TT (79.2 ps on
  top-route-07).
- The tile's hold slack at FF is +1.7 ps on an internal path, within the few
  picoseconds by which flat timing can read worse than the tile alone.
- The top is about twice its cell estimate; the register slices, repair and
  hold cells hold most of the difference.
After a core reset, the top's `stc_ready` is high again at the third edge,
but can be low while the register slices are full, until the seventh edge.
The specification states this bound, and the top bench checks it.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command,
version 1.6d), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
`make model` also needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, both benches, mutants, coverage, the four-state reset checks, the tile through global placement with its checks, early sign-off of both levels, the floorplan checks and their bad inputs |
| `make tile-place`, `make top-place` | the flow of each level through detailed placement |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-gds` (and `top-` alike) | the clock tree, global and detailed routing, and the GDS |
| `make tile-eco`, `top-eco` | each level's ECO on its routed database: SLVT swaps on paths within 25 ps of the setup limit (and the capturing register of a path still missing) and on the drivers of nets over the slew limit, no wire changed |
| `make tile-abstract` | the tile's LEF and timing views for the top, one corner a session |
| `make tile-early-views` | the tile's views from its database repaired at global route, for the top's placement and tree (`TILE_VIEWS=build/scp_tile/early`) |
| `make tile-final-image`, `top-final-image` | a picture of the routed GDS |
| `make tile-congestion-image`, `top-congestion-image` | routing demand against free tracks on a level's global route |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDCs of both levels in build/handoff |
| `make -k signoff` | both levels to GDS, `signoff run` on each, then the project's own checks; takes hours |
| `make scan-shift-tile`, `scan-shift-top` | the scan shift simulation of every chain, on the final databases |
| `make check-tile-utilization`, `check-top-channels`, `check-slvt`, `check-xprop-tile`, `check-xprop-top` | the project's checks of targets that signoff does not measure |
| `make flat-timing`, `ir-instances` | flat timing across the hierarchy, and the IR table of every instance, from the sign-off runs |
| `make model`, `make model-faults` | the Murphi models, and their runs with each fix switched off |

`.ci/run` runs the steps of `make test` in five lanes side by side and
prints each step's output, its time and a pass and fail count. In a clean
clone with an empty HOME, an earlier arrangement of four lanes passed all
17 steps in 28.7 minutes, with the top's detailed router running beside it;
the top's mutants (1,275 s on five cores) were the longest lane, and the
top's bench and coverage took about 860 s each. In the five-lane
arrangement, which gives the mutants eight cores, the CI run on the last
commit landed before this one passed in 805 s.
Build results go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/ (wrappers), tile/, top/ |
| tb/ | tile and top-level testbenches |
| model/ | reference model, SRAM and clock-gate simulation models, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | the OpenROAD and Yosys stages, make fragments, Python on OpenDB |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, plan, design review, models, integration notes |
| runs/ | the run table, run records and layout pictures |
| checks/ | the project's own sign-off scripts |
| tests/cases/ | bad inputs that the project's own checks must reject |
