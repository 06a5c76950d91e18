tile-place-05: the tile at nine cache entries
=============================================

This run took the RTL of this landing, with ``CACHE_ENTRIES`` = 9, through
synthesis, floorplan, scan swap, pins, grid, global placement with its
checks, chain stitching and detailed placement at SS with 5% OCV and 32 ps of
setup uncertainty, on the 88 um core (90.16 um outline).

What the tools said
-------------------

.. code-block:: text

    5_place: wns_ps 0.0  tns_ps 0.0  cells 25282  scan_flops 5481  cell_area_um2 4034
    4.1 ps  25 cells  u_lookup_path.u_splitter.part_end[1]_reg/QN -> u_lookup_path.u_splitter.block_ahead[29]_reg/D
    ok    utilization 52.2% of the core, at most 62%
    ok    scan chains of at most 1500 flops, one clock each, ...

The check after global placement (``make tile-global-check``) found no
constraint that matches nothing, no unconstrained endpoint and no unconnected
supply, and ``signoff run --early`` on the stitched database ended PARTIAL
with lock, placement, exceptions, constrained and sdc passed.

Diagnosis
---------

Timing closes at placement with 4 ps to spare, on the splitter's block-ahead
adder, which is the path that the plan expects to bind. The picture
(``tile-place-05.png``) shows the cells drawn toward the north edge, where
most pins are, and the south-west corner empty: at nine entries the 88 um
core is larger than the cells need.

What follows
------------

The outline is fixed at RTL freeze from a trial through the clock tree and
repair. From this run's 4,034 um2 of cells and the 8 to 24% that the tree and
repair add, the routed tile would hold 4,360 to 5,000 um2, so the 62% target
gives a core of 7,000 to 8,100 um2, 84 to 90 um on a side. Until that trial,
the 88 um core stays.

============================  =============  =============
figure                        tile-place-04  tile-place-05
============================  =============  =============
``CACHE_ENTRIES``             8              9
cells after synthesis         25,026         25,822
WNS at placement (ps)         0.0            0.0
cells placed                  24,611         25,282
scan flops                    5,327          5,481
cell area (um2)               3,901          4,034
utilization after placement   51.0%          52.7%
============================  =============  =============

Not run: clock tree, hold, routing and IR drop.
