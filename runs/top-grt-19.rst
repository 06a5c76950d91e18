top-grt-19: the top on the signed-off tile's views, at global route
===================================================================

The top of this commit built by ``make top-gds`` on the views of
tile-route-09 (signed off in tile-signoff-05), eight threads, from the
floorplan to a clean global route:

.. code-block:: text

    placement     42,811 cells, 57.4%, setup met with ideal clocks          (top-place-22)
    tree, repair  1,418 buffers on 451 nets (slews 20% under the limit,
                  test_mode free), 771 hold buffers; 50,701 cells             (top-cts-07)
    global route  30 rounds, overflow 0
                  before repair: setup -12.7 ps, TNS -40.8 ps, hold -60.4 ps
                  repair: 507 buffers on 487 nets (slew, capacitance and the
                  150 um wire cap), 10 cells to SLVT, 2 hold buffers
                  route again from scratch: hold -19.9 ps on the new routes,
                  80 hold cells with every other cell locked, then a route from
                  scratch in a session of its own: overflow 0
                  setup -6.7 ps, TNS -20.9 ps, hold -1.9 ps, 51,672 cells      (top-grt-19)

Worst setup paths are the descriptor ready inputs to the slices' clock-gate
enables (dsc_ready[3] -6.7 ps, [4] -5.5, [7] -4.9, [5] -3.8), within 1% of
the period. 78 pins read over the slew limit on the global routes, tile 3's
and 7's completion-entry outputs into their slices among them.

``make check-top-cuts`` on this global route (limit 60%):

.. code-block:: text

    PASS  cut at x = 256.725 um through u_extent_table.g_sram[0].u_sram.u_ram: 2041 nets on 4988.6 tracks, 40.9%, at most 60%
    PASS  cut at x = 293.445 um through u_extent_table.g_sram[1].u_sram.u_ram: 2023 nets on 5002.6 tracks, 40.4%, at most 60%
    PASS  cut at x = 356.805 um through u_extent_table.g_sram[2].u_sram.u_ram: 1872 nets on 5002.6 tracks, 37.4%, at most 60%
    PASS  cut at x = 393.525 um through u_extent_table.g_sram[3].u_sram.u_ram: 1097 nets on 5002.6 tracks, 21.9%, at most 60%

The stream runs between each tile's one slice and its pins (the script of
``make top-stream-runs``, run on this database) are at least +191.6 ps at
SS, tile 4's storage completions the worst.

``make top-congestion-image``: the worst bin reads 91%, horizontal, at x
287.3 to 292.4 um and y 200.1 to 205.2 um, on the spine's north edge
above the SRAM groups; 17 bins read 85 to 100% and none over 100%;
vertical demand peaks at 72%.

.. image:: top-grt-19-congestion.png
