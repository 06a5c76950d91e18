# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The tile after its clock tree and repair, run tile-cts-04](runs/tile-cts-04.png)

The design is **not signed off**. The RTL is frozen (see the plan, RTL
freeze), with the tile outline at 90.16 by 90.16 um and the top die at 450 by
300 um. The tile has been taken through its clock tree, scan restitch, repair
and global routing, and its detailed routing was still converging at the last
landing. The top has been placed; its clock tree waits for the routed tile's
timing views. Neither level has a GDS or a full sign-off run yet.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV, tile | 1066.6 ps, no negative slack | WNS 0.0 ps after the tree and repair, -11.3 ps at global route (estimated wires) | tile-cts-04, tile-grt-02 |
| core clock at SS with 5% OCV, top | 1066.6 ps, no negative slack | WNS -57.8 ps after placement, ideal clocks | top-place-07 |
| hold at FF, tile | no violation, 10 ps margin in the flow | met after repair, estimated wires | tile-cts-04 |
| tile cells | about 26,000 | 25,822 after synthesis, 29,600 after the tree and repair (`CACHE_ENTRIES` = 9) | tile-cts-04 |
| top cells, its own | about 16,000 | 40,760 after synthesis, 45,961 after placement, over the estimate (plan, Sizes) | top-place-07 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| tile utilization | near-square at 62% on the routed tile | 60.6% after the tree and repair, 1.000 aspect; not routed | tile-cts-04 |
| SLVT share | at most 25% of cells | 0.4% tile after the tree, 0.0% top after placement | tile-cts-04, top-place-07 |
| channels between tiles | plain, at most 10 um | 7.808 um, no macro in any channel | top-place-07 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage-tile coverage-top` |
| static IR drop | 3% per rail at 1.25 x peak | not run yet | |
| routing layers | tile M1 to M5, top to M7 | set in the flow; not yet judged on a routed database | |

Figures before detailed routing rest on estimated wires, and the top's on
ideal clocks; none of them is a sign-off figure.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its floorplan,
clocking, budgets and RTL freeze (doc/plan.rst), the design review table
(doc/design_review.rst), the Murphi models (doc/models.rst), the frozen RTL of
both levels, both self-checking testbenches with full line and branch
coverage, the tile's flow through global routing, and the project's own
checks with their failing cases: scan shift of every chain, four-state reset
behaviour, tile utilization and aspect, channels, and SLVT share.

Open, in the order they are next:

- The tile's detailed routing, GDS, timing views and full `signoff run`.
- The top's clock tree (the H-tree from the south-edge root), routing, GDS
  and full `signoff run`. A first tree built against the placement-time tile
  view failed hold by 886 ps (top-cts-01) and was stopped.
- Flat timing across the hierarchy and the per-instance IR table, whose
  scripts exist and wait for the sign-off runs.
- The top is 2.5 times its cell estimate; the register slices hold most of
  its flops.

There is no `signoff/pending` yet, since no full sign-off run has been made.
The own channel check reads "plain" as a channel with no macro in it; the
placer puts top logic and taps in the channels, which the check counts and
prints.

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
