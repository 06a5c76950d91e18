tile-route-09: the 89.37 um tile routed and mended by its ECO
=============================================================

The tile at the 62% outline (a core of 323 rows, 87.21 um square, die
89.37 um, 7,987 um2) built from synthesis to its views by ``make tile-gds``
and ``make tile-abstract``, ten threads, with this commit's flow. Against
tile-route-08 the flow:

- takes the tree's non-default rules off before global routing. With them
  on, the incremental route after hold repair dropped them one net at a
  time and began its rounds again after each (tile-grt-08);
- legalizes only the new and resized cells after hold repair at global
  route, and routes the result again from scratch in a session of its own;
- lowers the global-route adjustments by five points, to M2 0.40, M3 0.25,
  M4 0.15 and M5 0.15. At the old ones the corner of the capsule and
  miss-response pins (x 13 to 23 um, y 75 to 88 um) had no track to spare,
  and a route after 42 hold cells left 118 overflow there (tile-grt-08);
- caps repair fanout at 24, and repairs slews 20% under the limit. In the
  first build of this session the routed scan_en tree read 415 ps against
  320 ps, and an SLVT swap does not mend that;
- lets the ECO swap the capturing register of a path still missing.

.. code-block:: text

    synthesis      25,822 cells
    placement      25,615 cells, 53.7%
    global route   before repair -56.4 ps; after, -23.5 ps (10 ps port margin), hold over 5 ps,
                   no second hold repair, no overflow; 30,101 cells
    detailed route pass   0      1      2    3   4   5
                   left 11725  2452   1664   73   4   0
                   12 min 42 s on 10 threads, 12.5 GB at its peak
    ECO            before: setup -31.6 ps, TNS -117.2 ps, hold 5.5 ps, 1 slew pin
                   1,213 cells to SLVT
                   after:  setup +6.5 ps, hold 1.7 ps, no slew or capacitance pin
                   (setup with the 10 ps port margin, hold at FF with the test pins free)
    SLVT           4.6% of cells
    stage times (s): synth 12, floorplan to pins 9, grid 14, global placement 82,
                   detailed placement 18, tree 24, repair 84, global route 71 and 54,
                   detailed route 790, fill 15, ECO 50, final 44, GDS 5, views 17 to 26

``make check-tile-utilization`` on the final database:

.. code-block:: text

    31234 cells (1133 taps) of 4671.7 um2 in a core of 87.210 x 87.210 um (7605.6 um2)
    PASS  utilization 61.43% of the core, within 61% to 63%, -0.57 points from 62%
    PASS  die 89.370 x 89.370 um, aspect ratio 1.000, within 0.95 to 1.05

and ``make check-tile-utilization-fails`` rejected the large outline of
tests/cases (54.34%, 6.66 points below the floor).

The whole build took about 25 minutes, against 3 h 20 min for tile-route-08.
Stages that did the same work ran four to five times faster here
(synthesis 12 s against 58 s), so most of that is the machine; the
router's six passes against nine are the flow's.

.. image:: tile-route-09.png
