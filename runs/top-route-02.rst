top-route-02: the top's first GDS, its sign-off run and flat timing
===================================================================

Detailed route
--------------

From top-grt-05 (44,245 overflow), the router's first pass only
(``DRT_END_ITER=0``), eight threads, 51 minutes and 22.9 GB at its peak:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 138544.
    Viol/Layer          M2     M3     M4     M5     M6     M7
    Short             5236   7403   8575   7903  13811   4002
    Metal Spacing      530   1455   1033    987   1590   1563
    Recheck           4500   3548   2033   1284    521     38

Cut spacing on V3 to V6 adds about 18,000 more. Fillers, the final report
and the GDS (with tile-route-05's GDS merged) followed.

Sign-off run
------------

``signoff run signoff/scp_top.toml -j 8 --record``. A first start stopped
at once: Yosys could not read the final netlist, since the H-tree stage had
made each of its 487 buffers and the buffer's output net under one name
(``clk_branch_east_north`` and the rest). Those nets were renamed in the
final database with a suffix, and the H-tree stage now does so itself.

The second start did not end. The machine's out-of-memory killer stopped
the sign-off process during the layout checks:

.. code-block:: text

    Out of memory: Killed process 18686 (python3) total-vm:47704584kB, anon-rss:40727968kB

Flat timing (sta, 5 GB) and the top's scan shift simulation were running
beside it. What it had reported by then:

.. code-block:: text

    PASS  lock, size, placement, design
    PASS  equiv        6 of 6 items passed, 1182 s
    PASS  bench        12 of 12 items passed, 1248 s
    FAIL  structure    scan_out[42] and [43] constant; apb_penable, scan_in[42] and [43] unread
    FAIL  grid         5330 supply pins are on no net of their kind (global_connect ties cells that were added late)
    FAIL  crossings    1254 crossings with no [[crossing]] entry

The supply pins are those of the tree's buffers: the tree builder marks
them dont_touch, and global_connect skips such cells (ODB-0383 in the
global-route log). The final stage now joins every supply pin that is on no
net to its rail, 5,330 on this database. The crossings' drafts (APB request
and acknowledge synchronizers and their held data, the reset
synchronizers, and the tiles' constant completion-entry bits) have not been
entered yet. Each of these misses has a row in signoff/pending. The run is
to be made again with nothing beside it.

Own checks on this database
---------------------------

- ``make scan-shift-top``: 42 chains (the top's own and the tiles'),
  56,921 flops, 1,544 shifts, every chain's pattern back: PASS. A first run
  had stopped at compile on the same name clash.
- ``make check-slvt``: 0.54% of the tile's 29,730 cells, 1.05% of the top's
  66,878 and 0.66% of the 304,718 over all: PASS.
- ``make check-top-channels``: six channels of 7.808 um, no macro in any:
  PASS.
- ``make flat-timing`` (this database's netlist and parasitics from the
  sign-off run's layout and parasitics folders, and tile-route-05's sign-off
  run for the tile): see build/flat_timing/summary.txt; the functional mode
  at SS:

.. code-block:: text

    FAIL  scp_top all setup slack -636.4 ps, dsc_ready[4] to g_tile[4].u_dsc_pipe.g_slice[1].u_main_gate.u_icg/ENA
    FAIL  scp_top all hold slack -112.7 ps, stc_data[154] to g_tile[4].u_stc_pipe.g_slice[0].skid_data[26]_reg/D
    FAIL  g_tile[0].u_tile in setup slack -66.4 ps, miss_rsp_data[97]_reg/QN to g_tile[0].u_tile/u_lookup_path.u_miss_unit.response[97]_reg/D
    FAIL  g_tile[4].u_tile in setup slack -215.7 ps, scan_in[19] to g_tile[4].u_tile/u_lookup_path.u_splitter.skid_data[15]_reg/SI
    FAIL  g_tile[7].u_tile out setup slack -180.4 ps, g_tile[7].u_tile/u_lookup_path.u_miss_unit.response[41]_reg/QN to scan_out[28]
    flat timing func SS: 12 failure(s), 725 s

  At FF: setup -434.7 ps, hold -75.4 ps. These rest on a route with
  138,544 violations and on global-route detours, and say little about the
  top's timing yet, except that the tiles' miss-response inputs also miss
  in the flat view (-66.4 ps at tile 0, against -51.7 ps in the tile's own
  run).

  The summary of all four sessions (build/flat_timing/summary.txt), top
  rows and the worst tile:

.. code-block:: text

    scope             direction   func_SS_setup_ps  func_SS_hold_ps  func_FF_setup_ps  func_FF_hold_ps  shift_SS_setup_ps  shift_SS_hold_ps  shift_FF_setup_ps  shift_FF_hold_ps
    scp_top           all         -636.4            -112.7           -434.7            -75.4            -3965.5            12.9              -3612.1            -7.9
    g_tile[4].u_tile  in          -215.7            166.5            -50.6             68.4             -3691.9            166.5             -3472.5            68.4

  In the shift mode every tile boundary reads about -3.2 to -3.7 ns of
  setup, where the tile's own sign-off run reads +3.1 ns in that mode. This
  was not looked into in this run; the shift mode's clock and port
  constraints in the flat session are the first thing to read.

