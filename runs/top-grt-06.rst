top-grt-06 and top-grt-07: where the top's global-route overflow lies
=====================================================================

Both runs route top-grt-05's database after the tree again, with 10 rounds
and congestion allowed, and change only the capacity that global routing
holds back. Overflow read from the congestion report, summed in 10 um bins
(# marks 300 or more, O 100 to 299, o 20 to 99).

top-grt-05, for reference
-------------------------

Adjustments M2 0.5, M3 0.4, M4 0.2, M5 0.2, M6 0.2, M7 0.2: overflow 44,245.
In the channel between columns 0 and 1, at the bottom row's pin zone (y 73
to 93 um), the 13 gcell columns of the 7.8 um channel hold 16 to 25 tracks
each on the vertical layers after the adjustments, about 295 in all, and
carry 26 to 31 each; the rest spills over the tiles for 20 um on either
side, where the abstract leaves no track. The pin zone of each half
channel serves about 300 tile pins (164 east pins of one tile and 135 west
pins of the next), and every one of those nets passes the channel's mouth
at the spine.

Three further causes showed in the report's nets:

- Horizontal wires across the top row's tiles, 20 to 40 um inside them:
  buffers that placement had put in the channel between columns 0 and 1
  (x 125 um, y 222 to 228 um) drove inverters in the upper half of the
  channel between columns 1 and 2 (x 226 um, y 230 um), 100 um east, at the
  height of the tiles (net11910, net11752, net12030 and about 20 more).
- Horizontal overflow in the die's 2.8 um north margin over tiles 5 and
  6: the APB pins were spread over 40 um of the north edge, and only the
  7.8 um above the channel lead down without crossing a tile.
- Horizontal overflow over the SRAM groups and in their logic columns,
  where the SRAMs block M1 to M4 and only M6 passes over them.

top-grt-06
----------

M3 0.15, M5 0.05 and M7 0.05 on the vertical layers, which in the channels
serve no cell pins; the others as before:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1144612        469589           41.03%             4 /  1 / 6536
    M3             2433236        625315           25.70%             1 / 10 / 5951
    M4             1721851        597426           34.70%             4 /  1 / 6265
    M5             2075583        303901           14.64%             1 /  5 / 2046
    M6             1304961        385413           29.53%             3 /  1 / 6336
    M7             1476933         51997            3.52%             1 /  5 / 871
    Total         10157176       2433641           23.96%            14 / 23 / 28005

28,005 in all. The outer channels' pin zones still overflow on the
vertical layers (# bins at x 110 to 140 and 310 to 340 um), and the
horizontal overflow over the SRAM groups and the APB margin is unchanged.

top-grt-07
----------

As top-grt-06, with region adjustments that hold M3 and M5 back to 0.4 and
0.2 over the spine (y 100 to 200 um), where the top's cells are: 29,060.
The spine's pin access did not decide the overflow, so the simpler global
setting stays.

What the next top run takes from these
--------------------------------------

- The column pitch goes from 97.968 to 100.128 um (2,086 M5 tracks), for
  9.968 um channels, inside the 10 um that the requirements allow: 28% more
  tracks at every channel mouth.
- The adjustments of top-grt-06, with M6 at 0.1 as well.
- The upper half of the channel between columns 1 and 2 is blocked for
  cells beyond the pin zone, like the outer channels, and the APB pins sit
  on the 9 um of the north edge above that channel.
- Hold repair at the top may use the kit's delay cells (HB1xp67 to
  HB4xp67): of top-grt-04's 16,803 hold buffers, 11,233 stood in chains of
  about four ahead of 4,159 flops, most of them at the west and east edges
  (input ports with a minimum delay of 0) and along the tile rows' north
  edges.
