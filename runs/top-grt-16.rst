top-grt-16: the top with one slice a stream, on the 89.37 um tile
==================================================================

The top of the commit that cut every stream to one slice (C3), with the
SRAM groups east (C1) and the tile's abstract open on M6 (C2), was built
from synthesis to global route on the early views of the re-outlined tile
(``TILE_VIEWS=build/scp_tile/early``, written from the tile's database
repaired at global route, tile-route-08's build), eight threads:

.. code-block:: text

    synthesis    31,766 cells, 9,673 flip-flops (40,760 and 13,073 with two slices a far stream)
    placement    42,841 cells, setup met with ideal clocks, 57.4%          (top-place-21)
    tree, repair 49,724 cells, 68 hold buffers (6,583 in top-cts-04)     (top-cts-06)
    global route 10 rounds: overflow 54 (M6 43, M4 8, M2, M3, M5 one each)  (top-grt-16)
                 setup -21.0 ps, TNS -81.4 ps, hold -51.3 ps (no repair at this stage)

Worst setup paths at global route:

.. code-block:: text

   -21.0 ps  u_regs.address_q[3]_reg/QN -> acknowledge_read_data[0]_reg/D
   -20.9 ps  g_tile[0].u_tile/miss_req_ns[4] -> g_tile[0].u_tile/miss_req_ready
   -15.5 ps  dsc_ready[0] -> g_tile[0].u_dsc_pipe.g_slice[0].u_skid_gate.u_icg/ENA
    -4.2 ps  g_merge[1].u_merge.first_q[0]_reg/QN -> cqe_data[231]_reg/D

Setup is within 2% of the period, against -122.6 ps in top-grt-14 and
-136.1 ps in top-route-04's final report. The overflow is not zero, so the
top was not detailed-routed from it.

``make check-top-cuts`` on this global route (limit 60%):

.. code-block:: text

    PASS  cut at x = 256.725 um through u_extent_table.g_sram[0].u_sram.u_ram: 2006 nets on 4595.5 tracks, 43.7%, at most 60%
    PASS  cut at x = 293.445 um through u_extent_table.g_sram[1].u_sram.u_ram: 1920 nets on 4606.5 tracks, 41.7%, at most 60%
    PASS  cut at x = 356.805 um through u_extent_table.g_sram[2].u_sram.u_ram: 1876 nets on 4607.5 tracks, 40.7%, at most 60%
    PASS  cut at x = 393.525 um through u_extent_table.g_sram[3].u_sram.u_ram: 1095 nets on 4607.5 tracks, 23.8%, at most 60%

``make top-stream-runs``, setup slack at SS of each tile's stream runs
between its one slice and its pins (worst 96.6 ps, tile 4's storage
completions):

.. code-block:: text

    tile   stream   slack_ps  worst path
    0      cap         467.8  g_tile[0].u_cap_pipe.g_slice[0].main_data[1]_reg/QN -> g_tile[0].u_tile/cap_data
    0      stc         237.4  g_tile[0].u_tile/stc_ready -> g_tile[0].u_stc_pipe.g_slice[0].u_skid_gate.u_icg/
    0      dsc         156.2  g_tile[0].u_tile/dsc_valid -> g_tile[0].u_dsc_pipe.g_slice[0].u_main_gate.u_icg/
    0      cqe         555.3  g_tile[0].u_cqe_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[0].u_tile/cqe_ready
    1      cap         313.7  g_tile[1].u_cap_pipe.g_slice[0].main_data[10]_reg/QN -> g_tile[1].u_tile/cap_dat
    1      stc         331.4  g_tile[1].u_stc_pipe.g_slice[0].main_valid_reg/QN -> g_tile[1].u_tile/stc_valid
    1      dsc         281.3  g_tile[1].u_tile/dsc_valid -> g_tile[1].u_dsc_pipe.g_slice[0].u_main_gate.u_icg/
    1      cqe         560.4  g_tile[1].u_cqe_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[1].u_tile/cqe_ready
    2      cap         286.4  g_tile[2].u_cap_pipe.g_slice[0].main_data[16]_reg/QN -> g_tile[2].u_tile/cap_dat
    2      stc         490.2  g_tile[2].u_stc_pipe.g_slice[0].main_valid_reg/QN -> g_tile[2].u_tile/stc_valid
    2      dsc         436.0  g_tile[2].u_tile/dsc_valid -> g_tile[2].u_dsc_pipe.g_slice[0].u_main_gate.u_icg/
    2      cqe         472.0  g_tile[2].u_cqe_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[2].u_tile/cqe_ready
    3      cap         211.0  g_tile[3].u_cap_pipe.g_slice[0].main_data[7]_reg/QN -> g_tile[3].u_tile/cap_data
    3      stc         479.8  g_tile[3].u_stc_pipe.g_slice[0].main_valid_reg/QN -> g_tile[3].u_tile/stc_valid
    3      dsc         514.9  g_tile[3].u_dsc_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[3].u_tile/dsc_ready
    3      cqe         359.4  g_tile[3].u_cqe_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[3].u_tile/cqe_ready
    4      cap         496.2  g_tile[4].u_cap_pipe.g_slice[0].main_data[70]_reg/QN -> g_tile[4].u_tile/cap_dat
    4      stc          96.6  g_tile[4].u_tile/stc_ready -> g_tile[4].u_stc_pipe.g_slice[0].u_skid_gate.u_icg/
    4      dsc         101.9  g_tile[4].u_tile/dsc_valid -> g_tile[4].u_dsc_pipe.g_slice[0].u_main_gate.u_icg/
    4      cqe         520.1  g_tile[4].u_cqe_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[4].u_tile/cqe_ready
    5      cap         391.7  g_tile[5].u_cap_pipe.g_slice[0].main_data[70]_reg/QN -> g_tile[5].u_tile/cap_dat
    5      stc         310.8  g_tile[5].u_tile/stc_ready -> g_tile[5].u_stc_pipe.g_slice[0].u_skid_gate.u_icg/
    5      dsc         265.4  g_tile[5].u_tile/dsc_valid -> g_tile[5].u_dsc_pipe.g_slice[0].u_main_gate.u_icg/
    5      cqe         524.0  g_tile[5].u_cqe_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[5].u_tile/cqe_ready
    6      cap         299.2  g_tile[6].u_tile/cap_ready -> g_tile[6].u_cap_pipe.g_slice[0].u_skid_gate.u_icg/
    6      stc         481.3  g_tile[6].u_tile/stc_ready -> g_tile[6].u_stc_pipe.g_slice[0].u_skid_gate.u_icg/
    6      dsc         424.1  g_tile[6].u_tile/dsc_valid -> g_tile[6].u_dsc_pipe.g_slice[0].u_main_gate.u_icg/
    6      cqe         427.3  g_tile[6].u_cqe_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[6].u_tile/cqe_ready
    7      cap         187.8  g_tile[7].u_cap_pipe.g_slice[0].main_data[126]_reg/QN -> g_tile[7].u_tile/cap_da
    7      stc         540.6  g_tile[7].u_stc_pipe.g_slice[0].main_valid_reg/QN -> g_tile[7].u_tile/stc_valid
    7      dsc         515.2  g_tile[7].u_dsc_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[7].u_tile/dsc_ready
    7      cqe         320.0  g_tile[7].u_cqe_pipe.g_slice[0].skid_valid_reg/QN -> g_tile[7].u_tile/cqe_ready

Routing demand against free tracks on this global route, 5.13 um bins, at
the flow's adjustments (``make top-congestion-image``): the worst bin reads
89%, horizontal, at x 251.4 to 256.5 um and y 102.6 to 107.7 um; 37 bins
read 85 to 100% and none over 100%, at the SRAM groups' mouths on the spine
and along the columns of SRAMs 0 and 1; vertical demand peaks at 74%. The picture counts guides against tracks
and leaves out vias and pin access, so it shows no bin over 100% where
the router reports 54 overflow; it reads a few points under the router's
own usage on the tile.


.. image:: top-grt-16-congestion.png
