# Mannikin-SCP

Mannikin-SCP is the storage command processor cluster of a DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side; when every transfer of a
command is back, it returns the NVMe completion entry. The cluster is built in
ASAP7 at 937.5 MHz as eight placements of a hardened command tile
(`scp_tile`) and a top (`scp_top`) with four `fakeram_256x128` SRAMs and an
APB3 register port.

![The routed top of top-route-13: eight tiles in two rows facing the spine, the SRAM groups east in the spine (make top-final-image)](runs/top-route-13.png)

## Status

Both levels are **signed off** on this commit's flow: `signoff run` gives
SIGNOFF PASS for the tile (tile-signoff-09) and for the top
(top-signoff-17), and with the release bars for each (tile-release-03,
top-release-02). Release 1.1 (tag `v1.1`, doc/release.rst) is cut from
these layouts. Release 1.0 (tag `v1.0`) is withdrawn: its RTL let an
ingress port open one edge before the register slice behind it left reset.
Figures of the top come from top-route-13 and top-signoff-17 unless a row
names another run.

- Tile (tile-route-11). Die 89.37 um square (7,987 um2), 61.43%
  utilization at aspect 1.000. Built from a clean clone with an empty
  build folder by `make -k -j3 signoff`: SIGNOFF PASS, 27 checks
  (tile-signoff-09: setup +16.6 ps, hold +1.5 ps), and 28 with
  `--release` (tile-release-03).
- Top (top-route-13, record runs/top-route-13.rst). Built by the same
  `make -k -j3 signoff` from synthesis to GDS on the RTL in which each
  ingress port's register slice takes its reset from the port's own
  synchronizer, with four routed hold rounds: the third on the shift
  mode's constraints, for `presetn` into its synchronizer's first stage,
  and the fourth, which gives the driver of any register clock pin over
  54 ps at TT the next drive strength of its cell, for the one register
  left on the APB finish gate's original ICGx1. The last two rounds ran in
  the same clone after sign-offs that found those misses (top-signoff-15
  and top-signoff-16). Sign-off with `--record` (top-signoff-17): SIGNOFF
  PASS, 29 checks; with `--release` (top-release-02): SIGNOFF PASS, 30
  checks.
- Hand-off. handoff-06 (excerpt in runs/handoff-excerpt.rst), built by
  `make handoff` from tile-route-11 and top-route-13.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV, tile | 1066.6 ps, no negative slack | sign-off: +16.6 ps setup (dsc_ready to a descriptor register) | tile-signoff-09 on tile-route-11 |
| hold at FF, tile | no violation | sign-off: +1.5 ps, an internal register-to-register path (into a scan input) | tile-signoff-09 |
| tile port paths | 10 ps of setup at SS and hold at FF | setup +16.6 ps on dsc_ready; output hold +54.4 ps at FF; input hold of the port paths not read out alone, and every tile boundary's hold in the flat cluster at FF is +27.5 ps or more (flat-09) | tile-signoff-09 |
| tile die area | at most 7,990 um2 (locked goal) | 7,987 um2 | tile-signoff-09 |
| tile utilization | near-square at 62% on the routed tile | 61.43%, aspect 1.000 (`make check-tile-utilization`) | tile-route-11 |
| tile power | | 7.07 mW | tile-signoff-09 |
| static IR drop, tile | 0.8% of its 3% from its M6 pins | 0.363% VDD, 0.267% VSS | tile-signoff-09 |
| core clock at SS, top | 1066.6 ps, no negative slack | sign-off: +16.9 ps at SS (a completion merge register to tile 6's completion slice gate enable), met at every corner in both modes | top-signoff-17 on top-route-13 |
| hold, top | no violation | sign-off: +5.2 ps at FF, met at every corner in both modes, after four routed hold rounds, the third on the shift mode's constraints | top-signoff-17 |
| top routing | zero global-route overflow, zero router violations | overflow 0; router 21,590 to 0 in 11 passes; each ECO round routed to 0; sign-off's routing rules and drc pass | top-route-13, top-signoff-17 |
| top electrical and clocks | slew, capacitance, fanout clean at SS; port-register skew and clock slew within sign-off's limits | no slew or capacitance pin over its limit (sign-off limits no fanout here: neither Liberty nor the SDC does); port skew 38.2 ps at SS, 27.5 ps at TT, 20.8 ps at FF against 53.3 ps; clock slew 46.2 ps at TT against 60 ps | top-signoff-17 |
| top DRC and LVS | the kit's deck clean beyond a stock block's rules; every supply joined | drc and lvs pass | top-signoff-17 |
| top power | | 98.45 mW at TT on the workload, of it the eight tiles at 7.07 mW each and the four SRAMs at their assumed 4 mW each | top-signoff-17 |
| static IR drop, top | 1.6% from the bumps | 0.806% VDD, 0.831% VSS | top-signoff-17 |
| SRAM cuts | at most 60% of tracks | 41.4, 38.7, 36.6 and 21.2% (`make check-top-cuts`) | global route of top-route-13 |
| top clock tree | H-tree from the south-edge port to the eight tile clock pins | tile pins within 1.7 ps of each other at SS (tree stage); mean arrival at the top's port registers 544.0 ps at SS (sign-off's port-skew figure) | top-route-13, top-signoff-17 |
| tile cells | about 26,000 | 25,822 after synthesis, 31,234 routed with 1,133 taps (`CACHE_ENTRIES` = 9) | tile-route-11 |
| top cells, its own | about 16,000 | 31,792 after synthesis with one slice a stream; 53,717 routed, over the estimate (plan, Sizes) | top-route-13 |
| hit latency | at most 7 cycles | 6 | tile bench, every run with hits |
| capsule interval, tile | at most 4.0 cycles | 4.000 | tile bench, workload |
| capsule interval, worst tile at the top | at most 4.0 cycles | 4.000 | top bench, workload |
| descriptor interval on a hit | at most 1.0 cycle | 1.000 | tile bench, workload |
| SLVT share | at most 25% of cells | tile 4.50%, top 0.43%, cluster 3.76% (`make check-slvt`) | tile-route-11, top-route-13 |
| channels between tiles | plain, at most 10 um | 9.990 um wide, no cell in any channel (`make check-top-channels`) | top-route-13 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile-signoff-09, top-signoff-17 |
| scan shift | every chain flushed | tile: 4 chains, 5,481 flops, pass (`make scan-shift-tile`); top: 42 chains, 53,537 flops, pass (`make scan-shift-top`) | scan-shift-top-08 on tile-route-11 and top-route-13 |
| static IR drop, whole | 3% per rail at 1.25 x peak | every tile instance 0.914 to 1.206% VDD and 0.732 to 1.041% VSS, the top's own cells 1.007% and 1.039% (`make ir-instances`) | top-ir-07 on top-signoff-16 and tile-signoff-09 |
| routing layers | tile M1 to M5, top to M7 | tile routed on M2 to M5 (M6 power only), top on M2 to M7 | tile-route-09, top-route-09 |

Figures before detailed routing rest on estimated wires. A run named in
the table is in runs/runs.csv, and the runs that decided something have a
record in runs/.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its floorplan,
clocking, budgets and RTL freeze (doc/plan.rst), the design review table
(doc/design_review.rst), the Murphi models (doc/models.rst), the frozen RTL of
both levels, both self-checking testbenches with full line and branch
coverage, and sign-off of both levels built from a clean checkout: the
tile at the 62% outline (tile-signoff-09, tile-release-03) and the top
(top-signoff-17, top-release-02), each with an empty pending list. On the
top that covers global and detailed routing to zero overflow and zero
router violations, setup, output setup and hold at every corner in both
modes, slew and capacitance, port-register skew and clock slew, DRC and
LVS, the tile's abstract as sign-off reads it, and static IR drop at the
top's 1.6%. The project's own checks pass on these layouts, each with its
failing case (`make check-own-fails`, `scan-shift-fails`,
`flat-timing-fails`, `ir-instances-fails`): scan shift of every chain
(scan-shift-top-08), four-state reset behaviour, flat timing across every
tile boundary in both modes at SS and FF (flat-09), static IR drop of
every instance at 3% (top-ir-08), the tile's utilization and aspect, the
channels, the SRAM cuts and the SLVT share.

Open, or left as they are:

- The top's last two hold rounds were added after sign-offs that found
  what the rounds before had left: `presetn` into its synchronizer's first
  stage in shift mode (top-signoff-15), and one register's clock slew at
  TT (top-signoff-16). Both rounds ran in the same clone on the databases
  of the rounds before; no clean checkout has yet run all four rounds in
  one `make`.
- The clock slew round mends the slew at the pin; its cause is in the tree
  stage, which splits a clock gate by location and leaves the original
  gate where it stood, 30 um from the one register that it kept. The tree
  stage is unchanged.
- The sign-off record's `excepted_endpoints` went from 453 (top-route-12)
  to 451 on the RTL in which the ingress slices take their reset from
  their ports' synchronizers; the two endpoints are not read out.
- Setup at SS is +16.9 ps on the present top, into the enable of tile 6's
  completion slice gate, which the first hold round's clock ECO fed from
  an earlier net (63.4 ps late before). At global route the present top
  read -92.0 ps on the register block's address registers, clocked 138 ps
  after their capture on the estimate; the detailed route and the setup
  ECO's swaps closed it.
- The tree stage leaves the latest tenth of each register tap's groups
  late and balances on estimated wires; the routed hold rounds' clock ECO
  mends the groups more than 45 ps late (one gate on top-route-13).
- The detailed router of the top is not repeatable between sessions at a
  fixed thread count: top-route-10 reached zero in 16 passes, top-route-11
  from the same global route ended on one marker after 52.
- The tile's hold slack at FF is +1.5 ps on an internal path
  (tile-signoff-09), within the few picoseconds by which flat timing can
  read worse than the tile alone.
- The top is about twice its cell estimate; the register slices, repair and
  hold cells hold most of the difference.
- The tile bench's model of the extent cache holds 9 entries, the depth
  that is built, and sign-off's bench may not override a parameter, so no
  bench runs the other accepted depths (8 to 14). In a probe with the
  tile's default set to 14 in a copy of the RTL, the `malformed` run
  passed, and failed with the opcode compare ignoring bit 7 of 0x02; the
  `victim` run failed on fetches that the 9-entry model expects and the
  deeper cache does not make.
- The top bench sends 0x00 and 0x03 as bad opcodes but no other code one
  bit from 0x01 or 0x02; only the tile bench's `malformed` run sends them
  all.
- Sign-off's mutant draw on the tile leaves one survivor, within its bars:
  the select register's load condition inverted in the update of the
  completion unit's round-robin pointer (`last_grant`). That pointer only
  orders the completion entries of different queues, which the
  specification leaves undefined (interface specification, "Where
  requests meet"), and no bench run fails on it.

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
| `make top-hold` | the top's routed hold and electrical ECO in four rounds (7_3_hold1, 7_3_hold2, 7_3_hold3 on the shift mode's constraints without the clock ECO, and 7_3_hold4, which first gives the driver of any register clock pin over 54 ps at TT the next drive strength of its cell), each on an extraction of the round before: `repair_design`, a BUFx4 midway on nets that the extraction puts near or over a limit, hold repair to 5 ps with delay cells, the changed nets and their neighbours' routed again |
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
threads; with the `reset_skew` run and its failing case added, a clean
clone of commit f3332ab with an empty HOME passed all 19 in 17.5 minutes,
beside the top's third hold round on twelve threads, and a clean clone of
commit 897a7cd, the flow of release 1.1, passed all 19 in 14.5 minutes.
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
