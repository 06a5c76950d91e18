top-route-04: stream slices held at their pins, and the global route across the spine
=====================================================================================

Trial tops after top-signoff-06, built from the committed flow in folders of
their own while the sign-off run used ten cores. The last, top-grt-12, was
detail-routed.

Placement
---------

The edge slice of every capsule, descriptor and storage-completion stream,
and the completion merges' edge slices, are held during global placement in
the die-edge strips level with their own port pins (edge_slices.tcl); the
tile-side slice of every run of two slices, and every completion-entry
slice, beside its tile. The registers and clock gates are movable again
after global placement.

.. code-block:: text

    run            held                                       setup after repair  cells   area um2
    top-place-13   nothing (top-route-03's placement)          -221.8 ps         46,749   7,873
    top-place-14   edge slices, all in the spine's rows (a     met               46,581   7,630
                   fault in the row search)
    top-place-15   edge slices level with their pins, tile-    met               48,546   7,940
                   side slices packed tight at the channel
                   mouths; 9,776 registers and gates
    top-place-17   as top-place-15, tile-side slices at half   met               48,474   7,895
                   density in the spine above their tiles;
                   scan pins below each tile's column

Tile 0's descriptor registers, for example, stood between x = 7 and 222 um in
top-place-13, 330 um from their pins on average; in top-place-17 they stand
at x = 441 to 445 um, level with their pins, and the tile-side slice's main
and skid registers about 14 um apart.

The tree builder cloned the APB setup clock gate in top-place-15 and left
the clones' clock pins open, since the gate hangs on the pclk port; the tree
stage now connects such a clone to its original's clock net.

Global route
------------

.. code-block:: text

    run          placement       overflow  M2      M4      M6      vertical  setup     hold
    top-grt-08   top-place-13    9,846     1,148   2,596   3,919   2,183     -506.4 ps  -69.6 ps
    top-grt-09   top-place-15    49,767    14,711  12,438  11,724  10,894    -234.8 ps  -95.4 ps
    top-grt-10   top-place-17    45,798    7,256   23,691  14,464  387       -273.2 ps  -144.0 ps
    top-grt-11   top-place-17,   24,073    3,361   11,734  8,851   127       -165.1 ps  -58.4 ps
                 M2 0.4, M4 0.1,
                 M6 0.0
    top-grt-12   edge slices     10,369    777     3,901   4,496   1,195     -115.2 ps  -116.1 ps
                 alone held

In top-grt-09 the tightly packed tile-side slices put the overflow at the
channel mouths and over the spine's top edge at the centre, where tile 5's
and tile 6's slices met the APB wires. Nets from one top-row channel's pin
zone to the next then crossed the tile between them with no horizontal
capacity there. In top-grt-10 the vertical overflow is gone. The rest is
horizontal, across the SRAM groups at the spine's centre, where only M6
passes over the SRAMs and M2 and M4 have only the 30 um of spine above and
below them. Binned by 25 um, that is 2,000 to 2,500 a bin there, against
about 900 in top-grt-08. The streams that must cross the centre (capsules to
columns 2 and 3, completion entries from them, descriptors and storage
completions of columns 0 and 1) come to about 1,700 wires, against about
2,000 tracks over an SRAM's width by estimate, so the crossing is near full
whatever the slices do. Why holding the slices doubled the overflow there
has not been found.

Lower horizontal adjustments (top-grt-11: M2 0.4, M4 0.1, M6 0.0 against
0.5, 0.2 and 0.1) give M2, M4 and M6 a sixth more capacity and halve the
overflow, which stays across the SRAM groups.

On the global routes' guides, 2,338 nets cross the line x = 225 um inside
the spine in top-grt-08 and 2,798 in top-grt-10. By estimate the cut there
holds about 2,600 tracks: M6 over the 84 um of SRAM (about 1,100 free of
the grid's M6 straps) and M2, M4 and M6 in the 30 um above and below it
(about 1,450 at the flow's adjustments). A cut near the east end of the
spine, between column 3 and the east strip, is crossed only by the
descriptor and storage-completion streams of columns 0 to 2, about 960
wires, so SRAMs there would halve the crossing at their cut, but move them
from the spine's centre where the architecture's floorplan puts them.
Taking the grid's M6 straps off over the SRAMs would give back about 200
tracks by estimate.

Holding the edge slices alone (top-grt-12, TOP_EDGE_SLICES=edge, now the
flow's setting) brings the overflow back to that of the free placement,
10,369 against 9,846 in top-grt-08, and gives the best setup at global route
of the four, -115.2 ps. So it is the tile-side slices, held above their
tiles, that more than quadruple the crossing's overflow. Left free, they
spread again: tile 5's descriptor slice has its main registers between
x = 226 and 447 um and its skid registers between 218 and 280 um. Hold at
global route is -116.1 ps, with no repair at that stage.

The worst setup paths at global route are the scan ports into the tiles and
into the top's own chains in the functional mode, and the first slices'
control paths.

Detailed route
--------------

top-grt-12 through the router's first pass and three repair passes (an end
iteration of 3, now the flow's setting), on 14 threads in 105 minutes, at
up to 23.6 GB:

.. code-block:: text

    pass          violations
    first         31,357     (39,112 in top-route-03, first pass alone)
    repair 1      13,725
    repair 2      10,155
    repair 3       7,912

    final report (extraction, slow and fast corners)
    setup  -136.1 ps, u_regs.address_q[3]_reg to acknowledge_read_data[5]_reg
    hold   -135.2 ps
    cells  57,280, 9,228 um2, 60.1% utilization, SLVT 0.1%

The routed nets were read back into the database from before routing, all
61,472 of them, so the database keeps the tile's abstract as its LEF gives
it. No sign-off run has been made on this top; its layout picture was not
rendered (the render was stopped after 400 s).
