Mannikin-SCP release 1.1
========================

Release 1.1 of the storage command processor cluster: the command tile
(``scp_tile``) and the top (``scp_top``) with its eight tile placements and
four ``fakeram_256x128`` SRAMs, in ASAP7 at 937.5 MHz. The release is the
commit tagged ``v1.1``; its databases are rebuilt from that commit's files by
``make`` (see the README, Building and testing) and are not kept in the
repository.

Release 1.1 replaces release 1.0 (tag ``v1.0``), which is withdrawn. In
release 1.0's RTL an ingress port could open one ``clk`` edge before the
register slice behind it left reset, where that port's reset synchronizer
resolved ahead of the core's, and a beat taken at that edge was lost. In
release 1.1 each ingress slice takes its reset from its port's own
synchronizer (the integration notes, Resets), and the top bench's
``reset_skew`` run checks it with either copy one edge ahead.

Sign-off
--------

=======  ===============  ==================================================  ===============
level    layout           ``signoff run ... --release``                       run
=======  ===============  ==================================================  ===============
tile     tile-route-11    SIGNOFF PASS, 28 checks                             tile-release-03
top      top-route-13     SIGNOFF PASS, 30 checks                             top-release-02
=======  ===============  ==================================================  ===============

The pending list is empty. The top's main figures, recorded in the sign-off
figures file by top-signoff-17: setup +16.9 ps at SS, hold +5.2 ps at FF,
port-register skew 38.2 ps at SS against 53.3 ps, clock slew 46.2 ps at TT
against 60 ps, static IR drop 0.806% on VDD and 0.831% on VSS from the
bumps, 98.45 mW at TT on the workload, 53,717 cells of its own. The tile's,
recorded by tile-signoff-09: setup +16.6 ps at SS, hold +1.5 ps at FF,
7.07 mW, 7,987 um2 at 61.43% utilization.

Both layouts were built by ``make -k -j3 signoff`` in a clean clone with
an empty build folder. The top's last two routed hold rounds were added to
the flow after sign-offs of that build had found what the rounds before
left, and ran in the same clone on the databases of the rounds before: the
third round repairs hold on the shift mode's constraints (``presetn`` into
its synchronizer missed by 15.9 ps at FF, top-signoff-15), and the fourth
gives the driver of any register clock pin over 54 ps at TT the next drive
strength of its cell (one pin at 62.88 ps, top-signoff-16). Run record
top-route-13 gives each stage.

The project's own checks on these layouts pass, each with its failing
case: scan shift of every chain of both levels (scan-shift-top-08), flat
timing of the cluster with every tile's netlist and SPEF in both modes at
SS and FF (flat-09), static IR drop of every instance at 1.25 times peak
power within 3% (top-ir-08), the four-state reset checks, the SLVT share,
the channels, the SRAM cuts and the tile's utilization.

Deliverables
------------

``make handoff`` builds the views and reports that chip integration
receives into ``build/handoff`` (handoff-06): each level's GDS, netlist,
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
- No clean checkout has run the top's four hold rounds in one ``make``;
  the third and fourth ran in the clone of the first two (see Sign-off).
- The ``reset_skew`` run skews only tile 0's two ingress synchronizer
  copies, by one edge either way and only at release, on Verilator.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 897a7cd with an empty home folder
passed its 19 steps in 872 s (about 15 minutes); the release commit differs
from it only in documents, run records, the sign-off figures file, the
pending list and the layout picture.
