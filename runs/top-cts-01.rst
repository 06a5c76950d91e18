top-cts-01: the top's clock tree on the placement-time tile view
================================================================

This run built the top's tree with the tile's stage script (the tree
builder alone, SRAM clock pins hung on the nearest ungated register leaf
after the tree), restitched the top's chains by leaf net and started the
repair. The tile view was still the one written from the placed tile,
before the tile had a tree. The run was stopped during hold repair.

What the tools said
-------------------

.. code-block:: text

    [INFO RSZ-0038] Inserted 1107 buffers in 44 nets.
    [INFO RSZ-0094] Found 2983 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 13857 endpoints with hold violations.
            0 |  ... | -886.500 | -3378022.500 | g_tile[7].u_cqe_pipe.g_slice[0].skid_data[98]_reg/D

    g_tile[7].u_tile/clk                                  2017 ps at SS
    g_tile[7].u_cqe_pipe.g_slice[0].skid_data[98]_reg/CLK 2870 ps at SS
    1515.5 1750.4 ^ g_tile[7].u_tile/clk (scp_tile)        clk to cqe_data[98], FF
    delaybuf_212_clk ... delaybuf_248_clk                   37 delay buffers ahead of the top's leaves

Diagnosis
---------

The placement-time view was written before the tile had a clock tree, so
its clock reaches 5,481 flops through one unbuffered net, and its
clock-to-output arcs carry 1.5 ns at FF. The tree builder balanced the top's
registers against that figure with chains of delay buffers, and the top's
own paths then failed both setup and hold by hundreds of picoseconds.

What follows
------------

The top is built again once the routed tile's views exist, one corner a
session, with the tile's real insertion delay of about 290 ps at SS, and
with the H-tree from the south-edge root that the plan gives the tile clock
pins.
