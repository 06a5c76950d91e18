top-signoff-06: the top's first full sign-off run to its end, on top-route-03
============================================================================

``signoff run signoff/scp_top.toml -j 10 --record`` on top-route-03 (the
router's first pass only, 39,112 router violations), with the tile's
recorded run tile-signoff-04 beside it. It ended after 95 minutes, with a
trial top placement running at four threads beside it; the machine's memory
in use stayed under 35 GB.

.. code-block:: text

    SIGNOFF FAIL scp_top (not signed off): 21 passed; failed: macros, routing,
    ir, drc, clocks; open: lvs, slack, electrical

    PASS  lock, size, placement, structure, design, grid, crossings, equiv,
          parasitics, corners, bench (12 of 12), rtl, coverage, power (102.88 mW),
          gatesim, exceptions, constrained, sdc, mutants, levels, goals
    FAIL  macros    lef/scp_tile: the obstructions on M4 and M5 differ from the LEF
    FAIL  routing   4 of 44: 5,640 shorts; end-of-line keep-out on M2 4,437,
                    shorts on M6 3,281, on M2 1,903, on M3 1,873
    FAIL  ir        VDD 2.42% (16.9 mV at _44805_, 27.54, 80.19 um),
                    VSS 2.06% (14.4 mV), against 1.6%
    FAIL  drc       3 of 25 in 270 of the die's 1,350 windows: M4 bends 540,
                    M4 spacing 478 and 416, V4 and V5 spacing 473 and 454
    FAIL  clocks    11 of 16: port skew 173.8 ps at SS against 53.3 ps
                    (447 of 4,000 port registers, dsc_data[20]_reg the latest);
                    clock slew 129.7 ps at TT on request_reg/CLK against 60 ps
    OPEN  lvs       1,234 shorts, no open net
    OPEN  slack     24 of 36: output setup -373.0 ps at SS (dsc_data[75]);
                    setup -227.9 ps at SS (stc_valid[4] to a cloned slice
                    clock-gate enable); hold -106.9 ps at FF (a storage-completion
                    slice's skid to main register, 700 endpoints)
    OPEN  electrical  1 of 13: 1,156 pins over the slew limit at SS (worst
                    1.154 ns), 166 drivers over their capacitance limit

Every miss has a row in signoff/pending with this run's figure.

Static drop of every instance, ``make ir-instances`` on this run's node
voltages and tile-signoff-04's, at 1.25 times the workload's power against
3% a rail:

.. code-block:: text

    instance            top mV  tile mV    x1.25 %  top mV  tile mV    x1.25 %
                        (VDD drop)                  (VSS rise)
    g_tile[0].u_tile     10.99     1.49      2.229   10.22     1.69      2.126
    g_tile[5].u_tile      8.71     1.49      1.822    9.61     1.69      2.018
    scp_top              16.92        -      3.022   14.42        -      2.575
    FAIL  scp_top VDD: 3.022% of the supply at 1.25 times peak power

    (the eight tiles lie between 1.822% and 2.229% on VDD and between
    1.938% and 2.202% on VSS)

What the misses come from, read from the paths, the drop map and the
placement:

- Slices. Tile 0's descriptor edge slice stood at x = 117 um beside its
  tile, 330 um from its pins on the east edge, so its output paths crossed
  the die in three 200 ps wire stages. Tile 0's storage-completion edge slice
  stood at x = 204 um. Global placement has no pull to spread a chain of
  two-pin nets along its run, and one slice's main and skid registers lay up
  to 200 um apart, under clock gates hung on different quarters of the tree:
  the skid-to-main hold misses (230 ps between the two gates' arrivals at FF)
  and the port skew follow from that. The flow now holds every edge slice
  level with its pins and every tile-side slice beside its tile during
  global placement (top-place-15).
- Grid. Binned by 25 um, the top's own cells drop 10 to 12 mV across most
  of the spine and up to 16.9 mV in the west strip. The M8 and M9 meshes had
  one 1.6 um strap pair a bump column and row; at 0.401 ohm a square such a
  strap is 0.25 ohm a micron, which for each bump's 5.4 mA split four ways
  over 50 um comes to about 8 mV by estimate. The flow's grid now has straps
  every 8 um a net on both layers (not yet run through sign-off).
- Macros. The detailed-route stage had added whole-tile blockages on M4 and
  M5 to the tile's master for the router, and the database kept them. odb
  keeps a master's obstructions once added, so the stage now reads the
  routed nets back, from a DEF of nets alone, into the database from before
  routing; on this top's routed database that read back all 61,135 routed
  nets and left the master with the LEF's 792 obstructions.
- Routing, drc and lvs: the router's first pass alone, with the global
  route's 9,846 overflow over the SRAM groups and at the top row's channel
  mouths.
