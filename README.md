# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The routed top of top-route-09: eight tiles in two rows facing the spine, the SRAM groups east in the spine (make top-final-image)](runs/top-route-09.png)

## Status

The tile is **signed off** at the 62% outline; the top is **not signed
off**: its full sign-off on the final databases fails on hold, port-register
skew and six electrical pins, listed below and in `signoff/pending`.
Figures of the top come from top-route-09 and its sign-off, built by the
flow of commit b9eb9a9, unless a row names another run. The flow has since
changed for the top's port skew and its routed hold and electrical
repair (commit 93c5e06 and the ECO script's fixes after it); the top
rebuilt by it (top-route-10) has reached the setup ECO and not yet sign-off.

- Tile. Die 89.37 um square (7,987 um2), built by the committed flow from
  synthesis (tile-route-09): routed to zero router violations, mended by
  its ECO, 61.43% utilization at aspect 1.000. `signoff run
  signoff/scp_tile.toml -j 4 --record` gives SIGNOFF PASS, 27 checks
  (tile-signoff-05, and again tile-signoff-06). `make signoff-tile` in a
  clean clone of b9eb9a9 with an empty build folder rebuilt the tile from
  its RTL and gave SIGNOFF PASS too (tile-signoff-07: same cells and
  area, 0.03% more wire, setup +16.1 ps, hold +2.3 ps).
- Top. `make top-gds` on the signed-off tile's views builds the top from
  the floorplan to GDS in about 2 h 10 min on eight threads: global route
  with no overflow (top-grt-22), 21,676 router violations to 0 in 28
  passes (top-route-09). Its full sign-off (top-signoff-12, about 50 min)
  passes 26 checks: setup and output setup at every corner in both modes
  (+25.3 ps at SS), drc, lvs, ir, power, routing, clock slew and the
  tile's abstract among them. It misses on hold (-40.7 ps at SS on one
  endpoint, scan_in[37] into a merge register; -27.5 ps at FF on 103),
  port-register skew (94.0 ps against 53.3 ps on 5 registers), 5 slew pins
  and one capacitance pin. Flat timing meets setup and hold across every
  tile boundary in both modes at SS and FF (flat-05).
- Top on the present flow (top-route-10, record runs/top-route-10.rst).
  The register block's capture gate and the APB setup gate, whose
  registers spread over 445 um, are split by location before the tree:
  at the tree stage the clk registers behind gates lie within 46.7 ps of
  each other at SS (top-cts-11). Global route: overflow 0, setup -9.9 ps,
  hold -4.2 ps (top-grt-23). Detailed route: 22,410 router violations to
  0 in 16 passes. The setup ECO left setup at +26.6 ps, hold at -17.7 ps
  and 4 slew pins on the extracted wires. The routed hold and electrical
  ECO, now the stages 7_3_hold1 and 7_3_hold2, is the next step: see
  the open items.
- Hand-off and release. `make handoff` builds every view and report of
  both levels from these databases (handoff-04; excerpt in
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
| core clock at SS, top | 1066.6 ps, no negative slack | sign-off: +25.3 ps at SS (tile 4's miss request into its ready), output setup +30.4 ps, +151.5 ps at TT, +200.2 ps at FF, shift met at every corner; flat timing: +7.8 ps, every tile boundary met by 27.9 ps or more | top-signoff-12 on top-route-09, flat-05 |
| hold, top | no violation | sign-off: -40.7 ps at SS on 1 endpoint and -31.0 ps at TT on 2 (scan_in[37] into a merge register's scan input), -27.5 ps at FF on 103 (the same path the worst, then scan links and tile outputs into merge and register-block flops); flat timing: every tile boundary met, by 19.2 ps or more at FF, scan_in[37] -62.8 ps at SS | top-signoff-12, flat-05 |
| top routing | zero global-route overflow, zero router violations | overflow 0; router 21,676 to 0 in 28 passes (62 min, 8 threads); sign-off's routing rules and drc pass | top-grt-22, top-route-09, top-signoff-12 |
| top electrical and clocks | slew, capacitance, fanout clean at SS; port-register skew and clock slew within sign-off's limits | 5 slew pins (0.382 ns against 0.32 ns) and 1 capacitance pin (29.9 fF against 23.0 fF); port skew 94.0 ps against 53.3 ps on 5 of 4,001 registers (u_regs.address_q[11]); clock slew 53.4 ps, within 60 ps | top-signoff-12 |
| top DRC and LVS | the kit's deck clean beyond a stock block's rules; every supply joined | drc passes (270 windows drawn, markers only in the 17 stock rules); lvs passes | top-signoff-12 |
| top power | | 98.7 mW at TT on the workload: 72.6 mW of it the eight tiles at 7.07 mW each and the four SRAMs at their assumed 4 mW each | top-signoff-12 |
| static IR drop, top | 1.6% from the bumps | 0.844% VDD, 0.874% VSS | top-signoff-12 |
| SRAM cuts | at most 60% of tracks | 41.5, 41.1, 37.3 and 21.9% (`make check-top-cuts`) | top-grt-22 |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | tile pins within 1.6 ps of each other at SS (tree stage); mean arrival at the top's registers 599.9 ps at SS (sign-off's port-skew figure) | top-cts-10, top-signoff-12 |
| tile cells | about 26,000 | 25,822 after synthesis, 31,234 routed with 1,133 taps (`CACHE_ENTRIES` = 9) | tile-route-09 |
| top cells, its own | about 16,000 | 31,754 after synthesis with one slice a stream; 54,164 routed, over the estimate (plan, Sizes) | top-route-09 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| SLVT share | at most 25% of cells | tile 4.58%, top 0.39%, cluster 3.81% (`make check-slvt`) | tile-route-09, top-route-09 |
| channels between tiles | plain, at most 10 um | 9.990 um wide, no cell in any channel (`make check-top-channels`) | top-route-09 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile-signoff-05, top-signoff-12 |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops, pass (`make scan-shift-tile`); top: 42 chains, 53,521 flops, pass (`make scan-shift-top`) | tile-route-09, scan-shift-top-04 on top-route-09 |
| static IR drop, whole | 3% per rail at 1.25 x peak | every tile instance 0.916 to 1.206% VDD and 0.732 to 1.041% VSS, the top's own cells 1.056% and 1.092% (`make ir-instances`) | top-ir-04 on top-signoff-12 |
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

Closed on the top as well: global and detailed routing to zero overflow and
zero router violations, setup and output setup at every corner in both
modes, DRC and LVS, the tile's abstract as sign-off reads it, static IR
drop at the top's 1.6% and for every instance at 3%, clock slew, scan
shift of every chain, the SRAM cuts, the channels and the SLVT share
(top-signoff-12 and the own checks on top-route-09), and setup and hold
across every tile boundary in the flat timing (flat-05).

Open, in the order they are next (each miss of the top's last sign-off
stands in `signoff/pending` with its figure):

- Hold on the routed top: -40.7 ps at SS on scan_in[37] into
  g_merge[1].u_merge.tile_data[491]_reg/SI, and -27.5 ps at FF on 103
  endpoints, on top-route-09 (top-route-09.rst). The scan input runs
  through an input buffer and two long-wire buffers to a register whose
  clock comes 147 ps after the mean arrival; global routing read the
  whole top at -5.8 ps, and the extracted wires read up to 36 ps worse.
  The routed hold and electrical ECO is now two stages of the top's flow
  (`make top-hold`). Tried on a copy of top-route-09 (eco-hold-02), one
  round met every sign-off slack item (hold +4.2 ps at FF, setup
  +11.1 ps at SS). On top-route-10 its first round found hold at
  -17.8 ps and put in 79 repair buffers, 6 midway repeaters and 38 hold
  cells, and its router stopped in the third pass at a register's scan
  enable with no access point left (DRT-1231). The stage now takes the
  wires off every net on such a cell and routes again, at most four
  times. On the retry the router passed that point but stuck at 974
  violations, with every later pass ending at once, and the run was
  stopped (top-route-10.rst). Why the router stops working on them is
  the next thing to read. Any run that can't be rerouted to zero
  violations must be fixed before this stage can give a routed top.
- Port-register skew: 94.0 ps against 53.3 ps on 5 registers at SS on
  top-route-09. Its cause, the capture gate's 18 registers on one leaf
  over 184 um, is mended in the flow: the gate is split by location before
  the tree. top-route-10's clk registers behind gates lie from 560.5 to
  607.2 ps at SS at the tree stage, but sign-off has not read that top.
- Slew on 5 pins (0.382 ns) and capacitance on one pin after routing on
  top-route-09. The ECO stages repair on the extraction. `repair_design`
  plans on its own wire estimates and leaves such nets alone, so the
  stage also puts a BUFx4 midway on every net that the extraction reads
  over 90% of the slew limit or over a capacitance limit. In eco-hold-02,
  where the delay cells were free for `repair_design` too, 21 pins were
  over after the ECO, most of them on HB1xp67 cells driving 100 um.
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
