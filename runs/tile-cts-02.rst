tile-cts-02: scan chains restitched by clock leaf net
=====================================================

The first tree-built trial of the tile (tile-cts-01) built the clock tree on
the placed tile of tile-place-05 and repaired setup at SS and hold at FF with
a 10 ps margin. Hold repair then inserted 4,929 buffers and took the tile
from 52.7% to 61.9% of the 88 um core before routing, which would leave
nothing for the routed tile's 62% target.

What the tools said
-------------------

.. code-block:: text

    tile-cts-01
    [INFO RSZ-0046] Found 3445 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4929 hold buffers.
    6_cts: cells 31996  cell_area_um2 4741  utilization_pct 61.9

With the hold buffers removed again, the worst FF hold paths were scan links
between neighbouring flops on different branches of the tree:

.. code-block:: text

    147.1 ^ u_ingress.g_slot[1].write_reg/CLK     (gated branch)
     29.0   u_ingress.g_slot[1].write_reg/QN
    188.3 ^ u_lookup_path.u_miss_unit.response[0]_reg/CLK   (register tree)
    -25.0   slack (VIOLATED)

Of the 4,929 buffers, 2,877 drove an ``SI`` pin directly and 1,338 drove
another hold buffer.

Diagnosis
---------

The tree builder puts the clock gates and the ungated flops on separate
trees from the root, so two neighbouring flops can be 40 ps apart at FF, and
no common path removes any of the 5% OCV. A chain stitched by location alone
crosses such branches at almost every link, and a ``QN`` to ``SI`` link has
only its 29 ps clock-to-output against the skew, the 8 ps uncertainty and the
margin.

Fix
---

Chains are now grouped by clock net: first when stitched after global
placement (by gated clock net), then again after the tree (by leaf net), in a
restitch stage that keeps each chain on its scan pins. A link between
neighbours on one leaf needs no buffer.

.. code-block:: text

    tile-cts-02
    stitch: clk, 1371 flops on 202 clock nets, about 5442 um of wire
    [INFO RSZ-0046] Found 964 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1219 hold buffers.
    6_cts: wns_ps 0.0  tns_ps 0.0  cells 29138  cell_area_um2 4535  utilization_pct 59.2

==================  ===========  ===========
figure              tile-cts-01  tile-cts-02
==================  ===========  ===========
hold endpoints      3,445        964
hold buffers        4,929        1,219
cells               31,996       29,138
utilization         61.9%        59.2%
==================  ===========  ===========

The price is chain wire: about 1,600 um a chain when stitched by location
alone, 5,400 to 6,300 um after the restitch. Most of the hold buffers left are
on the tile's inputs, whose minimum input delay is 0 against the mean clock
arrival.
