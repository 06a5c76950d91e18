tile-place-01: first placement of the tile RTL
==============================================

The tile RTL as it first landed (5,995 flops, 29,113 cells after synthesis,
4,110 um2) was taken through synthesis, floorplan, scan swap, pins, grid,
global placement, chain stitching and detailed placement with timing repair,
at SS with 5% OCV and 32 ps of setup uncertainty, on the 88 x 88 um outline.
Synthesis used Yosys's default adder mapping.

What the tools said
-------------------

Timing repair started from a large miss and stopped short of closing it::

    0* |  0 |    0 |   0 |  0 |   0 | +0.0% | -338.531 | -62609.5 | -352024.4 | 1582 | u_lookup_path.u_splitter.device_offset\[35\]_reg/D
 final |  2 | 2143 | 114 | 62 | 336 | +0.9% |  -92.451 | -17128.5 |  -43379.4 | 1393 | u_lookup_path.u_splitter.device_offset\[35\]_reg/D
 [WARNING RSZ-0062] Unable to repair all setup violations.

A second run of the same flow, after the capsule pins were pulled inside the
northern 20 um, ended at -50.2 ps on the same endpoint.

Diagnosis
---------

The worst path runs from ``u_lookup_path.u_lookup.phase[2]_reg`` to
``u_lookup_path.u_splitter.device_offset[35]_reg`` through 35 cells. After
a short decode, 25 of them are a chain of ``OA33x2``, ``OA211x2``, ``AO211x2``
and ``MAJx2`` cells, which is the carry of a 48-bit add in the splitter mapped
as a ripple. The next endpoints (``next_end``, ``device_offset``) are the same
adder's upper bits. The logic is sound and pipelined as planned, but the
default mapping makes the adder three times deeper than it needs to be.

Fix
---

Synthesis now maps adders to Kogge-Stone trees (Yosys's own
``+/choices/kogge-stone.v``, set as ``ADDER_MAP`` in ``flow/flow.mk``). The
result is run tile-place-02.

=========================== ============= =============
figure                      tile-place-01 tile-place-02
=========================== ============= =============
WNS at placement (ps)       -89.1         0.0
TNS at placement (ps)       -38,632       0.0
WNS before repair (ps)      -338.5        -130.3
cells                       29,287        29,274
cell area (um2)             4,623         4,595
SLVT share of cells         5.1%          0.2%
utilization, cells and taps 63.4%         63.0%
=========================== ============= =============

Not checked here: hold, the clock tree and routing, which come in later stages.
