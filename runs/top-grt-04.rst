top-place-09 to top-grt-05: channels blocked beyond the pin zone, and an abstract with open pin strips
=====================================================================================================

Cause
-----

The top-grt-03 congestion report named single nets at gcells of capacity 0
deep inside the tiles. Four of them, read from the database:

.. code-block:: text

    net2147   wire2147 BUFx16f at (322.5, 258.1)  ->  _40367_ INVx2 at (224.0, 257.3)
    _01428_   place9660 BUFx3 at (323.1, 244.1)   ->  _39093_ AO21x2 at (225.6, 234.9)
    net10947  wire2315 BUFx16f at (323.0, 273.2)  ->  place10947 BUFx6f at (225.6, 273.0)
    net15059  wire2193 BUFx16f at (322.2, 264.3)  ->  output15059 at the east edge (448.3, 270.3)

Each joins the channel between columns 1 and 2 (x of 221 to 229 um) or
column 2 and 3 (319 to 327 um) to a point east of it at the height of a
tile row. Over a tile the top routes only on M7, which runs north to south
(architecture, Top), so these wires have no layer: placement and repair
had put buffers in the channels far from the spine, and their nets crossed
the tiles. Every tile pin lies within 20 um of the spine, so the outer
parts of the channels need no cell.

Fix, in steps
-------------

- top-place-09: hard placement blockages in the channels and in the die's
  margins above and below the tile rows, beyond 24 um of the spine. 217
  cells, mostly APB registers and port buffers that global placement had
  left at the north and south margins, were not legalized within the 60 um
  reach (DPL-0036).
- top-place-10: the margins and the channel between columns 1 and 2 (the
  clock trunk's and APB's) left open; blockages only in the channels
  between columns 0 and 1 and between 2 and 3. 70 cells were still not
  legalized within 60 um.
- top-place-11: legalization's reach raised to 150 um for the top
  (``TOP_PLACE_REACH_UM``): every cell placed, but the placement check
  failed on 1,968 end caps that the tap stage had put in the blocked rows
  (DPL-0033).
- top-place-12: the rows under the blockages are cut as well, from the die
  edge to 24 um of the spine, so that no tap or end cap lands there. A first
  try that stopped at the tile rows' outer edges left short rows in the
  margin above one channel that no strap reached (PSM-0069, 12 end caps).
  Placement then passed: WNS -50.6 ps, 46,456 cells, 59.1%
  (top-place-12.png: the outer channels are empty).

top-grt-04
----------

The tree and repair (WNS -304.4 ps on the scan-input path timed with the
test pins free, -211.1 ps on descriptor output ports, 16,803 hold buffers,
66,878 cells) were followed by 10 rounds of global routing:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1144612        479071           41.85%             4 /  1 / 11156
    M3             1703732        565376           33.18%             1 /  9 / 12939
    M4             1722294        605397           35.15%             5 /  1 / 8706
    M5             1703030        353561           20.76%             1 /  6 / 4302
    M6             1304961        372795           28.57%             4 /  0 / 5887
    M7             1292104         49406            3.82%             1 /  7 / 1408

44,398 against top-grt-03's 57,606. Summed by place (gcells within 3 um of a
tile's edge count as its edge):

.. code-block:: text

    tile edge    horizontal 1859   vertical 6277
    tile inside  horizontal 4706   vertical 5700   (18,279 of the tile figures at capacity 0)
    channel      horizontal  106   vertical 6496
    spine        horizontal 5018   vertical  170

The crossings were gone: in 25 um bins the overflow now lay only where the
channels between columns 0 and 1 and between 2 and 3 meet the spine, that
is at the tile pins. The abstract blocked the whole tile on M1 to M6, pins
included, so every route to a tile pin ended in a gcell of capacity 0.

The abstract now leaves a strip of the core margin (1.08 um) open along
each pin edge on that edge's pin layer, M4 on the west and east edges and
M5 on the north edge, and blocks there only the tile's own shapes, taken
from an abstract written without bloat (437 shapes on M4 and 353 on M5,
less the pins that they touch). The rest of the tile stays blocked on M1 to
M6.

top-grt-05
----------

To save the hour of a rebuild from the floorplan, the tile master's
obstructions in top-grt-04's database after the tree (6_3_cts.odb) were
replaced in place by those of the new abstract, and global routing was run
again from there. The abstract's obstructions change nothing before global
routing (the tiles are fixed, and the power grid connects on M6 and M7), so
a rebuild from the committed files reads the same abstract from the
floorplan on and should reach the same database; that rebuild has not been
run.

The overflow did not fall:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1144612        479128           41.86%             4 /  1 / 12061
    M3             1703732        562292           33.00%             0 /  9 / 12766
    M4             1721851        605348           35.16%             4 /  1 / 7528
    M5             1702723        354738           20.83%             1 /  6 / 4521
    M6             1304961        373299           28.61%             4 /  1 / 6072
    M7             1292104         50232            3.89%             0 /  4 / 1297

44,245 in all. Inside the tiles the overflow falls off with the distance
from the edges that face the channels and the spine over about 10 um, on
both directions, and some horizontal overflow remains 20 um and more into
the top row's tiles (for example net12030 at (284.1, 239.1) and (313.2,
239.1)), from nets that still join the open channel between columns 1 and
2 to the pin zone east of it. So the open strips did not decide it: the
routes to the pins use far more room than a strip at the pins, and the
channels at the pin zones carry about 300 nets each, against the capacity
that the adjustments of 0.5 on M2 and 0.4 on M3 leave there. What was not
tried: smaller adjustments on the vertical layers at the top, blocking
the upper half of the middle channel as well, and pin zones spread over
more of the tile edges (a change to the tile's pins).

For the first full pass the top was detailed-routed from this global route
with its overflow (top-route-02).
