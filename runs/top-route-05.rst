top-route-05: the top routed to zero violations on the tile's early views
=========================================================================

The top of the one-slice commit, built from synthesis on the early views of
the 89.37 um tile (``TILE_VIEWS=build/scp_tile/early``, written from
tile-grt-08's database repaired at global route), five threads. It is a
routability trial: the committed flow builds the top on the routed tile's
views, and this top is not that.

.. code-block:: text

    global route  M6 adjustment 0.0 (0.1 in top-grt-16), 30 rounds          (top-grt-17)
                  first route: overflow 0; setup -48.5 ps, hold -9.5 ps
                  repair: 19 cells resized, 2 buffers, 249 hold buffers
                  route again from scratch: overflow 0
                  setup -24.7 ps, TNS -35.1 ps, hold 0.0 ps, 50,011 cells
    detailed route 10 passes: 20,304, 2,988, 2,457, 357, 125, 97, 5, 4, 4, 0
                  77 min on 5 threads, 23.2 GB at its peak
                  1,216,467 um of wire (M6 290,905, M4 288,980, M3 255,107,
                  M2 223,012, M5 117,884, M7 40,577), 566,706 vias
    extracted     setup -4.6 ps (tile 3's miss request to the arbiter's SRAM
                  clock gate), hold -33.6 ps at FF, 100 pins over the slew limit

The first detailed route of a top to converge: top-route-04 had stopped at
7,912 violations from 10,369 global-route overflow.

What the extracted wires showed, and what the flow does about it:

- Hold: 66 endpoints under 5 ps, all scan inputs (SI) of registers behind
  one tile's gated clock, fed from a register behind another tile's gate,
  up to 128 ps apart in clock arrival. Global routing had read no hold
  miss: the clock wires were estimated on M5. The flow gains a hold ECO on
  the routed database (``eco_hold.tcl``), which on this database put in 80
  delay cells and routed their 160 nets again.
- Slew: at global route, 27 of the 91 pins over the limit sat on
  synthesis's test_mode fan-out, BUFx2 cells with ten loads each across the
  die (0.85 to 0.91 ns on the extracted wires, the worst of the 100). Case analysis
  holds test_mode low in the functional mode, and electrical repair leaves
  a constant net alone, so no stage had buffered it. Electrical repair now
  sees the port free (``repair_design_free``), and also runs at global
  route, 20% under the limit.
