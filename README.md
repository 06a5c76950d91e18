# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The routed tile, metal layers M2 to M6, routed to zero router violations, run tile-route-06](runs/tile-route-06.png)

The design is **not signed off**. Neither level has a SIGNOFF PASS on the
databases that the committed flow builds today.

- Tile. The flow now builds the tile at a core of 323 rows, 87.21 um square
  (die 89.37 um, 7,987 um2), for 62% utilization. Built from an empty
  folder, it routes to zero router violations at 61.54% and aspect 1.000
  (`make check-tile-utilization`; run record tile-route-08). Its ECO stage
  then stops: one net left by placement's repair with 51 loads reads 729 ps
  of slew against 320 ps, and two scan links miss hold by 3.9 and 1.1 ps at
  FF. The flow now caps fanout at 24 in repair and keeps a 5 ps hold margin
  at global route; the tile has not been rebuilt through routing with them.
  The tile signed off earlier (tile-signoff-04: SIGNOFF PASS, setup +3.1 ps,
  hold +4.3 ps, 7.14 mW, drop 0.21% and 0.24%) stood on the frozen
  90.16 um outline, at 60.72%, over the die-area goal of 7,990 um2.
- Top. With one register slice a stream, the SRAM groups level with
  columns 2 and 3 and the tile's abstract open on M6, the top's global
  route on the new tile's early views keeps 54 overflow with setup -21.0 ps
  and every SRAM cut at 43.7% of its tracks or less (run record
  top-grt-16), against 10,369 overflow and 7,912 router violations in the
  first full pass (top-route-04). It has not been detailed-routed since.
  Its last full sign-off (top-signoff-06) is of the first full pass's
  layout; IR drop on top-route-04 passed (VDD 1.039%, VSS 1.045%, run
  top-ir-01), and that database is gone with its machine.

![The top after the router's first pass, run top-route-03](runs/top-route-03.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV, tile | 1066.6 ps, no negative slack | sign-off: +3.1 ps (dsc_ready to a descriptor output register); before the ECO -49.2 ps on 36 miss_rsp_data input paths | tile-signoff-04 (tile-eco-01) |
| core clock at SS with 5% OCV, top | 1066.6 ps, no negative slack | flat timing, func mode: -374.3 ps at SS and -206.6 ps at FF (dsc_data[75] output port); sign-off (slack check): -373.0 ps on 249 of 1,382 output endpoints at SS, -227.9 ps on 103 other endpoints | flat-02, top-signoff-06 on top-route-03 |
| hold at FF, tile | no violation | sign-off: +4.3 ps, a scan path inside the scoreboard | tile-signoff-04 |
| hold at FF, top | no violation, 10 ps margin in the flow | flat timing, func mode: -106.9 ps at FF (a storage-completion slice's skid to main register); shift mode -12.2 ps at an SRAM enable; sign-off -106.9 ps on 700 of 28,556 endpoints | flat-02, top-signoff-06 on top-route-03 |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | tile pins 304.8 ps at SS, spread 1.3 ps; 90% of the registers behind clock gates within 592.5 to 618.8 ps, against the tiles' registers at 600.7 ps | top-cts-04 |
| tile cells | about 26,000 | 25,822 after synthesis, 29,730 routed and 1,140 taps (`CACHE_ENTRIES` = 9) | tile-eco-01 |
| top cells, its own | about 16,000 | 31,766 after synthesis with one slice a stream, 42,841 after placement, 49,724 after the tree and repair (68 hold cells), over the estimate (plan, Sizes) | top-cts-06 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| tile utilization | near-square at 62% on the routed tile | 61.54%, aspect 1.000, on the 89.37 um tile before its ECO (`make check-tile-utilization`); 60.72% on the signed-off 90.16 um tile | tile-route-08; tile-eco-01 |
| SLVT share | at most 25% of cells | 2.81% tile, 1.54% top, 2.56% over all 294,783 cells (`make check-slvt`) | tile-eco-01, top-route-03 |
| channels between tiles | plain, at most 10 um | 9.920 um, no macro in any channel (`make check-top-channels`) | top-route-03 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage-tile coverage-top`, and the tile's sign-off run |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops; top: 42 chains through the top and the tiles, 56,921 flops, 1,544 shifts; pass (`make scan-shift-top`) | tile-route-05, top-route-02 |
| static IR drop | 3% per rail at 1.25 x peak | tile 0.213% (VDD) and 0.241% (VSS) at 1x from its M6 pins, against its 0.8% share; top 2.42% (VDD) and 2.06% (VSS) at 1x against its 1.6% share; at 1.25 x (`make ir-instances`) the eight tiles 1.82 to 2.23%, the top's own cells 3.022% on VDD, over | tile-signoff-04, top-signoff-06 |
| routing layers | tile M1 to M5, top to M7 | tile routed on M2 to M5 (M6 power only), top on M2 to M7 (M8 and M9 power only) | tile-route-06, top-route-03 |

Figures before detailed routing rest on estimated wires. The top's
figures come from top-route-03, a layout with 39,112 router violations after
the router's first pass, built on the signed-off tile's abstract and timing
views; flat timing reads that tile's own netlist and parasitics.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its floorplan,
clocking, budgets and RTL freeze (doc/plan.rst), the design review table
(doc/design_review.rst), the Murphi models (doc/models.rst), the frozen RTL of
both levels, both self-checking testbenches with full line and branch
coverage, the tile's sign-off (every check of `signoff run` passes on its
routed and ECO-mended layout, run tile-signoff-04), and the project's own
checks with their failing cases: scan shift of every chain, four-state reset
behaviour, tile utilization and aspect, channels and SLVT share. The top's
crossings and its spare and unread ports have entries with reasons, and 21
of its sign-off checks pass on its first-pass layout, among them bench, rtl,
coverage, mutants, gatesim, power, structure, crossings, grid, equiv, sdc,
constrained and exceptions (run record top-signoff-06).

Open, in the order they are next:

- The top's routing. With 9.92 um channels, lower adjustments on the
  vertical layers, delay cells for hold repair and the APB wires kept in
  their channel, its global route keeps 9,846 overflow (top-grt-08),
  against 44,245 before. The router's first pass leaves 39,112 violations
  and 1,234 shorts at lvs (run record top-route-03); the flow stops the
  router after that pass, and no top has been routed to convergence. The
  spine's centre is the bottleneck: about 1,700 stream wires must cross the
  SRAM groups, where only M6 passes over the SRAMs. Holding the tile-side
  slices above their tiles left 45,798 overflow there (top-grt-10); the
  flow holds the edge slices alone, which leaves 10,369 (top-grt-12). The
  router, now stopped after three repair passes, leaves 7,912 violations on
  that top (top-route-04, setup -136.1 ps and hold -135.2 ps in the final
  report); no sign-off run has been made on it yet (run record
  top-route-04).
- The top's timing and clocks (signoff/pending): the descriptor output
  ports miss setup by up to 373 ps at SS, storage-completion slice paths
  miss hold by up to 107 ps at FF, the port registers' clock arrivals spread
  174 ps against 53.3 ps, and 1,156 pins miss the slew limit on the
  first-pass routing (run record top-signoff-06). Flat timing adds
  scan-port paths into the tiles in the functional mode (-152.7 ps) and one
  SRAM enable's hold in the shift mode (-12.2 ps, run flat-02). The slices
  caused the first three: edge slices had stood beside their tiles, up to
  330 um from their pins, and one slice's two registers up to 200 um apart
  on different branches of the tree. The flow now holds every edge slice
  level with its pins during global placement; placement then meets setup
  after repair, against -221.8 ps before, and the global route's worst
  setup is -115.2 ps (top-grt-12), with no descriptor output path among the
  worst. The tile-side slices are free again, and hold at global route is
  -116.1 ps with no repair at that stage.
- The top's static drop, 2.42% against its 1.6% share (3.022% at 1.25
  times peak for its own cells): the M8 and M9 meshes had one strap pair a
  bump column and row. The flow's grid now has straps every 8 um a net on
  both layers, not yet signed off.
- The top's database kept the whole-tile blockages that the detailed-route
  stage gives the router (macros check); the stage now reads the routed nets
  back into the database from before routing.
- The tile's hold slack at the fast corner is +4.3 ps, inside the few
  picoseconds by which flat timing can read worse than the tile alone.
- The top is 3.6 times its cell estimate after the tree and repair (56,943
  cells); the register slices hold most of its flops, and hold repair adds
  6,583 cells.
- `make scan-shift-top` on top-route-03 traced 42 chains of 56,921 flops, and
  its simulation was stopped before a verdict; it last passed on
  top-route-02.

`signoff/pending` lists every miss of both levels' sign-off runs with its
figure and reason. The own channel check reads "plain" as a channel with no
macro in it; the placer puts top logic and taps in the channels, which the
check counts and prints.

After a core reset, the top's `stc_ready` is high again at the third edge,
but can be low while the register slices are full until the eighth edge
(columns 0 and 1) or the seventh (columns 2 and 3). The specification states
this bound, and the top bench checks it.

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
| `make tile-eco` | the tile's ECO on its routed database: SLVT swaps on paths within 25 ps of the setup limit and on nets over the slew limit, no wire changed |
| `make tile-abstract` | the tile's LEF and timing views for the top, one corner a session |
| `make tile-early-views` | the tile's views from its database repaired at global route, for the top's placement and tree (`TILE_VIEWS=build/scp_tile/early`) |
| `make tile-final-image`, `top-final-image` | a picture of the routed GDS |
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
top's bench and coverage took about 860 s each. The five-lane arrangement,
which gives the mutants eight cores, has not been timed.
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
