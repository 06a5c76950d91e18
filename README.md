# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The top at global route on the signed-off tile's views: routing demand over free tracks, worst bin 91%, run top-grt-19](runs/top-grt-19-congestion.png)

## Status

The tile is **signed off** at the 62% outline; the top is **not signed
off**. Figures come from the commit that carries this text, unless a row
names an older run.

- Tile. Die 89.37 um square (7,987 um2), built by the flow of this commit
  from synthesis (run record tile-route-09): routed to zero router
  violations, mended by its ECO, 61.43% utilization at aspect 1.000.
  `signoff run signoff/scp_tile.toml -j 4 --record` gives SIGNOFF PASS,
  27 checks (run tile-signoff-05).
- Top. With one register slice a stream, the SRAM groups level with
  columns 2 and 3 and the tile's abstract open on M6, a top built on the
  tile's early views routed to zero router violations (top-route-05), the
  first top to converge. On the extracted wires it reads -33.6 ps of hold at
  FF on 66 scan links between registers behind different tiles' clock
  gates, which the flow does not yet mend. On the signed-off tile's views,
  the top of this commit routes to zero router violations in nine passes
  (top-route-06): after its ECO, setup +39.0 ps at SS, hold -12.2 ps at FF
  on 23 scan inputs of the same kind, and 100 pins over the slew limit,
  tile 3's and tile 7's completion-entry outputs into their slices the
  worst. Sign-off's slack and electrical checks alone on it (top-signoff-07)
  find setup met at every corner, hold -12.2 ps at FF on 22 scan inputs and
  96 pins over the slew limit at SS; no full sign-off run has been made.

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
| core clock at SS, top | 1066.6 ps, no negative slack | sign-off's slack check alone: setup met at SS, TT and FF in both modes (+39.0 ps in the flow's timing) | top-signoff-07 on top-route-06 |
| hold at FF, top | no violation | sign-off's slack check alone: -12.2 ps at FF on 22 of 21,724 endpoints, -5.8 ps at SS on one, all scan inputs | top-signoff-07 on top-route-06 |
| top routing | zero global-route overflow, zero router violations | on the signed-off tile's views: overflow 0, router 21,384 to 0 in 9 passes (53 min, 8 threads); 100 slew pins left | top-grt-19, top-route-06 |
| SRAM cuts | at most 60% of tracks | 40.9, 40.4, 37.4 and 21.9% (`make check-top-cuts`) | top-grt-19 |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | tile pins 304.8 ps at SS, spread 1.3 ps | top-cts-04 |
| tile cells | about 26,000 | 25,822 after synthesis, 31,234 routed with 1,133 taps (`CACHE_ENTRIES` = 9) | tile-route-09 |
| top cells, its own | about 16,000 | 31,766 after synthesis with one slice a stream; 51,672 routed, 771 + 82 of them hold cells, over the estimate (plan, Sizes) | top-route-06 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| SLVT share | at most 25% of cells | tile 4.58% (`make check-slvt`); top 0.3% after its ECO (the flow's report) | tile-route-09, top-route-06 |
| channels between tiles | plain, at most 10 um | 9.920 um; the check fails on any cell between two tiles' facing edges | top-route-03 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile-signoff-05, `make coverage-top` |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops, pass (`make scan-shift-tile`); top: not run on a routed top since top-route-02 | tile-route-09 |
| static IR drop, whole | 3% per rail at 1.25 x peak | every tile instance 0.765 to 1.049%, the top's own cells 1.299% and 1.307% (`make ir-instances`), on a top with router violations | top-ir-01 (top-route-04) |
| routing layers | tile M1 to M5, top to M7 | tile routed on M2 to M5 (M6 power only), top on M2 to M7 | tile-route-09, top-route-06 |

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
tile-signoff-05), and the project's own checks with their failing cases:
scan shift of every chain, four-state reset behaviour, tile utilization and
aspect, channels and SLVT share.

Open, in the order they are next (each miss of the top's last sign-off
stands in `signoff/pending` with its figure):

- The top's hold on the routed wires. Global routing reads the scan links
  between registers behind different tiles' clock gates 49 to 68 ps better
  than the extracted wires do (+15.7 ps against -33.6 ps on the worst), too
  much to cover with a margin. A hold ECO on the routed database (delay
  cells, incremental global route, detailed route in the same session)
  routed a tile's one new cell clean, but on the top the router stopped at a
  scan input left with no access point (DRT-1231), also with every
  neighbouring cell's nets routed again (runs.csv, eco-hold-01). It is not
  in the flow. The ECO stage of the top swaps cells for setup and slew and
  leaves a hold miss for sign-off to report.
- Slew at the top: 96 pins over the limit at SS on top-route-06
  (top-signoff-07), the worst (up
  to 471 ps against 320 ps) on tile 3's completion-entry outputs into their
  slice, behind the BUFx4 that the flow puts beside each tile output. The
  ECO swapped the drivers of the 27 nets over the limit to SLVT, 19 of them
  those BUFx4, which was not enough; a larger buffer or a repeater needs a routing change.
- The top's routing at the tile pins: sign-off's routing check on
  top-route-06 finds 4,592 M4 and 4,538 M5 end-of-line keep-out violations
  between the top's wires at the tile pins and the tile's abstract, which
  the router did not see, since it routes with the tile blocked whole on M4
  and M5 (top-signoff-07).
- The top's full sign-off on the final databases: DRC, LVS with every tile's
  and SRAM's supply joined, the macros check on the tile's abstract, port
  skew (174 ps against 53.3 ps in top-signoff-06), the `pclk` tree's slew
  (129.7 ps against 60 ps), and flat timing across every tile boundary.
  None has run on a top routed to convergence.
- Scan shift simulation of every chain on the final top, and the IR table on
  the final top.
- The tile's hold slack at FF is +1.7 ps on an internal path, within the few
  picoseconds by which flat timing can read worse than the tile alone.
- The top is about twice its cell estimate; the register slices and repair
  hold most of the difference.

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
