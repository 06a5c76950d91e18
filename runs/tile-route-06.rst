tile-route-06: the tile's detailed route to zero violations
============================================================

The tile of tile-grt-04 (the same global route as tile-route-03 and
tile-route-05) was detailed-routed on M2 to M5 with the router's pass limit
at 64, on seven threads (the flow pins eight; the first pass gave the same
12,374 violations at both). Violations after each pass:

.. code-block:: text

    pass       0      1      2     3    4    5    6
    left   12374   2682   2026    89   11   11    0
    [INFO DRT-0267] cpu time = 20:04:47, elapsed time = 03:18:58, peak = 13202.11 (MB)
    Total wire length = 221964 um.

Passes 0 to 3 took 34, 51, 45 and 35 minutes, passes 4 and 5 about 7 and 1.5, and
pass 6, which works the whole tile again, 26. tile-route-03 had been
stopped in its third pass at this rate; the passes after the third are the
short ones. So the tile converges with the settings that it has, in about
three and a half hours to the routed database, and the flow's pass limit
is back at 64 (``TILE_DRT_END_ITER``).

Fillers, the final report and the GDS followed in a folder of their own
(tile-route-06.png). Sign-off on it, ``signoff run`` with the tile's
configuration pointed at that folder's database and GDS and its own
``--out`` (not recorded in runs/signoff.csv):

.. code-block:: text

    routing      clean (the check failed only on its pending row, now stale)
    lvs          no short (likewise)
    drc          clean on the 36 of 100 windows that the deck ran on (likewise)
    FAIL  electrical   slew: 1 pin over, _40516_/A 0.3227 ns (at most 0.32), func and shift at SS
    OPEN  slack        setup/func/SS -49.2 ps, miss_rsp_data[43] to u_miss_unit.response[43]_reg/D; 36 of 11,198 endpoints

The verdict was SIGNOFF FAIL with 23 checks passing: routing, drc and lvs
failed only on the pending rows written for tile-route-05, electrical on
the one slew, and slack stayed open. Against tile-route-05 (the first pass only) the setup miss is 2.5 ps
smaller and four endpoints fewer. The input paths from the north-edge
miss_rsp_data pins to the miss unit's response register are the ones left,
and the one slew miss is new; both are work for an ECO on this database.

The top of the first full pass was routed and signed off against the
views of tile-route-05, whose GDS, abstract and timing views it was built
on; this tile's GDS goes into the next pass of the top.
