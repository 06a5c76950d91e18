top-place-06: the top with a reset synchronizer at each edge port
=================================================================

The top was placed with the RTL of this landing, the tile of tile-place-05
(nine cache entries), 44-bit scan ports with chains of at most 1,500 flops,
and the synchronizers' flops kept apart in synthesis (top-place-05's fix).

What the tools said
-------------------

.. code-block:: text

    5_place: wns_ps 0.0  tns_ps 0.0  cells 45846  scan_flops 13073  cell_area_um2 7705
    2.1 ps   8 cells  g_port_reset[0].u_east_reset_sync.stage2_n_reg/QN -> dsc_valid[0]
    5.6 ps  12 cells  g_tile[4].u_cap_pipe.g_slice[0].main_data[42]_reg/QN -> scan_out[32]
    5.7 ps   9 cells  g_port_reset[0].u_east_reset_sync.stage2_n_reg/QN -> stc_ready[0]

Synthesis now keeps 18 port synchronizers (36 flops more than top-place-05),
and each gated port starts its path at a synchronizer beside its pin, 8 or 9
cells long instead of 11 to 22. The floorplan check passed on every item
(die, utilization, pin sides and layers, bump pitch, row orientation, column
pitch, channels, spine, SRAM groups, keep-outs, scan flops and chains), and
``signoff run --early`` on this database ended PARTIAL with lock, placement,
exceptions, constrained and sdc passed.

Diagnosis
---------

The worst paths left are output paths at their 530 ps budget and a scan
output, each with a few picoseconds to spare, which the clock tree will move.

============================  =============  =============  =============
figure                        top-place-04   top-place-05   top-place-06
============================  =============  =============  =============
WNS at placement (ps)         -170.5         -31.3          0.0
TNS at placement (ps)         -1,691.4       -55.6          0.0
cells                         45,956         45,911         45,846
scan flops                    13,037         13,037         13,073
cell area (um2)               7,711          7,715          7,705
utilization, with macros      59.1%          59.1%          59.1%
============================  =============  =============  =============

The picture is ``top-place-06.png``. Not run: clock tree, hold, routing and
IR drop.
