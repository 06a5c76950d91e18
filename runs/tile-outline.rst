tile-outline: the tile's 88 um side taken as its core
======================================================

The first tile runs used an 88 x 88 um outline with a 1.08 um margin, so the
core was only 85.8 x 85.8 um (7,368 um2). The floorplan check then failed on
the placed tile, and global placement had to raise its target density:

.. code-block:: text

    [INFO GPL-1004] Minimum Feasible Density        0.7000 (cell_area / free_area)
    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
    FAIL  utilization 62.3% of the core, at most 62%

Diagnosis
---------

With scan flops, taps and the port buffers, the placed tile holds about
4,600 um2 of cells and taps (62.3% of that core after global placement,
63.0% after repair). The clock tree and hold repair still add to this, so the
routed tile would be well above the 62% target. The plan sizes the tile as a
core of about 88 x 88 um (7,700 um2), and the outline has to add the margin
to that, not take it away.

Fix
---

``flow/scp_tile.mk`` now sets the core side once (``TILE_CORE_UM``, 88 um)
and derives the outline from it, 90.16 x 90.16 um. A trial with a 94 um outline
was run for comparison. With the 97.968 um column pitch of the top, the plain
channels become 7.8 um wide and the spine keeps its 114 um.

================================ ============= ============= =============
figure                           88 um die     90.16 um die  94 um die
================================ ============= ============= =============
run                              tile-place-02 tile-place-03 tile-trial-94
core (um2)                       7,368         7,719         8,427
minimum feasible density (GPL)   0.70          0.66          0.61
utilization after placement      63.0%         58.6%         55.0%
WNS at placement (ps)            0.0           0.0           0.0
cells                            29,274        28,486        29,448
================================ ============= ============= =============

The 90.16 um tile leaves 3.4 points of utilization for the clock tree, hold
buffers and routing repair before it reaches 62%, which is less than the 8 to
24% growth seen on other ASAP7 blocks from placement to routing. The outline
is fixed at RTL freeze from a trial through the tree and repair. If that trial
lands above 62%, the 94 um tile is the next step, and it needs a die of 450 x
350 um at the top (two 94 um rows and a 114 um spine make 302 um).

The tile RTL changed slightly between these runs (5,955 to 5,969 flops), which
moves the cell counts by a few hundred.

The picture of tile-place-03 is ``tile-place-03.png``.

Not run: clock tree, hold repair and routing of any of these outlines.
