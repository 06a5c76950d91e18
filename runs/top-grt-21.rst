top-grt-21: the top on tile views with extracted wires, at global route
========================================================================

``make top-gds`` with the flow of commit f2f95ef, on the tile of
tile-route-09 (layout unchanged), eight threads. Changes from top-grt-20,
each from a cause read on top-route-07 and its flat timing (flat-03):

- the tile's Liberty views are written with the routed tile's extraction
  read back into the timer as SPEF. Without that read the views had carried
  pin capacitances alone: the clock pin 2.3 fF against 8.4 fF, the clock
  arc 166.1 ps against 215.6 ps at SS, and the path from the clock pin to
  ``miss_req_ns[3]`` 419 ps against 542 ps on sign-off's SPEF (tile-views-02);
- a ``BUFx12`` beside each tile's clock pin, below the branch buffer that
  drives each pair of tiles. The branch buffer had driven both pins 50 um
  away, and the clock reached the tile's first buffer at 104 ps of slew at
  SS (flat-03), which the tile's views, written for a sharp edge, leave out;
- the cross-leaf hold margin is set on the timer's own pin objects. Handed a
  list of names with escaped brackets, the timer had not found most of the
  1,414 pins (STA-0363 up to its message limit), so that the margin of
  top-grt-20 missed every register of the tiles' slices;
- slew is repaired once more, on the routes that follow hold repair, and the
  repair's cells legalized and routed again from scratch: 15 pins had read
  over the limit at sign-off on top-route-07;
- a column pitch of 99.36 um (2,760 M3 and 2,070 M5 tracks), for channels
  of 9.99 um between the 89.37 um tiles; tile 0 now stands at x = 31.392 um.

.. code-block:: text

    placement     43,507 cells, 57.4%, setup met                               (top-place-24)
    tree, repair  tile pins within 1.6 ps of each other at SS, the tiles'
                  registers at 621.3 ps by the tree stage's insertion delay;
                  1,565 buffers on 462 nets, 3,418 hold buffers on 3,422
                  endpoints (3,953 in top-cts-08); setup -38.8 ps at
                  scan_out[40]; 50,660 cells                                   (top-cts-09)
    global route  overflow 0; before repair setup -192.1 ps, hold -16.1 ps
                  repair: 510 buffers on 492 nets, 255 hold buffers;
                  setup -26.2 ps
                  route again from scratch: hold -23.2 ps; 1,434 registers
                  with a scan input from another leaf, a port or a tile held
                  to 25 ps, the rest to 10 ps; 1,422 endpoints under their
                  margins, 1,740 cells added or resized and legalized
                  second route: overflow 0, hold +0.5 ps; slew repair: 42 slew
                  and 317 long-wire nets, 360 buffers, 8 cells resized
                  third route: overflow 0
                  setup -20.9 ps, TNS -141.7 ps, hold +5.4 ps, 53,526 cells   (top-grt-21)

The stage took 15.5 minutes for the first route and its repair and 39
minutes for the three routes after it.

The worst setup paths are in the register block, ``u_regs.address_q[3]_reg``
to ``acknowledge_read_data[29]_reg`` (-20.9 ps, 15 cells), then the
descriptor ready inputs to the slices' clock-gate enables (-19.8 ps and
better).

``make check-top-cuts`` (limit 60%): 41.5, 39.7, 37.3 and 21.9% of the
tracks through the four SRAMs.

Congestion picture (the rule of ``make top-congestion-image``, run by hand on
this database): worst bin 91%, horizontal, at x 287.3 to 292.4 um and y 194.9
to 200.1 um; 23 bins at 85 to 100%, none over 100%; vertical demand peaks at
75%.

.. image:: top-grt-21-congestion.png
