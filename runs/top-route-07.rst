top-route-07 and top-signoff-10: the top routed on top-grt-20, and its sign-off
================================================================================

Detailed route of top-grt-20 (``make top-gds``, eight threads): 21,556
router violations, then 3,689, 3,058, 469, 164, 64, 25, 25 and 0, nine
passes in 52.5 minutes at 24.1 GB. The ECO on the extracted wires swapped
202 cells to SLVT: setup -22.7 to +27.6 ps, 27 to 15 slew pins, hold
-6.4 ps at FF left for sign-off. The whole top, from the floorplan, takes
about 1 h 50 min on this machine.

``signoff run signoff/scp_top.toml -j 11 --record`` (top-signoff-10, about
48 minutes): 24 checks pass, among them drc (270 of 1,350 windows, the
221,466 markers all in 17 rules that stock blocks break too), lvs (every
tile's and SRAM's supply traced to its pins), ir (0.820% VDD and 0.895% VSS
against 1.6%), power (97.9 mW, of which 72.6 mW are the eight tiles at 7.07 mW each and the four SRAMs at their assumed 4 mW each),
levels, macros' own items and routing's own items (the tile abstract that
clears its own metal round each pin). What fails:

.. code-block:: text

    slack       hold -6.4 ps at FF on 3 of 21,724 endpoints, -1.5 ps at TT on 1:
                g_tile[3] cqe slice skid_data[108] -> u_regs.event_q[2][3]_reg/SI,
                g_tile[6].u_tile/evt_completion_error -> u_regs.event_q[5][6]_reg/D,
                g_tile[4] cqe slice skid_data[119] -> u_regs.address_q[10]_reg/SI
                setup +26.6 ps at SS
    electrical  15 slew pins at SS, 0.426 ns worst on g_merge[1].u_merge.tile_data[374]_reg/D;
                the merge's input registers and their AO21 drivers
    clocks      port skew 76.3 ps at SS against 53.3 ps on 6 of 3,999 port registers
                (u_regs.address_q[10]_reg/CLK behind the long-wire buffer wire29542);
                clock slew 79.2 ps at TT against 60 ps on 3 pins (u_regs.event_q[3][3]_reg/CLK)
    macros, routing: only their pending rows, which nothing failed under any more

Own checks on this top:

.. code-block:: text

    make scan-shift-top        42 chains, 53,521 flops, 1,467 shifts, PASS (scan-shift-top-02)
    make ir-instances          every instance within 3% at 1.25 x power: tiles 0.952 to 1.232% VDD,
                               0.788 to 1.072% VSS; the top's own cells 1.025% VDD, 1.119% VSS (top-ir-02)
    make check-slvt            tile 4.58%, top 0.41%, cluster 3.83%, PASS
    make check-top-channels    no cell in any channel, PASS; width 10.710 um against 10 um, FAIL
    make check-top-cuts        41.4, 43.0, 37.5, 22.0% of the tracks through the SRAMs, PASS
    make flat-timing           func SS: setup -71.3 ps, tile 0's miss_req_ns[3] to the miss
                               arbiter's SRAM clock-gate enable (the top alone reads +26.6 ps);
                               func FF: hold -6.4 ps (as the top alone) and -1.1 ps on
                               scan_in[11] into tile 2 (flat-03)

The flat path shows where the tile's timing view reads better than its
netlist in place: the tile's first clock buffer takes 75.0 ps behind the
top's branch buffer in the flat timing, against about 25 ps for the next
ones, and the tile's output arcs in its view were written with no driver
on the clock pin.

.. image:: top-route-07.png
