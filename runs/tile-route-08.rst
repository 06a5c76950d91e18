tile-route-08: the 89.37 um tile routed clean, and its ECO stopped
====================================================================

The tile at the 62% outline (a core of 323 rows, 87.21 um square, die
89.37 um, 7,987 um2) was built from synthesis to the filled routed database
by ``make tile-gds`` on a build folder that started empty, ten threads. Its
global route is the same as tile-grt-07's (first reroute converged at round
70 of 100; 18 hold buffers on the routed guides; setup -25.3 ps with the
10 ps port margin, hold 0.0 ps, no overflow). The detailed router then ran
to convergence:

.. code-block:: text

    pass       0      1      2     3    4    5    6    7    8
    left   10769   2794   2337   225   34   26   24   24    0
    [INFO DRT-0267] cpu time = 20:02:10, elapsed time = 02:35:22, peak = 13395.62 (MB)

    stage times (s): synth 58, floorplan to pins 26, grid 49, global placement 210,
    detailed placement 33, tree 42, repair 218, global route 181 and 806,
    detailed route 9,372, fill 26

``make check-tile-utilization`` on the routed, filled database
(7_2_route.odb, before the ECO):

.. code-block:: text

    30828 cells (1133 taps) of 4680.3 um2 in a core of 87.210 x 87.210 um (7605.6 um2)
    PASS  utilization 61.54% of the core, within 61% to 63%, -0.46 points from 62%
    PASS  die 89.370 x 89.370 um, aspect ratio 1.000, within 0.95 to 1.05

and ``make check-tile-utilization-fails`` rejected the large outline of
tests/cases (54.44%, 6.56 points below the floor).

The ECO stage (7_3_eco) failed. With the wires extracted:

.. code-block:: text

    eco before: setup_wns_ps -55.6, setup_tns_ps -1402.6, hold_wns_ps -3.9, slew_violations 137
    eco: round 1, 1064 cells to SLVT, setup slack now 3.5 ps
    eco after:  setup_wns_ps 3.5, setup_tns_ps 0.0, hold_wns_ps -3.9, slew_violations 96
    Error: eco: left after the swaps: hold slack -3.9 ps; slew or capacitance over its limit

Setup is mended by swaps, with the port margin kept. Two misses are not:

- Slew: one net, ``net1823``, a BUFx5 placed by placement's electrical
  repair, drives 51 OAI21, AO21 and buffer inputs over 201 um of wire,
  from x 4.6 to 53.4 um and y 67.9 to 84.6 um. Extracted, its loads see up
  to 729 ps against the 320 ps limit, and the SLVT flavour of the driver
  does not reach it. Placement and global route read it within the limit
  on estimated wires. The cause is a repair that leaves one buffer for 51
  loads spread over half the tile; the fix belongs to the placement stage's
  repair (a fanout limit), which reroutes the tile.
- Hold: -3.9 ps and -1.1 ps at FF on two scan links (queue_tail[4] to
  entry_start[126]/SI, part_end[35] to walk_last[35]/SI). The incremental
  hold repair on the routed guides ran with no margin, so the extracted
  wires took those last picoseconds. Its margin should be the stage's 10 ps.

The first version of the ECO stopped on its own fault before this: a net
with several pins over the limit was visited once a pin, and the second
visit found its driver already swapped. eco.tcl now takes each driver once.

Both misses ask for a rebuild from placement (about three and a half
hours on ten threads). The tile therefore has no sign-off run on this
outline yet, and the 90.16 um tile of tile-signoff-04 is the fallback,
which must itself be rebuilt, since its build folder was lost with its
machine.
