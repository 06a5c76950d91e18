top-route-06: the top routed clean on the signed-off tile's views
=================================================================

The detailed route, ECO, final database and GDS of top-grt-19 (the top of
this commit on tile-route-09's views), ``make top-gds``, eight threads:

.. code-block:: text

    detailed route pass   0     1     2    3   4   5   6   7  8
                   left 21384  3608  2870  244  38  17  16  16  0
                   52 min 34 s on 8 threads, 24.0 GB at its peak
    ECO            before: setup -0.9 ps, hold -12.2 ps, 113 slew pins
                   154 cells to SLVT (127 on setup paths, the drivers of 27 slew nets)
                   after:  setup +39.0 ps, hold -12.2 ps, 100 slew pins, no capacitance pin
                   left open for sign-off: the hold miss and the slew pins
    final          51,672 cells, 58.9%, SLVT 0.3%; GDS with the tile's

Timing in the ECO reads the extracted wires with the test pins free; the
final stage's own report (functional mode) reads setup met and hold
-12.2 ps. The hold misses, 23 endpoints, are scan inputs of registers behind
one tile's gated clock fed from a register behind another's, as in
top-route-05; the worst slew pins are tile 3's completion-entry outputs
into their slice, up to 471 ps against 320 ps, behind the BUFx4 beside each
tile output.

No sign-off run has been made on this top, and no picture of it rendered.
