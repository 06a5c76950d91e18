top-place-03: the top on the 90.16 um tile
===========================================

This run placed the top around the tile of run tile-place-03 (88 um core,
90.16 um outline) with the views of top-place-02, at a column pitch of
97.968 um. The chains were stitched at 3,000 flops as before.

What the tools said
-------------------

The first attempt stopped in legalization after electrical repair:

.. code-block:: text

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire1726
    [ERROR DPL-0036] Detailed placement failed.

With the legalizer's reach raised, the stage finished:

.. code-block:: text

    [INFO DPL-0005] Max displacement: +/- 1111 sites horizontally, +/- 222 rows vertically.
    5_place: wns_ps -34.4

Stitching with the specification's limit of 1,500 flops, on the same globally
placed database, stops, and the floorplan check fails on the chains built at
3,000:

.. code-block:: text

    stitch: 10 chains need pin pairs, but only 8 scan inputs and 8 scan outputs are free
    FAIL  scan chains of at most 1500 flops, ...: scan_in[32] has 2589 flops, ...

Diagnosis
---------

``wire1726`` is a buffer that ``repair_design`` put on a long top-level
wire. Such buffers can fall anywhere along the wire, also over a tile, where
the nearest row can be 45 um away. The legalizer's default reach is 500 sites
and 100 rows, 27 um. The buffer's position was not recorded, since the stage
stopped before writing its database.

Fix
---

``flow/scripts/place_detail.tcl`` legalizes with a reach of 60 um in both
directions. The scan shortfall stays open: 13,037 flops need 9 clk chains
and the pclk chain, so the top needs ``scan_in`` and ``scan_out`` of at least
42 bits (32 for the tiles and 10 of its own).

Worst paths after placement, all from the core reset synchronizer to the
gated handshake outputs:

.. code-block:: text

    -34.4 ps  11 cells  u_core_reset_sync.stage2_n_reg/QN -> stc_ready[0]
    -20.1 ps   9 cells  u_core_reset_sync.stage2_n_reg/QN -> dsc_valid[4]
    -12.9 ps  11 cells  u_core_reset_sync.stage2_n_reg/QN -> stc_ready[1]

================================ =============
figure                           top-place-03
================================ =============
WNS at placement (ps)            -34.4
TNS at placement (ps)            -84.7
cells                            45,851
flops                            13,037
cell area (um2)                  7,694
utilization, with macros         59.0%
SLVT share of cells              0.2%
================================ =============

The picture is ``top-place-03.png``. Not run: clock tree, hold, routing and
IR drop.
