# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The routed top of top-route-11: eight tiles in two rows facing the spine, the SRAM groups east in the spine (make top-final-image)](runs/top-route-11.png)

## Status

The tile is **signed off** at the 62% outline. The top of commit 3c804bc,
rebuilt in an empty build folder with both routed hold and electrical ECO
rounds (top-route-11), passes hold, slew and capacitance at sign-off
(top-signoff-13); the state of its other checks is in the table and the
list below. Figures of the top come from top-route-11 and top-signoff-13
unless a row names another run.

- Tile. Die 89.37 um square (7,987 um2), built by the committed flow from
  synthesis (tile-route-09): routed to zero router violations, mended by
  its ECO, 61.43% utilization at aspect 1.000. `signoff run
  signoff/scp_tile.toml -j 4 --record` gives SIGNOFF PASS, 27 checks
  (tile-signoff-05, and again tile-signoff-06; rebuilt in an empty build
  folder in this commit's line, tile-route-10, with the same figures,
  tile-signoff-08). `make signoff-tile` in a
  clean clone of b9eb9a9 with an empty build folder rebuilt the tile from
  its RTL and gave SIGNOFF PASS too (tile-signoff-07: same cells and
  area, 0.03% more wire, setup +16.1 ps, hold +2.3 ps).
- Top (top-route-11, record runs/top-route-11.rst). `make` of the top's
  stages in an empty build folder, on the tile of tile-route-10, takes
  about 3 h 45 min on eight threads (twelve for the two ECO rounds):
  global route with no overflow, setup -9.9 ps (top-grt-23's figures,
  reproduced cell for cell), detailed route to one M2 spacing marker at
  tile 7's abstract, then the setup ECO and two routed hold and
  electrical ECO rounds, each routing its changed nets (and that marker's
  net) to zero router violations. Its full sign-off (top-signoff-13,
  `signoff run signoff/scp_top.toml -j 12 --record`, about 48 min)
  passes 26 checks, among them setup at every corner in both modes
  (+26.1 ps at SS), hold at every corner (+5.1 ps), slew, capacitance and
  fanout, drc, lvs, ir (0.82% VDD, 0.91% VSS), power (98.2 mW), routing,
  macros and clock slew. It reads SIGNOFF FAIL on three items: slack and
  electrical fail only on their stale pending rows (hold, slew and
  capacitance now pass, and those rows are removed), and port-register
  skew is still open, 91.4 ps against 53.3 ps on one of 4,001 registers
  (g_merge[1].u_merge.tile_data[366]_reg).
- Hand-off and release. `make handoff` builds every view and report of
  both levels from the final databases; the last one is of top-route-09
  (handoff-04; excerpt in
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
| core clock at SS, top | 1066.6 ps, no negative slack | sign-off: +26.1 ps at SS, met at every corner in both modes | top-signoff-13 on top-route-11 (flat timing of this top: see the open items) |
| hold, top | no violation | sign-off: +5.1 ps, met at every corner in both modes, after two routed hold and electrical ECO rounds | top-signoff-13 |
| top routing | zero global-route overflow, zero router violations | overflow 0; router 22,133 to 1 in 52 passes (66.5 min, 8 threads), the marker's net routed again in the first ECO round; each ECO round routed to 0; sign-off's routing rules and drc pass | top-grt-23, top-route-11, top-signoff-13 |
| top electrical and clocks | slew, capacitance, fanout clean at SS; port-register skew and clock slew within sign-off's limits | no slew or capacitance pin over its limit (sign-off limits no fanout here: neither Liberty nor the SDC does); port skew 91.4 ps at SS against 53.3 ps on 1 of 4,001 registers (g_merge[1].u_merge.tile_data[366]_reg), open; clock slew within 60 ps | top-signoff-13 |
| top DRC and LVS | the kit's deck clean beyond a stock block's rules; every supply joined | drc passes (270 windows drawn, markers only in the 17 stock rules); lvs passes | top-signoff-13 |
| top power | | 98.2 mW at TT on the workload, of it the eight tiles at 7.07 mW each and the four SRAMs at their assumed 4 mW each | top-signoff-13 |
| static IR drop, top | 1.6% from the bumps | 0.82% VDD, 0.91% VSS | top-signoff-13 |
| SRAM cuts | at most 60% of tracks | 41.5, 41.0, 37.3 and 21.9% (`make check-top-cuts`) | top-grt-23 (top-route-11) |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | tile pins within 1.6 ps of each other at SS (tree stage); mean arrival at the top's registers 599.9 ps at SS (sign-off's port-skew figure) | top-cts-10, top-signoff-12 |
| tile cells | about 26,000 | 25,822 after synthesis, 31,234 routed with 1,133 taps (`CACHE_ENTRIES` = 9) | tile-route-09 |
| top cells, its own | about 16,000 | 31,754 after synthesis with one slice a stream; 53,791 routed, over the estimate (plan, Sizes) | top-route-11 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| SLVT share | at most 25% of cells | tile 4.58%, top 0.47%, cluster 3.83% (`make check-slvt`) | tile-route-10, top-route-11 |
| channels between tiles | plain, at most 10 um | 9.990 um wide, no cell in any channel (`make check-top-channels`) | top-route-11 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile-signoff-05, top-signoff-13 |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops, pass (`make scan-shift-tile`); top: 42 chains, 53,521 flops, pass (`make scan-shift-top`) | scan-shift-tile-01 on tile-route-10, scan-shift-top-05 on top-route-11 |
| static IR drop, whole | 3% per rail at 1.25 x peak | every tile instance 0.915 to 1.205% VDD and 0.731 to 1.041% VSS, the top's own cells 1.021% and 1.138% (`make ir-instances`) | top-ir-05 on top-signoff-13 and tile-signoff-08 |
| routing layers | tile M1 to M5, top to M7 | tile routed on M2 to M5 (M6 power only), top on M2 to M7 | tile-route-09, top-route-09 |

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
tile-signoff-05 and tile-signoff-06, and from a clean checkout
tile-signoff-07), and the project's own checks with their failing cases:
scan shift of every chain, four-state reset behaviour, tile utilization and
aspect, channels and SLVT share.

Closed on the top as well (top-signoff-13 and the own checks on
top-route-11): global and detailed routing to zero overflow and zero
router violations, setup, output setup and hold at every corner in both
modes, slew and capacitance, DRC and LVS, the tile's abstract as sign-off
reads it, static IR drop at the top's 1.6% and for every instance at 3%,
clock slew, scan shift of every chain, the SRAM cuts, the channels and the
SLVT share.

Open, in the order they are next (each miss of the top's last sign-off
stands in `signoff/pending` with its figure):

- Port-register skew: 91.4 ps at SS, 73.2 ps at TT and 63.3 ps at FF
  against 53.3 ps, on one of 4,001 port registers on top-route-11,
  g_merge[1].u_merge.tile_data[366]_reg (clocked at 0.640 ns against a
  mean of 0.548 ns at SS). The register block's capture gate, the cause
  on top-route-09 (94.0 ps on 5 registers), is mended by the split of
  far-flung gates before the tree and is no longer among the misses. This
  register is clocked through tile 6's completion slice gate, which column
  2's gate tap reaches through two long-wire buffers (98 ps of slew), and
  then through a three-level tree below the gate; the tree stage's group
  balancing left that branch late. Not yet mended.
- top-signoff-13 lists slack and electrical as failed only because their
  pending rows for hold, slew and capacitance had nothing left under
  them; those rows are removed. A full sign-off with the present rows has
  not been run.
- Flat timing on top-route-11 ran in the functional mode only (flat-06:
  no violating endpoint at SS or FF, cluster hold +1.4 ps at FF, every
  tile boundary's hold at FF +20.9 ps or more); its shift sessions were
  not run. The hand-off has not been rebuilt: handoff-04 is of
  top-route-09. Release 1.0 is not cut.
- The detailed router of the top is not repeatable between sessions at a
  fixed thread count: top-route-10 reached zero in 16 passes, top-route-11
  from the same global route ended on one marker after 52.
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
| `make top-hold` | the top's routed hold and electrical ECO in two rounds (7_3_hold1, 7_3_hold2), each on an extraction of the round before: `repair_design`, a BUFx4 midway on nets that the extraction puts near or over a limit, hold repair to 5 ps with delay cells, the changed nets and their neighbours' routed again |
| `make tile-abstract` | the tile's LEF and timing views for the top, one corner a session |
| `make tile-early-views` | the tile's views from its database repaired at global route, for the top's placement and tree (`TILE_VIEWS=build/scp_tile/early`) |
| `make tile-final-image`, `top-final-image` | a picture of the routed GDS |
| `make tile-congestion-image`, `top-congestion-image` | routing demand against free tracks on a level's global route |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDCs of both levels in build/handoff |
| `make -k signoff` | both levels to GDS, `signoff run` on each, then the project's own checks; takes hours |
| `make scan-shift-tile`, `scan-shift-top` | the scan shift simulation of every chain, on the final databases |
| `make check-tile-utilization`, `check-top-channels`, `check-slvt`, `check-xprop-tile`, `check-xprop-top` | the project's checks of targets that signoff does not measure |
| `make tile-output-arrivals` | early and late arrival at every timed output of the routed tile, one corner a session, with the lowest early/late ratio that the top's SDCs use as the early derate of the tile's view arcs |
| `make flat-timing`, `ir-instances` | flat timing across the hierarchy, and the IR table of every instance, from the sign-off runs |
| `make model`, `make model-faults` | the Murphi models, and their runs with each fix switched off |

`.ci/run` runs the steps of `make test` in five lanes side by side and
prints each step's output, its time and a pass and fail count. In a clean
clone with an empty HOME, an earlier arrangement of four lanes passed all
17 steps in 28.7 minutes, with the top's detailed router running beside it;
the top's mutants (1,275 s on five cores) were the longest lane, and the
top's bench and coverage took about 860 s each. In the five-lane
arrangement, which gives the mutants eight cores, `.ci/run` in a clean
clone of commit a1db805 with an empty HOME passed all 17 steps in about
13.5 minutes, with a routed ECO of the top running beside it on four
threads.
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
