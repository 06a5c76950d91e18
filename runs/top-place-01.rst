top-place-01: first placement of the cluster top
=================================================

The top RTL as it first landed (18,308 flops) was taken through synthesis,
with the tiles and SRAMs as black boxes, then floorplan, macro placement,
taps, scan swap, pins, the grid up to M9, global placement, chain stitching
and detailed placement with timing repair, at SS with OCV. The tiles came
from the placed tile of run tile-place-01 (88 um outline).

What the tools said
-------------------

``place_macro`` moved the tiles off the planned 98 um column pitch to keep
their pins on the M5 tracks:

.. code-block:: text

    [INFO MPL-0035] Macro g_tile\[5\].u_tile placed. Bounding box (132.000um, 207.032um), (220.000um, 295.032um). Orientation MX
    [INFO MPL-0035] Macro g_tile\[6\].u_tile placed. Bounding box (230.016um, 207.032um), (318.016um, 295.032um). Orientation MX

The stitch was run with the chain limit raised to 3,000 flops on the command
line (``TOP_SCAN_MAX_LENGTH=3000``), since 18,308 flops cannot go into the
eight pin pairs that the RTL leaves to the top at 1,500 each:

.. code-block:: text

    stitch: scan_in[32] to scan_out[32], clk, 2603 flops, about 6568 um of wire
    stitch: scan_in[39] to scan_out[39], pclk, 90 flops, about 410 um of wire

Placement ended at -25.2 ps, on the core reset synchronizer's output:

.. code-block:: text

    clk -25.2 u_core_reset_sync.stage2_n_reg -> dsc_valid[4] cells 11
    clk -19.9 u_core_reset_sync.stage2_n_reg -> stc_ready[4] cells 14

Diagnosis
---------

Pitch. 98 um is 2,041.67 M5 tracks, so every other column moved by 16 nm and
the channels grew to 10.016 um, over the 10 um limit.

Scan. At 1,500 flops a chain the top's own flops need 13 clk chains and the
pclk chain, against 8 free pin pairs (``scan_in[39:32]``). This cannot be
met by stitching.

Pin gating. The reset synchronizer's output gates ``cap_ready``,
``dsc_valid``, ``cqe_valid`` and ``stc_ready`` of all eight tiles at both side
edges, 450 um apart, within the 480 and 530 ps port budgets. Its path is a
buffer tree across the die, so it is set by the floorplan rather than by
logic depth.

Fix
---

The column pitch is now 97.968 um (2,041 tracks), so ``place_macro`` keeps
every column where it is put. Scan pins and the gating path are open items
for the RTL (see top-place-03).

================================ =============
figure                           top-place-01
================================ =============
WNS at placement (ps)            -25.2
TNS at placement (ps)            -91.6
cells                            61,025
flops                            18,308
cell area (um2)                  10,305
utilization, with macros         58.7%
================================ =============

Not run: clock tree, hold, routing, IR drop. The chains are longer than the
specification allows.
