top-route-08 and top-signoff-11: the top routed on top-grt-21, and its sign-off
================================================================================

Detailed route of top-grt-21 (``make top-gds`` with the flow of commit
f2f95ef, eight threads): 21,596 router violations, then 3,416, 2,983, 619,
445, 245, 143, 69, 48, 45, 1, 1 and 0, twelve passes in 49.5 minutes at
23.9 GB (the stage 53.1 minutes). The ECO on the extracted wires swapped 380
cells to SLVT: setup -68.8 to -53.7 ps on one endpoint, 4 slew pins to 0,
hold -32.3 ps at SS left for sign-off. The whole top, from the floorplan,
took 2 h 5 min on this machine.

``signoff run signoff/scp_top.toml -j 10 --record`` (top-signoff-11, about
45 minutes): SIGNOFF FAIL, 26 checks pass, among them drc (270 of 1,350
windows, the 220,971 markers all in 17 rules that stock blocks break too),
lvs, ir (0.848% VDD and 0.897% VSS against 1.6%), power (98.5 mW), macros,
routing, gatesim, levels and goals. Setup is met at TT (+38.9 ps) and FF
(+91.7 ps) and in the shift mode at every corner. What fails:

.. code-block:: text

    slack       output setup -53.6 ps at SS on 1 of 1,382 endpoints:
                u_regs.write_data_q[14]_reg -> scan_out[40]
                hold -32.5 ps at SS and -17.7 ps at TT on 2 endpoints, -13.8 ps at FF on 24,
                in both modes: scan_in[37] -> g_merge[1].u_merge.tile_data[491]_reg/SI,
                u_regs.counter_value[409]_reg -> u_regs.write_data_q[1]_reg/SI (FF)
    clocks      port skew 166.3 ps at SS against 53.3 ps on 7 of 4,001 port registers
                (u_regs.write_data_q[14]_reg/CLK at 0.765 ns, mean 0.599 ns);
                clock slew 62.9 ps at TT against 60 ps on 3 pins (u_apb.u_core_reset_sync.meta_reg/CLK)
    electrical  only its pending row, under which nothing fails any more: no pin over the
                slew limit (15 on top-route-07)

Own checks on this top:

.. code-block:: text

    make scan-shift-top        42 chains, 53,521 flops, 1,467 shifts, PASS (scan-shift-top-03)
    make ir-instances          every instance within 3% at 1.25 x power: tiles 0.916 to 1.206% VDD,
                               0.732 to 1.041% VSS; the top's own cells 1.059% VDD, 1.121% VSS (top-ir-03)
    make check-slvt            tile 4.58%, top 0.85%, cluster 3.91%, PASS
    make check-top-channels    9.990 um wide and no cell in any channel, PASS
    make check-top-cuts        41.5, 39.7, 37.3, 21.9% of the tracks through the SRAMs, PASS
    make flat-timing           func SS: setup -76.0 ps (scan_out[40], as in sign-off), hold -53.3 ps
                               (scan_in[37]); func FF: hold -23.1 ps (the same) and -13.5 and
                               -14.1 ps from tile 2's and tile 6's completion outputs into their
                               slices; every tile boundary meets setup by 35.5 ps or more at SS;
                               shift as func (flat-04)

Causes read on this top:

- Every slack and skew miss but the tile outputs' hold lies on one branch
  of the clock-gate tree of column 2. The register block's capture gate
  (``u_regs.u_capture_gate``, at x = 237 um in the spine) has registers at
  both north corners of the die; the tree builder cloned it there
  (``clone_1_`` at (434, 290) um and ``clone_2_`` at (15, 295) um), and the
  clones take their clock from the original's leaf net. For ``clone_1_``
  that net starts at a tree buffer at (282, 176) um, and five long-wire
  buffers on its 266 um run put ``u_regs.write_data_q[14]_reg`` 166 ps
  after the mean arrival. The same branch feeds the completion
  slice of tile 7 whose registers capture ``scan_in[37]``. The tree stage
  had reported 11 register groups late by up to 101 ps (top-cts-09).
- The hold misses of the tile outputs in the flat timing (-14.1 ps) come
  from the tile's views: an arc of the view holds the tile's late delay.
  At FF, into 10 fF, the tile alone reads 239.6 ps late and 208.3 ps early
  from its clock pin to ``cqe_data[116]``, the FF view 229.0 to 240.4 ps
  over its load range, and the top's 5% early derate lowers that by only
  about 11 ps; the flat timing reads 202.4 ps into the hold buffer that
  the top put there. A view written with the session's derates set to 1.0
  gave the same figures, so the fix is an early view of its own or a hold
  margin at the tile outputs, not the derates.

Against top-route-07, on the previous commit's flow: the tile boundaries
now meet setup in the flat timing (-71.3 ps there), no pin is over the slew
limit (15), the channels are within 10 um (10.710 um), and the clock slew
is down from 79.2 to 62.9 ps; slack and port skew are worse (+26.6 ps
setup and -6.4 ps hold at FF, 76.3 ps of skew there).

.. image:: top-route-08.png
