tile-route-02 and tile-grt-03/04: pin access, layer adjustments and the route after repair
=========================================================================================

tile-route-02
-------------

The tile of tile-cts-04 (placement density 0.60, ``scan_en`` buffered,
60.6% of the core) was detailed-routed on M2 to M5 with eight threads from a
global route with adjustments of 0.25 on every layer (tile-grt-02, no
overflow). The router's violation count after each pass was 13,753, 2,857,
2,150 and about 1,700, at about 20 minutes a pass; the run was stopped there
and its database was not kept. The violations left were still mostly M2
end-of-line keep-outs, spacing and shorts at pin access between abutting
cells, as in tile-route-01.

Fix
---

Two changes, both aimed at pin access:

- Legalization keeps one free site on each side of every cell
  (``set_placement_padding``), in every stage that legalizes. Utilization is
  unchanged (60.6% after the tree and repair, tile-cts-05).
- Global routing holds back more of M2 and M3, so that the router finds
  room for pin access there.

Global routing with the new adjustments
---------------------------------------

With 0.5 on M2, 0.35 on M3 and 0.25 above (tile-grt-03), the first global
route needed 13 rounds to clear its overflow. After timing repair, the
incremental global route of the repaired nets ran for over 25 minutes
without output and was stopped; routing the repaired database again from
scratch had not cleared its overflow after 60 rounds and was stopped too.

With 0.45 on M2, 0.3 on M3 and 0.2 on M4 and M5 (tile-grt-04), the first
route cleared after 7 rounds and the route after repair, again from scratch
in a session of its own, after 21. Estimated with the global routes:

.. code-block:: text

    7_grt_before_repair: wns_ps -36.4  tns_ps -2005.4  hold_wns_ps -5.7
    7_grt:               wns_ps -22.2  tns_ps -48.6    hold_wns_ps 0.0
    Total           817004        383745           46.97%             0 /  0 /  0
       -22.2 ps   7 cells  miss_rsp_data[79] -> u_lookup_path.u_miss_unit.response[79]_reg/D
       -13.0 ps   7 cells  miss_rsp_data[43] -> u_lookup_path.u_miss_unit.response[43]_reg/D

The two worst paths start at input ports, whose tile side has 35% of the
period under the plan's budgets.
