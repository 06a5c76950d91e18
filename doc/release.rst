Mannikin-SCP release 1.0
========================

Release 1.0 of the storage command processor cluster: the command tile
(``scp_tile``) and the top (``scp_top``) with its eight tile placements and
four ``fakeram_256x128`` SRAMs, in ASAP7 at 937.5 MHz. The release is the
commit tagged ``v1.0``; its databases are rebuilt from that commit's files by
``make`` (see the README, Building and testing) and are not kept in the
repository.

Since release 1.0
-----------------

Release 1.0's RTL let an ingress port open one ``clk`` edge before the
register slice behind it left reset, where that port's reset synchronizer
resolved ahead of the core's; a beat taken at that edge was lost. The RTL
after the release resets each ingress slice from its port's own
synchronizer, and the top bench's ``reset_skew`` run checks it. The top
rebuilt on that RTL from a clean checkout (top-route-13) passes every check
of sign-off but one clock pin's slew, 62.88 ps at TT against 60 ps
(top-signoff-16, listed in signoff/pending), so no release has been cut on
it. The tables below are release 1.0's.

Sign-off
--------

=======  ===============  ==================================================  ===============
level    layout           ``signoff run ... --release``                       run
=======  ===============  ==================================================  ===============
tile     tile-route-10    SIGNOFF PASS, 28 checks                             tile-release-02
top      top-route-12     SIGNOFF PASS, 30 checks                             top-release-01
=======  ===============  ==================================================  ===============

The pending list is empty. The top's main figures, recorded in the sign-off
figures file by top-signoff-14: setup +11.4 ps at SS, hold +6.7 ps at FF,
port-register skew 34.5 ps at SS against 53.3 ps, clock slew 43.9 ps at TT,
static IR drop 0.836% on VDD and 0.935% on VSS from the bumps, 98.2 mW at TT
on the workload, 53,782 cells of its own. The tile's: setup +16.9 ps at SS,
hold +1.7 ps at FF, 7.07 mW, 7,987 um2 at 61.43% utilization.

The project's own checks on these layouts pass: scan shift of every chain
of both levels (scan-shift-tile-01, scan-shift-top-06), flat timing of the
cluster with every tile's netlist and SPEF in both modes at SS and FF
(flat-07), static IR drop of every instance at 1.25 times peak power within
3% (top-ir-06), the SLVT share, the channels, the SRAM cuts and the tile's
utilization.

Deliverables
------------

``make handoff`` builds the views and reports that chip integration
receives into ``build/handoff`` (handoff-05): each level's GDS, netlist,
SPEF at each corner and SDCs of both modes, the tile's abstract and its
Liberty at SS, TT and FF, timing reports of each level and of the flat
cluster, and the IR table. The integration notes (doc/integration.rst)
describe the ports, clocks, resets, scan, supply and views; the hand-off
excerpt in runs/ holds the worst paths and the IR table.

Limits of this release
----------------------

- The SRAM has a typical Liberty view only and no layout; every figure
  that rests on its timing or its assumed 4 mW is an estimate.
- The tile's views leave out the coupling of the top's M6 wires over the
  tiles to the tiles' M5.
- The top's detailed router does not repeat between sessions at a fixed
  thread count, so a rebuild gives a layout that differs in its wires.
- One ``make signoff`` from a clean checkout through both levels was not
  run for this release; the tile half was (tile-signoff-07), and the top was
  built by ``make`` from committed files in an empty build folder
  (top-route-11) with its hold rounds rerun on this commit's flow
  (top-route-12). On the RTL after the release, ``make -k -j3 signoff`` in
  a clean clone with an empty build folder built both levels
  (tile-route-11, top-route-13).

Continuous integration
----------------------

``.ci/run`` in a clean clone with an empty home folder passed its 17 steps in
879 s (about 15 minutes) on commit c3c167f; the release commit differs from
it only in the run records and the hand-off excerpt.
