top-route-10: clock gates split by location, and the routed hold and electrical ECO as stages
==========================================================================================

Flow of commit 93c5e06 and the fixes that followed it in the ECO script,
``make top-eco`` from the tree stage (the tree script changed), then
``make top-gds``, on eight threads (twelve for the ECO rounds), on the tile
of tile-route-09 and its views. The placement is top-place-25's.

What changed against top-route-09, each at the cause read there:

- Port skew. The register block's APB capture gate and the APB setup gate
  each clock 45 registers across 445 um of the die. On top-route-09 the
  tree builder's two clones of the capture gate left 18 registers on the
  original's leaf, from x = 145 to 329 um, and the one 92 um from the gate
  got the clock 94 ps after the port registers' mean. Before the tree is
  built, a clock gate whose registers span more than 120 um now gets a copy
  for each part of at most 60 um (the registers taken from west to east,
  each into the first part that it leaves within 60 um), on the gate tap of
  the column where the part stands. The capture gate kept 13 registers and
  got 4 copies (2, 3, 22 and 5 registers); the setup gate likewise (2, 3, 20
  and 5). The builder then cloned no gate. At the tree stage the clk
  registers behind gates lie from 560.5 to 607.2 ps at SS (mean 576.5 ps).
- Hold and electrical limits on the routed wires. ``eco_hold.tcl`` is now
  two stages, 7_3_hold1 and 7_3_hold2, between the setup ECO and the final
  stage; each round extracts the database in a session of its own and
  repairs on that extraction. Two faults of the eco-hold-02 trial are
  mended at their causes: the delay cells are freed for hold repair alone
  (``repair_design`` had used HB1xp67 delay cells as long-wire repeaters,
  0.54 ns of slew), and a net that the extraction puts over 90% of the
  slew limit, or over a capacitance limit, gets a BUFx4 midway between its
  driver and the centre of its loads, since ``repair_design`` plans on its
  own wire estimates and left such nets alone (a BUFx3 into 107 um of
  routed wire, 48 fF, and an AOI21x1 into a 47 um detour of 29.5 fF, both
  read unchanged after it in a probe on top-route-09).

Stages (top-cts-11, top-grt-23, top-route-10):

.. code-block:: text

    6_1_tree        253 s   2 gates split into 8 more parts; 383 delay buffers ahead of register groups,
                            15 groups late by up to 30.0 ps
    6_3_cts         103 s   setup met, 3,581 hold buffers (1,011 in top-cts-10), 50,757 cells
    7_1_grt         852 s
    7_1_grt_again  2678 s   overflow 0, setup -9.9 ps, hold -4.2 ps, 53,657 cells
    7_2_route      4549 s   22,410 router violations to 0 in 16 passes, 8 threads, 24.5 GB
    7_3_eco          96 s   120 cells to SLVT, setup +26.6 ps; hold -17.7 ps, 4 slew pins left

Detailed route, pass by pass: 22,410, 3,984, 3,092, 780, 370, 304, 209,
130, 116, 114, 57, 18, 8, 4, 4, 4, 0 (76 minutes, 24.5 GB peak).

Hold and electrical ECO, first round (7_3_hold1, twelve threads)
----------------------------------------------------------------

On the extraction of ``7_3_eco.odb``, hold read -17.8 ps and setup
+26.6 ps. ``repair_design`` found 67 slew and 1 capacitance violations
(at its 20% margin) and 25 long wires, resized 9 cells and put in 79
buffers; the extraction put 6 nets near or over a limit (a tile input,
``cap_data[14]`` of tile 0, at 0.317 ns, merge-register outputs, an APB
read-data port), and each got a BUFx4 midway; hold repair put in 38 delay
cells. With the 132 new or resized cells and the 995 beside them, the
wires of 2,128 nets were taken off. The router went from 10,460 violations
after the first pass to 1,118 after the second, and stopped in the third at
``acknowledge_read_data[25]_reg/SE``, a scan enable with no access point
left (DRT-1231). The stage was changed to take the wires off every net on
such a cell and to route again, at most four times; on the second attempt
it took off the wires of 4 nets and started the route again from its first
pass.

The second attempt passed the third pass (11,435, 2,111, 974 violations)
but did not converge: from then on every pass ended at once (0 s elapsed)
with the same 974 violations (shorts, end-of-line keep-outs and spacing,
mostly on M2 to M4). The router then had nothing it could work on, which
suggests violations on wires that it treats as fixed after the retry in
the same session. The cause was not read further. The run was stopped,
so the top of this commit has no ``7_3_hold1.odb`` and no sign-off.
``7_3_eco.odb`` of top-route-10 is the last database built.
