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

The design is **not signed off**. The RTL is frozen (see the plan, RTL
freeze), with the tile outline at 90.16 by 90.16 um and the top die at 450 by
300 um.

The tile routes to zero router violations in seven passes (run tile-route-06).
`signoff run` on that tile passes routing, lvs and drc (on the 36 of 100
windows that the deck runs on), power (7.12 mW) and IR (0.24%), and misses
setup by 49.2 ps on 36 input-port paths and the slew limit on one pin; both
are listed in `signoff/pending` and are the next ECO. The tile's recorded
sign-off run (runs/signoff.csv) is that of tile-route-05, the first pass with
the router stopped after one pass, whose GDS and views the top was built on.

The top went to GDS in the first full pass with its detailed routing stopped
after the router's first pass: its global route kept about 44,000 overflow at
the channels' pin zones (run record top-grt-04) and the router left 138,544
violations (run top-route-02). Its first full `signoff run` did not end: the
machine's out-of-memory killer stopped the sign-off process at 40.7 GB
during the layout checks, with flat timing and the scan simulation running
beside it. Before that, lock, size, placement, design, equiv and bench had
passed, and structure, grid and crossings had failed; each of those misses
is in `signoff/pending`. The run is to be made again with nothing beside it.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV, tile | 1066.6 ps, no negative slack | sign-off: -49.2 ps on 36 of 11,198 endpoints, input port paths miss_rsp_data to the miss unit's response register | signoff run of tile-route-06 |
| core clock at SS with 5% OCV, top | 1066.6 ps, no negative slack | flat timing, func mode: -636.4 ps at SS and -434.7 ps at FF (dsc_ready[4] to a descriptor slice's clock-gate enable); tile boundary paths down to -215.7 ps | `make flat-timing` on top-route-02 and tile-route-05 |
| hold at FF, tile | no violation | sign-off: +4.3 ps (the flow's own report read -28.0 ps) | signoff run of tile-route-06 |
| hold at FF, top | no violation, 10 ps margin in the flow | flat timing, func mode: -112.7 ps at SS and -75.4 ps at FF | `make flat-timing` on top-route-02 and tile-route-05 |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | tile pins 268.5 ps at SS, spread 1.7 ps; registers within 5% of 556 to 584 ps against the tiles' 564.5 ps | top-cts-03 |
| tile cells | about 26,000 | 25,822 after synthesis, 30,870 routed with 1,140 taps (`CACHE_ENTRIES` = 9) | tile-route-05 |
| top cells, its own | about 16,000 | 40,760 after synthesis, 46,456 after placement, 66,878 after the tree and repair (16,803 hold buffers), over the estimate (plan, Sizes) | top-grt-04 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| tile utilization | near-square at 62% on the routed tile | 60.72%, aspect 1.000 (`make check-tile-utilization`) | tile-route-05, tile-route-06 |
| SLVT share | at most 25% of cells | 0.54% tile, 1.05% top, 0.66% over all (`make check-slvt`) | tile-route-05, top-route-02 |
| channels between tiles | plain, at most 10 um | 7.808 um, no macro in any channel (`make check-top-channels`) | top-route-02 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage-tile coverage-top`, and the tile's sign-off run |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops; top: 42 chains through the top and the tiles, 56,921 flops, 1,544 shifts; pass (`make scan-shift-top`) | tile-route-05, top-route-02 |
| static IR drop | 3% per rail at 1.25 x peak | tile 0.214% (VDD) and 0.238% (VSS) at 1x from its M6 pins, against its 0.8% share; the top's drop and the per-instance table not measured, since the top's sign-off run did not reach ir | signoff run of tile-route-05 |
| routing layers | tile M1 to M5, top to M7 | tile routed on M2 to M5 (M6 power only), top on M2 to M7 (M8 and M9 power only) | tile-route-06, top-route-02 |

Figures before detailed routing rest on estimated wires. The top's
figures come from a layout with 138,544 router violations; its flow was
built on the tile's abstract and timing views of tile-route-05, while flat
timing reads that tile's own netlist and parasitics.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its floorplan,
clocking, budgets and RTL freeze (doc/plan.rst), the design review table
(doc/design_review.rst), the Murphi models (doc/models.rst), the frozen RTL of
both levels, both self-checking testbenches with full line and branch
coverage, gate-level simulation of the tile's final netlist, the tile's
constant outputs and unread inputs (each matched to a field that the
specification fixes or ignores), the tile's flow to GDS with its routing at
zero violations and its views, and the project's own checks with their
failing cases: scan shift of every chain, four-state reset behaviour, tile
utilization and aspect, channels and SLVT share. Flat timing across the
hierarchy has run on both levels' routed netlists (with the misses below);
the per-instance IR table has not, since it needs the top's sign-off run.

Open, in the order they are next:

- The tile's ECO on its converged route (tile-route-06): 36 input-port
  paths from miss_rsp_data to the miss unit's response register miss setup
  by up to 49.2 ps, and one pin misses the slew limit (signoff/pending).
  Then a tile sign-off run that passes, and its views for the top.
- The top's global route: about 44,000 overflow stays where the channels
  between columns 0 and 1 and between 2 and 3 meet the spine, at the tile
  pins, with the outer channels blocked and the abstract's pin strips open
  (run record top-grt-04). Not tried yet: smaller adjustments on the
  vertical layers at the top, and tile pins spread over more of the edges.
- The top's timing and its sign-off run: flat timing in the functional
  mode reads -636.4 ps of setup and -112.7 ps of hold at SS on the dirty
  top (build/flat_timing/summary.txt), and the top's sign-off run must be
  made again alone, after which `make ir-instances` gives the IR table.
  In the shift mode flat timing reads about -3.5 ns of setup at every tile
  boundary, against +3.1 ns in the tile's own sign-off run in that mode;
  not looked into yet (run record top-route-02).
- The top's structure and crossings misses (signoff/pending): two spare
  scan ports, an unread `apb_penable`, and 1,254 crossings without a
  `[[crossing]]` entry. The grid's miss, 5,330 supply pins of clock-tree
  cells that global_connect skipped, is mended in the final stage; with
  them joined, a second sign-off start (top-signoff-02) passes grid.
- The top is 4.2 times its cell estimate after repair (66,878 cells); the
  register slices hold most of its flops, and hold repair adds 16,803
  buffers.
- CI takes about an hour at four jobs; the top's bench, mutants and coverage
  take most of it.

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
| `make tile-abstract` | the tile's LEF and timing views for the top, one corner a session |
| `make tile-early-views` | the tile's views from its database repaired at global route, for the top's placement and tree (`TILE_VIEWS=build/scp_tile/early`) |
| `make tile-final-image`, `top-final-image` | a picture of the routed GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDCs of both levels in build/handoff |
| `make -k signoff` | both levels to GDS, `signoff run` on each, then the project's own checks; takes hours |
| `make scan-shift-tile`, `scan-shift-top` | the scan shift simulation of every chain, on the final databases |
| `make check-tile-utilization`, `check-top-channels`, `check-slvt`, `check-xprop-tile`, `check-xprop-top` | the project's checks of targets that signoff does not measure |
| `make flat-timing`, `ir-instances` | flat timing across the hierarchy, and the IR table of every instance, from the sign-off runs |
| `make model`, `make model-faults` | the Murphi models, and their runs with each fix switched off |

`.ci/run` runs `make test` step by step and prints a pass and fail count.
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
