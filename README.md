# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The routed top of top-route-07: eight tiles in two rows facing the spine, the SRAM groups east in the spine (make top-final-image)](runs/top-route-07.png)

## Status

The tile is **signed off** at the 62% outline; the top is **not signed
off**: its full sign-off on the final databases fails on five items, listed
below and in `signoff/pending`. Figures come from the commit that carries
this text, unless a row names an older run.

- Tile. Die 89.37 um square (7,987 um2), built by the committed flow from
  synthesis (tile-route-09): routed to zero router violations, mended by
  its ECO, 61.43% utilization at aspect 1.000. `signoff run
  signoff/scp_tile.toml -j 4 --record` gives SIGNOFF PASS, 27 checks
  (tile-signoff-05, and again tile-signoff-06).
- Top. `make top-gds` on the signed-off tile's views builds the top from
  the floorplan to GDS in about 1 h 50 min on eight threads: global route
  with no overflow (top-grt-20), 21,556 router violations to 0 in nine
  passes (top-route-07). Its full sign-off (top-signoff-10, about 48 min)
  passes 24 checks, drc, lvs, ir, power and the tile's abstract among them,
  and misses on hold (-6.4 ps at FF on 3 of 21,724 endpoints), slew (15
  pins at SS), port-register skew (76.3 ps against 53.3 ps on 6 registers)
  and clock slew (79.2 ps against 60 ps on 3 pins). Flat timing across the
  tile boundaries reads a setup miss of -71.3 ps that the top alone does
  not see (flat-03).
- Hand-off and release. `make handoff` builds every view and report of
  both levels from these databases (handoff-02; excerpt in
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
| core clock at SS, top | 1066.6 ps, no negative slack | sign-off: +26.6 ps setup at SS, met at every corner and mode; flat timing across the tile boundaries: -71.3 ps (tile 0's miss_req_ns[3] to the miss arbiter's SRAM clock-gate enable) | top-signoff-10 on top-route-07, flat-03 |
| hold at FF, top | no violation | sign-off: -6.4 ps at FF on 3 of 21,724 endpoints, -1.5 ps at TT on one (two scan links into register-block flops, one tile output into one); flat timing also -1.1 ps on scan_in[11] into tile 2 | top-signoff-10, flat-03 |
| top routing | zero global-route overflow, zero router violations | overflow 0; router 21,556 to 0 in 9 passes (52.5 min, 8 threads); sign-off's routing rules and drc pass | top-grt-20, top-route-07, top-signoff-10 |
| top electrical and clocks | slew, capacitance, fanout clean at SS; port-register skew and clock slew within sign-off's limits | 15 slew pins at SS (0.426 ns worst, completion merge 1's input registers); capacitance clean; port skew 76.3 ps against 53.3 ps on 6 of 3,999 registers; clock slew 79.2 ps against 60 ps on 3 pins | top-signoff-10 |
| top DRC and LVS | the kit's deck clean beyond a stock block's rules; every supply joined | drc passes (270 windows drawn, markers only in the 17 stock rules); lvs passes | top-signoff-10 |
| top power | | 97.9 mW at TT on the workload: 72.6 mW of it the eight tiles at 7.07 mW each and the four SRAMs at their assumed 4 mW each | top-signoff-10 |
| static IR drop, top | 1.6% from the bumps | 0.820% VDD, 0.895% VSS | top-signoff-10 |
| SRAM cuts | at most 60% of tracks | 41.4, 43.0, 37.5 and 22.0% (`make check-top-cuts`) | top-grt-20 |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | mean arrival at the top's registers 590.2 ps at SS and 361.2 ps at FF (`clk`), 556.2 and 332.6 ps (`pclk`) | top-signoff-10 |
| tile cells | about 26,000 | 25,822 after synthesis, 31,234 routed with 1,133 taps (`CACHE_ENTRIES` = 9) | tile-route-09 |
| top cells, its own | about 16,000 | 31,754 after synthesis with one slice a stream; 52,776 routed, 3,998 of them hold cells, over the estimate (plan, Sizes) | top-route-07 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| SLVT share | at most 25% of cells | tile 4.58%, top 0.41%, cluster 3.83% (`make check-slvt`) | tile-route-09, top-route-07 |
| channels between tiles | plain, at most 10 um | no cell in any channel; 10.710 um wide, over the target since the tile shrank to 89.37 um at the same column pitch (`make check-top-channels` fails on the width) | top-route-07 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile-signoff-05, `make coverage-top` |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops, pass (`make scan-shift-tile`); top: 42 chains, 53,521 flops, pass (`make scan-shift-top`) | tile-route-09, scan-shift-top-02 on top-route-07 |
| static IR drop, whole | 3% per rail at 1.25 x peak | every tile instance 0.952 to 1.232% VDD and 0.788 to 1.072% VSS, the top's own cells 1.025% and 1.119% (`make ir-instances`) | top-ir-02 on top-signoff-10 |
| routing layers | tile M1 to M5, top to M7 | tile routed on M2 to M5 (M6 power only), top on M2 to M7 | tile-route-09, top-route-07 |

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
it, static IR drop at the top's 1.6% and for every instance at 3%, scan
shift of every chain, the SRAM cuts and the SLVT share (top-signoff-10 and
the own checks on top-route-07).

Open, in the order they are next (each miss of the top's last sign-off
stands in `signoff/pending` with its figure):

- Flat timing across the tile boundaries (flat-03): -71.3 ps of setup at SS
  from tile 0's `miss_req_ns[3]` register to the miss arbiter's SRAM
  clock-gate enable, a path across the die, where the top alone on the
  tile's timing view reads +26.6 ps. In the flat timing the tile's first
  clock buffer takes 75.0 ps behind the top's branch buffer, against about
  25 ps for the next ones; the view was written with no driver on the
  tile's clock pin. The view or the top's budget for that path has to
  carry the real clock input of the tile.
- Hold on the routed top: -6.4 ps at FF on 3 endpoints (top-signoff-10),
  down from -12.2 ps on 22 (top-signoff-07) since the global route's hold
  repair gives 25 ps to the 1,414 registers whose scan input crosses clock
  leaves. What is left needs a hold ECO that routes on the finished
  database; one was tried (runs.csv, eco-hold-01) and is not in the flow.
- Slew: 15 pins at SS, the completion merge 1's input registers and the
  AO21 gates that drive them, over the limit only after the second global
  route, which comes after the electrical repair. The tied tile outputs
  (96 pins on top-route-06) are mended by repeaters.
- Clocks: port-register skew 76.3 ps against 53.3 ps on 6 of 3,999
  registers, `u_regs.address_q[10]_reg` the latest behind a long-wire
  buffer of the register tree; clock slew 79.2 ps against 60 ps on 3
  pins of one register-tree leaf. top-route-06 passed port skew; the
  register tree changed with the new placement.
- Channels between tiles: 10.710 um wide against 10 um since the tile
  shrank to 89.37 um at the column pitch of 100.08 um. A pitch of
  99.36 um (2,760 M3 and 2,070 M5 tracks) gives 9.99 um; not yet built.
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
