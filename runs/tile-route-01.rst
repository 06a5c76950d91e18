tile-route-01: detailed routing of the tile at a placement density of 0.70
==========================================================================

The tile of tile-cts-02 (59.2% of the 88 um core after the tree and repair)
was routed globally without overflow (tile-grt-01, WNS -10.7 ps) and then
detailed-routed on M2 to M5 with eight threads. The run was stopped in its
third pass, after about 55 minutes.

What the tools said
-------------------

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 15885.      (first pass, 24 min)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    900      0    246      0    118      0      2
    Metal Spacing       84    413      0   1081      0    332      0     78
    Short                0   1341     54    470     20    259     10     26
    eolKeepOut           0   4773      0    802      0    540      0     12
    [INFO DRT-0199]   Number of violations = 3222.       (second pass, 31 min)
        Completing 30% with 2864 violations.             (third pass, stopped)
    [WARNING DRT-0120] Large net scan_en has 5718 pins which may impact routing performance.

Diagnosis
---------

A map of cell area in 5 um bins showed the cells packed along the north edge,
where most pins are, with 41 of 313 bins at 80% or more and the south-west
corner empty. Global placement at a target density of 0.70 fills up to that
density near the pins, and the hold buffers of the tree stage then land in
the same places. Most violations were M2 end-of-line and spacing at pin
access in those bins.

The warning showed a second fault: ``scan_en`` reached all 5,718 scan flops
and clock gates without a buffer. It is a constant under the functional
mode's case analysis during placement, so no repair had touched it.

Fix
---

The target density is 0.60, close to the tile's real utilization, so the
placer spreads the cells over the whole core. With it, after the same tree
stage, only 11 bins were at 80% or more, at the same 59.2% utilization and
with timing met. The tree stage now runs ``repair_design`` once the test
pins are free, which buffers ``scan_en``. Both went into tile-route-02.
