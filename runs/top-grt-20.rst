top-grt-20: the top with the pin-clearing abstract and cross-leaf hold margin, at global route
==============================================================================================

``make top-gds`` with the flow of this commit on tile-route-09's views
(re-signed off in tile-signoff-06), eight threads. Changes from top-grt-19,
each from a miss read on top-route-06 (top-signoff-07, top-signoff-08):

- the tile's abstract no longer blocks the tile's own metal up to each pin's
  edge (top-signoff-09 showed the routing check clean on top-route-06's
  wires with it);
- 188 BUFx4 repeaters at most 75 um apart on the tile's tied outputs, which
  repair_design leaves as constant nets, and a fanout cap of 24;
- a BUFx12 below the one cloned clock gate that drove its registers
  straight;
- hold repair on the new routes to 10 ps, and to 25 ps on the 1,414
  registers whose scan input comes from another clock leaf, a port or a
  tile.

.. code-block:: text

    placement     43,428 cells, 57.4%                                         (top-place-23)
    tree, repair  1,528 buffers on 468 nets, 3,953 hold buffers on 4,431
                  endpoints; 51,114 cells                                      (top-cts-08)
    global route  before repair: setup met, hold -23.3 ps
                  repair: 524 buffers on 507 nets, 10 hold buffers
                  route again from scratch: hold -25.4 ps on the new routes;
                  197 endpoints under their margins, 35 hold buffers, 297
                  cells legalized with 52,462 held; second route from
                  scratch in a session of its own: overflow 0
                  setup -31.3 ps, TNS -49.8 ps, hold -5.7 ps, 52,776 cells     (top-grt-20)

A first try held every register to 25 ps on the new routes: 11,408
endpoints were under it, most of them scan links within one leaf at 15 to
25 ps, which the extracted wires of top-route-06 also read there; its repair
had not ended after 20 minutes and was stopped.

The worst setup path is in the register block, ``u_regs.address_q[3]_reg``
to ``acknowledge_read_data[2]_reg`` (-31.3 ps, 18 cells), then the
descriptor ready inputs to the slices' clock-gate enables (-4.8 ps and
better). Ten pins read over the slew limit on the global routes, on the
completion merge's tile_data registers of merge 1 (436 ps worst).

``make check-top-cuts`` (limit 60%): 41.4, 43.0, 37.5 and 22.0% of the
tracks through the four SRAMs.

``make top-congestion-image``: worst bin 92%, horizontal, at x 287.3 to
292.4 um and y 194.9 to 200.1 um; 16 bins at 85 to 100%, none over 100%;
vertical demand peaks at 72%.

.. image:: top-grt-20-congestion.png
