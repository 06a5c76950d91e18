# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The routed top of top-route-12: eight tiles in two rows facing the spine, the SRAM groups east in the spine (make top-final-image)](runs/top-route-12.png)

## Status

Both levels are **signed off**, and release 1.0 is cut as the tag `v1.0`
(doc/release.rst). Figures of the top come from top-route-12,
top-signoff-14 and top-release-01 unless a row names another run.

- Tile. Die 89.37 um square (7,987 um2), built by the committed flow from
  synthesis (tile-route-09, rebuilt in an empty build folder with the same
  figures as tile-route-10): routed to zero router violations, mended by
  its ECO, 61.43% utilization at aspect 1.000. `signoff run
  signoff/scp_tile.toml -j 4 --record` gives SIGNOFF PASS, 27 checks
  (tile-signoff-05, -06 and -08), and with `--release` 28
  (tile-release-02 on tile-route-10). `make signoff-tile` in a clean clone
  of b9eb9a9 with an empty build folder rebuilt the tile from its RTL and
  gave SIGNOFF PASS too (tile-signoff-07: same cells and area, 0.03% more
  wire, setup +16.1 ps, hold +2.3 ps).
- Top (top-route-12, record runs/top-route-12.rst). The floorplan,
  placement, tree, global and detailed route and setup ECO of top-route-11
  (built by `make` in an empty build folder, about 3 h 45 min on eight
  threads), then the two routed hold and electrical ECO rounds of this
  commit's flow, which first feed any clock gate whose register group the
  round's extraction reads more than 45 ps late from an earlier net of its
  tree. `signoff run signoff/scp_top.toml -j 12 --release` gives SIGNOFF
  PASS, 30 checks (top-release-01, about 45 min); the run before it with
  `--record` (top-signoff-14) passed the same checks and failed only on
  the pending row for port skew, which had nothing left under it.
- Hand-off. `make handoff` builds every view and report of both levels
  from these databases (handoff-05; excerpt in runs/handoff-excerpt.rst),
  and the integration notes (doc/integration.rst) describe them.
- Not done: one `make signoff` run from a clean checkout through both
  levels. The tile half was run so (tile-signoff-07); the top was built
  by `make` from committed files in an empty build folder (top-route-11)
  and its last stages rerun by `make` on this commit's flow, but not from
  a clean clone in one run.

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
| core clock at SS, top | 1066.6 ps, no negative slack | sign-off: +11.4 ps at SS (address decode to read data in the register block), met at every corner in both modes | top-signoff-14 on top-route-12; flat timing +11.4 ps (flat-07) |
| hold, top | no violation | sign-off: +6.7 ps at FF, met at every corner in both modes, after two routed hold and electrical ECO rounds | top-signoff-14 |
| top routing | zero global-route overflow, zero router violations | overflow 0; router 22,133 to 1 in 52 passes (top-route-11), the marker's net routed again in the first ECO round; each ECO round routed to 0; sign-off's routing rules and drc pass | top-grt-23, top-route-11, top-route-12, top-signoff-14 |
| top electrical and clocks | slew, capacitance, fanout clean at SS; port-register skew and clock slew within sign-off's limits | no slew or capacitance pin over its limit (sign-off limits no fanout here: neither Liberty nor the SDC does); port skew 34.5 ps at SS, 23.4 ps at TT, 17.4 ps at FF against 53.3 ps; clock slew 43.9 ps at TT against 60 ps | top-signoff-14 |
| top DRC and LVS | the kit's deck clean beyond a stock block's rules; every supply joined | drc passes (270 windows drawn, markers only in the 17 stock rules); lvs passes | top-signoff-14 |
| top power | | 98.2 mW at TT on the workload, of it the eight tiles at 7.07 mW each and the four SRAMs at their assumed 4 mW each | top-signoff-14 |
| static IR drop, top | 1.6% from the bumps | 0.836% VDD, 0.935% VSS | top-signoff-14 |
| SRAM cuts | at most 60% of tracks | 41.5, 41.0, 37.3 and 21.9% (`make check-top-cuts`) | top-grt-23 (top-route-11) |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | tile pins within 1.6 ps of each other at SS (tree stage); mean arrival at the top's port registers 544.8 ps at SS (sign-off's port-skew figure) | top-cts-11, top-signoff-14 |
| tile cells | about 26,000 | 25,822 after synthesis, 31,234 routed with 1,133 taps (`CACHE_ENTRIES` = 9) | tile-route-09 |
| top cells, its own | about 16,000 | 31,754 after synthesis with one slice a stream; 53,782 routed, over the estimate (plan, Sizes) | top-route-12 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| SLVT share | at most 25% of cells | tile 4.58%, top 0.47%, cluster 3.83% (`make check-slvt`) | tile-route-10, top-route-12 |
| channels between tiles | plain, at most 10 um | 9.990 um wide, no cell in any channel (`make check-top-channels`) | top-route-12 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile-signoff-05, top-signoff-14 |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops, pass (`make scan-shift-tile`); top: 42 chains, 53,521 flops, pass (`make scan-shift-top`) | scan-shift-tile-01 on tile-route-10, scan-shift-top-06 on top-route-12 |
| static IR drop, whole | 3% per rail at 1.25 x peak | every tile instance 0.915 to 1.205% VDD and 0.731 to 1.041% VSS, the top's own cells 1.045% and 1.169% (`make ir-instances`) | top-ir-06 on top-signoff-14 and tile-signoff-08 |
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

Closed on the top as well (top-signoff-14, top-release-01 and the own
checks on top-route-12): global and detailed routing to zero overflow and
zero router violations, setup, output setup and hold at every corner in
both modes, slew and capacitance, port-register skew and clock slew, DRC
and LVS, the tile's abstract as sign-off reads it, static IR drop at the
top's 1.6% and for every instance at 3%, scan shift of every chain, flat
timing across every tile boundary in both modes at SS and FF (flat-07),
the SRAM cuts, the channels and the SLVT share.

Open, or left as they are (`signoff/pending` is empty):

- One `make signoff` from a clean checkout through both levels has not
  been run; the tile half has (tile-signoff-07).
- Setup at SS is +11.4 ps on the top (+26.1 ps on top-route-11). The
  clock ECO moved the gates that shared a long-wire buffer net with the
  register block's decode gate; that net's lighter load now clocks the
  decode registers earlier, and they capture the design's worst path
  (address decode to read data). The decode gate itself was not moved,
  since its setup slack was within the margin.
- The tree stage leaves the latest tenth of each register tap's groups
  late and balances on estimated wires; the routed hold rounds' clock ECO
  mends the groups more than 45 ps late, and tile 2's completion slice
  gate, moved in the second round, is read only by sign-off after that.
- The detailed router of the top is not repeatable between sessions at a
  fixed thread count: top-route-10 reached zero in 16 passes, top-route-11
  from the same global route ended on one marker after 52.
- The tile's hold slack at FF is +1.7 ps on an internal path, within the few
  picoseconds by which flat timing can read worse than the tile alone.
- The top is about twice its cell estimate; the register slices, repair and
  hold cells hold most of the difference.

The `reset_skew` run skews only tile 0's two ingress synchronizer copies,
by one edge either way, and only at release; it runs outside sign-off's
bench and mutants, on Verilator alone, not on a gate netlist.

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
| `make test` | the CI checks: lock, both benches, the top bench's `reset_skew` run (`make bench-top-reset-skew`, built apart from sign-off's bench since it forces the inputs of reset synchronizers inside the top, which sign-off's bench may not reach) and its failing case, mutants, coverage, the four-state reset checks, the tile through global placement with its checks, early sign-off of both levels, the floorplan checks and their bad inputs |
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
