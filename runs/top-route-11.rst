top-route-11: the top rebuilt in an empty build folder, with both routed hold and electrical ECO rounds
=====================================================================================================

Flow of commit ea40655, ``make`` of the top's stages in an empty build
folder (after the tile's, tile-route-10), eight threads, twelve for the ECO
rounds. The floorplan, placement, tree and global route are the same as
top-route-10's, cell for cell (50,757 cells after the tree, 53,657 and
-9.9 ps / -4.2 ps at global route); the detailed router is not: it took a
different course from its first pass.

What changed in the ECO rounds against top-route-10, each at the cause read
there:

- A round that the router stops at a pin without access point (DRT-1231)
  now ends with code 3, and the Makefile runs it again from its input
  database, with every net on that pin's cell routed again from a new
  global route (at most four attempts). On top-route-10 the retry in the
  same session had stalled at 974 violations, each pass taking no time.
  The cells beside a changed cell are now taken within two microns across
  (one before).
- A round also routes again, from a new global route, every net that the
  route before it left with a violation. This run's detailed route ended
  its passes with one M2 spacing marker between tile 7's abstract and
  ``g_tile[6].u_stc_pipe.g_slice[0].main_data[26]``.

Stages:

.. code-block:: text

    6_1_tree        241 s   383 delay buffers ahead of register groups, 15 groups late by up to 30.0 ps
    6_3_cts          73 s   3,581 hold buffers, 50,757 cells
    7_1_grt         791 s
    7_1_grt_again  2665 s   overflow 0, setup -9.9 ps, hold -4.2 ps, 53,657 cells
    7_2_route      3990 s   22,133 router violations to 1 (M2 spacing at tile 7's abstract) in 52 passes
    7_3_eco          82 s   118 cells to SLVT, setup +25.0 ps; hold -20.1 ps, 4 slew pins left
    7_3_hold1      2545 s   see below; router 12,365 to 0 in 13 passes
    7_3_hold2      2468 s   see below; router 1,656 to 0 in 14 passes
    8_final          98 s   53,791 cells
    8_gds            19 s

Detailed route, pass by pass: 22,133, 3,822, 3,150, 699, 463, 348, 310,
185, 183, 115, 44, 10, 8, 8, then 1 in each of the remaining passes.

Hold and electrical ECO
-----------------------

Round 1 (7_3_hold1), on the extraction of ``7_3_eco.odb``: hold -20.1 ps,
setup +25.0 ps before. ``repair_design`` found 69 slew and 1 capacitance
violations at its 20% margin and 25 long wires, resized 8 cells and put
in 84 buffers; 6 nets near or over a limit on the extraction got a BUFx4
midway (tile 0's ``cap_data[14]`` slice output, two merge-path nets, an
APB read-data port pair); hold repair put in 38 delay cells. With the 136
new or resized cells, the 1,562 beside them and the one net of the
router's marker, the wires of 3,107 nets were taken off. The router went
from 12,365 violations after its first pass to 0 after its thirteenth, on
the first attempt (42 minutes for the stage).

Round 2 (7_3_hold2), on the extraction of round 1's database: hold
-1.5 ps, setup +26.2 ps before. ``repair_design`` found 5 slew violations
and put in 1 buffer; one net (``apb_prdata[14]``) got a midway BUFx4; hold
repair put in 4 delay cells. 6 cells new or resized, 140 beside them, 303
nets routed again.
The router went from 1,656 violations after its first pass to 0 after
its fourteenth, on the first attempt (41 minutes for the stage).

Sign-off (top-signoff-13)
-------------------------

``signoff run signoff/scp_top.toml -j 12 --record`` on this top, about
48 minutes (a first start stopped at once on every timing check: the tile's
typical view, ``scp_tile_TT.lib``, is made by no stage of the top's chain;
``signoff-top`` now builds it first). SIGNOFF FAIL, 26 checks passing:

- slack: every setup, output setup and hold item passes, setup +26.1 ps
  at SS, hold +5.1 ps; the check fails only on the pending hold row of
  top-route-09, which now has nothing under it (row removed).
- electrical: every slew and capacitance item passes; fails only on the
  two pending rows of top-route-09 (removed).
- clocks: open on port-register skew, 91.4 ps at SS, 73.2 ps at TT,
  63.3 ps at FF against 53.3 ps, one of 4,001 port registers,
  ``g_merge[1].u_merge.tile_data[366]_reg`` at 0.640 ns against a mean of
  0.548 ns at SS. Clock slew passes. The register block's capture gate,
  the worst on top-route-09, is no longer among the misses. A
  ``report_checks -format full_clock_expanded`` on sign-off's SS
  extraction shows the register clocked through tile 6's completion slice
  gate, which column 2's gate tap reaches through two long-wire buffers
  (98 ps of slew at the second), and then through a three-level tree of
  its own below the gate.
- drc (270 windows, markers only in the 17 stock rules), lvs, ir (0.82%
  VDD, 0.91% VSS), power (98.2 mW), routing, macros, crossings, equiv,
  gatesim, mutants, coverage, bench, sdc, levels and goals pass.

Own checks on this top: scan shift of 42 chains and 53,521 flops passes
(scan-shift-top-05); SLVT 0.47% of the top's cells, 3.83% of the cluster;
the channels are 9.990 um and hold no cell; the SRAM cuts are 41.5, 41.0,
37.3 and 21.9%; ``make ir-instances`` puts every instance within 3%,
tile 0 the worst at 1.205% VDD (top-ir-05).

The routed top (``make top-final-image``):

.. image:: top-route-11.png
