tile-route-03 and top-grt-01: routing that did not converge in a session
========================================================================

tile-route-03
-------------

The tile of tile-grt-04 (cells padded by one site in legalization, M2 and
M3 held back in global routing) was detailed-routed on M2 to M5 with eight
threads. The router's log:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 12374.
    [INFO DRT-0267] cpu time = 04:22:38, elapsed time = 00:37:19, peak = 11327.03 (MB)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    166      0    178      0
    EOL                  0    628      0    151      0    120      0      7
    Metal Spacing       76    285      0    936      0    357      0     99
    Recheck              4   1499      0    932      0    280      0     60
    Short                0    794     43    365     20    328     15     76
    eolKeepOut           0   3786      0    526      0    601      0     42
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 2682.
    [INFO DRT-0267] cpu time = 07:08:51, elapsed time = 00:59:07, peak = 12866.98 (MB)

Against tile-route-02 (13,753 and 2,857 after the same two passes, at about
20 minutes a pass) the padding and the new adjustments lowered the counts a
little and made the passes slower. M2 end-of-line keep-outs at pin access
are still the largest class. The run was stopped in its third pass: at this
rate the tile would not be clean within the session, and the first full pass
needs a GDS of each level. The tile was routed again with the router
stopped after its second pass (``TILE_DRT_END_ITER`` of 1, which runs passes
0 and 1), so that its GDS, views and sign-off run show every class of fault
once.

Not tried yet, and the next steps for the tile's routing: a lower placement
density near the north-edge pins only, M1 pin access settings of the
router, and letting the tree's non-default rules go before routing.

top-grt-01
----------

The top of top-cts-03 was routed globally on M2 to M7 with the adjustments
of 0.5 on M2, 0.4 on M3 and 0.2 above. After 15 rounds in 50 minutes the
overflow was not cleared; a side run with 0.3, 0.25 and 0.15 (top-grt-02)
had not cleared it after 9. A third run, allowed two rounds, spent its time
taking the tree's non-default rules off one clock net at a time and starting
its rounds again after each. Both were stopped, and the top's first pass
routes globally for 10 rounds with the overflow it then has, after taking
the non-default rules off all 356 nets, without repair at global route, and
with the detailed router stopped after its first pass (a run that was to
stop after its second was at 30% of its first pass after 25 minutes).

top-grt-03
----------

That global route ended with overflow, as allowed:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1141220        492765           43.18%             4 /  1 / 23461
    M3             1702058        556415           32.69%             1 /  9 / 15844
    M4             1721708        585200           33.99%             4 /  1 / 7569
    M5             1701802        346548           20.36%             1 /  7 / 4997
    M6             1304860        354149           27.14%             4 /  0 / 4495
    M7             1292104         59463            4.60%             0 /  4 / 1240
    Total          8863752       2394540           27.01%            14 / 22 / 57606

The congestion report's 19,596 entries were summed by where they lie
(columns of tiles at x = 33.0, 130.9, 228.9 and 326.9 um, 90.16 um wide;
the spine within 57 um of y = 150.0 um):

.. code-block:: text

    over a tile   horizontal 8912   vertical 15818   (24199 at gcells of capacity 0)
    channel       horizontal   94   vertical  6086
    spine         horizontal 2103   vertical   175

Most of the overflow lies over the tiles, at gcells that the tile's abstract
blocks on M1 to M6. The abstract's obstruction covers the whole tile, its
pins included, as OpenROAD's own abstract does, so every route into a tile
pin ends in such a gcell; whether that accounts for all of this overflow
was not checked pin by pin. The next step is an abstract that leaves the
pins and their access open on M4 and M5, and a second look at the channels'
vertical overflow, which is where the capsule and descriptor buses drop into
the tiles.
