top-place-13 to top-route-03: the top on the signed-off tile, with wider channels
=================================================================================

The top was built again from its floorplan on the tile of tile-eco-01
(its GDS, abstract and timing views, each view written in a session of its
own), with the changes that top-grt-06 called for:

- column pitch 100.128 um (channels 9.968 um), then 100.08 um (below);
- global-route adjustments M2 0.5, M3 0.15, M4 0.2, M5 0.05, M6 0.1, M7 0.05;
- the upper half of the channel between columns 1 and 2 blocked for cells
  beyond the pin zone, and the 83 APB pins on the 9 um of the north edge
  above it;
- hold repair free to use the delay cells HB1xp67 to HB4xp67.

Placement and tree
------------------

.. code-block:: text

    top-place-13  WNS -221.8 ps (dsc_data[635] output port), 46,749 cells, 59.1%
    top-cts-04    WNS -294.8 ps with the test pins free (scan_in[41] to an APB
                  register's SI); 6,583 hold buffers (16,803 in the tree of
                  top-grt-04), 56,943 cells (66,878), 60.2%

The worst functional paths after the tree are reset and port paths:
rst_n to cap_ready (-206 ps), descriptor output ports (-191 ps) and
dsc_ready to a descriptor slice's clock-gate enable (-181 ps).

top-grt-08
----------

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1148049        366279           31.90%             2 /  0 / 1148
    M3             2437682        555625           22.79%             0 /  4 / 1061
    M4             1722656        568054           32.98%             4 /  0 / 2596
    M5             2079831        349474           16.80%             0 /  8 / 794
    M6             1485737        509525           34.29%             4 /  0 / 3919
    M7             1477204         53490            3.62%             0 /  4 / 328
    Total         10351159       2402447           23.21%            10 / 16 / 9846

9,846 against 28,005 (top-grt-06) and 44,245 (top-grt-05), in 25 minutes.
In 10 um bins, what is left is horizontal in and over the two SRAM groups
(x 190 to 250 um, the whole spine's height), where only M6 passes over the
SRAMs, and vertical where the outer channels meet the spine on the top row
(x 110 to 140 and 310 to 340 um, y 200 to 210 um). The north margin's
overflow is nearly gone.

Detailed routing: no access point
---------------------------------

The detailed router stopped in pin access (top-build-03):
``[ERROR DRT-0073] No access point for g_tile[0].u_tile/cap_data[0]``, and
the same on tile 4, the first instances of the R0 and MX tiles. Tests on
copies of the database, pin access only:

- tile 0 and 4 moved to x = 29.808, 29.952, 30.096 and 32.976 um (on and
  off the common grid of the M3 and M5 tracks): no access point at any;
- the top's M5 strap pair 1.2 um west of the pin removed: none;
- the abutting obstruction of the pin's own wire in the tile removed, and
  then also that wire added to the pin: the next pin (cap_data[100])
  failed;
- top-route-02's database, its wires removed: pin access passes.

That database's tile master held both the abstract with open strips and
the earlier abstract that blocks the tile whole on M4 and M5: the session
that patched top-grt-04's database after the tree with the new abstract's
obstructions had added them without removing the old ones. So top-grt-05
and top-route-02 ran over a tile blocked whole, and the open strips have
had their first real run here. With them, the router finds no access point
for some M4 pins at the tile edge; with the whole layers blocked, it
reaches every pin from outside the tile. Adding the whole-tile M4 and M5
blockages to the master of this database made pin access pass.

So the detailed-route stage of the top now blocks the tile whole on M4
and M5 before routing (``DRT_BLOCKED_MASTER``), and global routing keeps
the open strips, which is what the router's guides rest on.

The column pitch
----------------

Before that cause was found, the pitch went to 100.08 um (2,780 M3 and
2,085 M5 tracks), with the first column on a multiple of 0.144 um, so that
each tile stands on the M3 and M5 tracks as at its own level; the tiles
of the globally routed database were moved by at most 0.096 um to those
columns, rather than built again from the floorplan. A build from the committed files puts
them there from the macro stage on; that build has not been run.

top-route-03
------------

With the tile blocked whole on M4 and M5 for the detailed router, pin
access passed, and the router's first pass (the flow's pass limit for the
top is still 0) ended in 35 minutes on eight threads, peak 21.6 GB, the
stage in 44 minutes:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 39112.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    640      0    984      0    897      0    562      0
    EOL                  0    650      0    341      0    260      0    127      0    147      0     97
    Metal Spacing        3    448      0   1289      0    640      0    205      0    457      0    140
    Recheck             19   3646      0   2753      0   1378      0    536      0    169      0     12
    Short                0   1930    163   1818     46   1663     82   1430    131   3120    165    351
    eolKeepOut           0   4506      0   1149      0   1948      0   1113      0   2397      0    696
    Total wire length = 1379187 um.

39,112 violations after the first pass, against 138,544 for top-route-02.
The final stage's report, with extraction in both corners:

.. code-block:: text

    wns_ps -374.2   tns_ps -33795.7   hold_wns_ps -106.9
    cells 56943   slvt_pct 1.5   cell_area_um2 9372   utilization_pct 60.2
    -374.2 ps   8 cells  dsc_data[75]_reg/QN -> dsc_data[75]
    -355.8 ps   8 cells  dsc_data[94]_reg/QN -> dsc_data[94]

The worst setup paths are the descriptor output ports, from their output
registers through buffers to the east edge; they and the hold misses are
the next timing work, on a routed top.
