# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The routed tile, metal layers M2 to M6, after the router's first pass, run tile-route-05](runs/tile-route-05.png)

The design is **not signed off**. The RTL is frozen (see the plan, RTL
freeze), with the tile outline at 90.16 by 90.16 um and the top die at 450 by
300 um. In the first full pass the tile went from synthesis to GDS, with its
detailed routing stopped after the router's first pass (12,374 violations
left), its abstract and timing views written one corner a session, and a
full `signoff run` on it: SIGNOFF FAIL, with gatesim, structure, routing,
power, ir, drc, lvs and slack failing and 19 checks passing, every miss
listed in `signoff/pending`. The
top has its H-tree, scan restitch and repair against early tile views, and a
global route with overflow; its detailed routing, GDS and sign-off run have
not been made. Neither level's routing has converged (run record
tile-route-03).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV, tile | 1066.6 ps, no negative slack | sign-off: -51.7 ps on 40 of 11,198 endpoints, input port paths, on the unfinished routing | signoff run of tile-route-05 |
| core clock at SS with 5% OCV, top | 1066.6 ps, no negative slack | WNS -300.2 ps after the H-tree and repair (a scan input timed with the test pins free), -135.7 ps on port paths; estimated wires | top-cts-03 |
| hold at FF, tile | no violation | sign-off: +5.0 ps, on the unfinished routing (the flow's own report read -28.0 ps) | signoff run of tile-route-05 |
| hold at FF, top | no violation, 10 ps margin in the flow | met after repair with 11,057 hold buffers, estimated wires | top-cts-03 |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | tile pins 268.5 ps at SS, spread 1.7 ps; registers within 5% of 556 to 584 ps against the tiles' 564.5 ps | top-cts-03 |
| tile cells | about 26,000 | 25,822 after synthesis, 30,870 routed with 1,140 taps (`CACHE_ENTRIES` = 9) | tile-route-05 |
| top cells, its own | about 16,000 | 40,760 after synthesis, 46,104 after placement, 60,955 after the tree and repair, over the estimate (plan, Sizes) | top-cts-03 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| tile utilization | near-square at 62% on the routed tile | 60.72%, aspect 1.000 (`make check-tile-utilization`) | tile-route-05 |
| SLVT share | at most 25% of cells | 0.5% tile routed, 0.7% top after repair | tile-route-05, top-cts-03 |
| channels between tiles | plain, at most 10 um | 7.808 um, no macro in any channel | top-place-07 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage-tile coverage-top`, and the tile's sign-off run |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops, pass on the routed netlist; top: not run on a routed top | tile-route-05 |
| static IR drop | 3% per rail at 1.25 x peak | not run yet | |
| routing layers | tile M1 to M5, top to M7 | tile routed on M2 to M5 (M6 power only); top not routed | tile-route-05 |

Figures before detailed routing rest on estimated wires. The only sign-off
figure is the tile's setup slack, from a run on an unfinished route.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its floorplan,
clocking, budgets and RTL freeze (doc/plan.rst), the design review table
(doc/design_review.rst), the Murphi models (doc/models.rst), the frozen RTL of
both levels, both self-checking testbenches with full line and branch
coverage, the tile's flow to GDS and its views, and the project's own
checks with their failing cases: scan shift of every chain, four-state reset
behaviour, tile utilization and aspect, channels, and SLVT share.

Open, in the order they are next:

- The tile's detailed routing to zero violations: the router's first passes
  leave M2 end-of-line faults at pin access and take about an hour each
  (run record tile-route-03). Then the ECO for the last setup and hold
  misses, and a sign-off run that passes.
- The tile's abstract: its obstruction covers the pins too, and most of the
  top's global-route overflow lies over the tiles (run record
  tile-route-03).
- The top's routing, GDS and full `signoff run`, on the routed tile's views
  (the top's flow so far used early views from the tile repaired at global
  route).
- Flat timing across the hierarchy and the per-instance IR table, whose
  scripts exist and wait for the top's sign-off run.
- The tile bench expects `scan_out` low, which the final netlist with its
  chains does not give; gate-level simulation of the final netlist fails on
  it (signoff/pending).
- The tile's constant outputs and unread inputs, to be checked against the
  specification before they are allowed (signoff/pending).
- The top is 2.5 times its cell estimate; the register slices hold most of
  its flops, and hold repair adds 11,057 buffers.
- CI takes about an hour at four jobs; the top's bench, mutants and coverage
  take most of it.

`signoff/pending` lists every miss of the tile's sign-off run with its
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
