tile-route-05: the tile to GDS and its first full sign-off run
==============================================================

The tile of tile-grt-04 was detailed-routed with the router stopped after
its first pass (``TILE_DRT_END_ITER`` of 0), filled, written out, streamed to
GDS, and its abstract and its timing views at SS, TT and FF written, one
corner a session. ``signoff run signoff/scp_tile.toml -j 8 --record`` then
ran every check in 16 minutes (``runs/signoff.csv`` holds its figures):

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 12374.
    [INFO DRT-0267] cpu time = 03:49:14, elapsed time = 00:32:48
    PASS  utilization 60.72% of the core, at most 62%, 1.28 points below it
    PASS  die 90.160 x 90.160 um, aspect ratio 1.000, within 0.95 to 1.05
    scan shift: 4 chains, 5481 flops, 1467 shifts, PASS
    fail setup/func/SS: -0.05167 ns (at least 0), miss_rsp_data[43] to u_lookup_path.u_miss_unit.response[43]_reg/D;
         40 of 11198 endpoints miss, by 0.594 ns in all
    fail shorts: 687 shorts
    fail final/test=workload,seed=1: BENCH FAIL edge 2: scan_out 0111, expected 0
    SIGNOFF FAIL scp_tile (not signed off): 19 passed; failed: gatesim, structure, routing, power, ir,
         drc, lvs, slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: die_area_um2=8128.8 core_area_um2=7719 cell_area_um2=4653.4 wire_length_um=2.2293e+05
         setup_slack_ns=-0.05167 hold_slack_ns=0.005047 timed_endpoints=22812

What it showed
--------------

- Routing, DRC and LVS fail on the unfinished route, as expected of a first
  pass; timing, clocks, electrical rules, constraints, crossings,
  equivalence, the RTL match, coverage and mutants pass on it.
- Setup misses by 51.7 ps on input-port paths into the miss unit, whose tile
  side has 35% of the period; hold is met by 5.0 ps at sign-off, where the
  flow's own report read -28.0 ps.
- Gate-level simulation of the final netlist fails on every run at the
  bench's check that ``scan_out`` is low, which holds for the RTL but not for
  a netlist with chains; power and IR, which need that workload on the final
  netlist, could not be measured.
- Structure lists 72 constant outputs and 20 unread inputs, which have to
  be checked against the specification before they are allowed.

Every miss is in ``signoff/pending``.
