# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The placed top, run top-place-06](runs/top-place-06.png)

The design is **not signed off**. Both levels have been synthesized at full
size and placed on their floorplans; clock trees, routing, GDS and the full
sign-off run come next.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV, placed tile | 1066.6 ps, WNS within 5% | WNS 0.0 ps | tile-place-05 |
| core clock at SS with 5% OCV, placed top | 1066.6 ps, WNS within 5% | WNS 0.0 ps | top-place-06 |
| tile cells | about 26,000 | 25,822 after synthesis, `CACHE_ENTRIES` = 9 | tile-place-05 |
| top cells, its own | about 16,000 | 40,760 after synthesis, over the estimate (plan, Sizes) | top-place-06 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| tile utilization | 62% on the routed tile | 52.7% after placement, not routed | tile-place-05 |
| SLVT share | at most 25% of cells | 0.0% tile, 0.0% top, after placement | tile-place-05, top-place-06 |
| channels between tiles | plain, at most 10 um | 7.8 um | top-place-06 |
| static IR drop | 3% per rail at 1.25 x peak | not run yet | |
| hold at SS and FF, both modes | no violation | not run yet | |

Figures after placement rest on ideal clocks and estimated
wires; none of them is a sign-off figure.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its floorplan,
clocking and budgets (doc/plan.rst), the design review table
(doc/design_review.rst), the Murphi models of the table update and of the
tile's lookup pipeline (doc/models.rst), the full-size RTL of both levels,
both self-checking testbenches against the reference model, the placed tile
and top, and `signoff run --early` on both levels.

Open: clock trees, routing, GDS, hand-off views, power and IR drop, flat
timing across the hierarchy, coverage, and the full `signoff run`. No item
that signoff has judged so far is open, so there is no `signoff/pending` yet.

Known weakness: after a core reset ends, the top's `stc_ready` stays low for
one or two more cycles while the slices and tiles leave reset, although the
specification has it low only in reset. The top-level bench tolerates up to
8 cycles there and checks a single completion strictly; the RTL or the
specification must change before RTL freeze.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command,
version 1.6d), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
`make model` also needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, both benches, mutants, the tile through global placement with its checks, early sign-off of both levels, the floorplan checks and their bad inputs |
| `make tile-place`, `make top-place` | the flow of each level through detailed placement |
| `make tile-abstract` | the tile's LEF and timing views for the top |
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
| tests/cases/ | bad inputs that the project's own checks must reject |
