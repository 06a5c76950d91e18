Mannikin-SCP integration notes
==============================

These notes are for the chip team that places ``scp_top`` and connects it to
the network and storage blocks. The ports, formats and registers are in the
Mannikin-SCP interface specification, and the derivation of the sizes and
budgets is in the Mannikin-SCP implementation plan.

Clocks
------

``clk`` enters at the centre of the south edge and must arrive there from the
chip's clock tree with the insertion delay that the top's views state. ``pclk``
enters on the north edge and is asynchronous to ``clk``. Both run at 10 ns in
scan shift. The top's port budgets count from the mean arrival of ``clk`` at
the port registers, so the chip-level paths to and from the pins get the
stated input and output delays against an ideal clock at that arrival.

Resets
------

``rst_n`` and ``presetn`` may be asserted and released at any time. Each is
synchronized inside, for assertion and release, so the cluster reacts two
cycles of its own clock later. Hold ``rst_n`` low for at least 8 ``clk`` cycles
and 3 ``pclk`` cycles. The storage back end must share the core reset and drop
its outstanding transfers with it, so that no completion from before a reset
arrives after it. A stray one is dropped by the scoreboard's tag and credit
checks and counted, but a completion that happens to match a new command's tag
and credits cannot be told apart.

During scan test, ``test_mode`` = 1 bypasses both reset synchronizers, so the
tester controls the resets directly.

Bring-up
--------

The extent table's contents are undefined after power-up, and every tile is
disabled after a core reset. The host must write every extent of every
namespace that a tile can see (unused extents with valid 0) before it sets the
tile's bit in ``CONTROL``. Table changes after that go through
``UPDATE_BEGIN``, the window and ``UPDATE_END``, as the interface
specification describes.

Pins and power
--------------

The network-side streams are on the west edge, the storage-side streams on the
east edge, APB on the north edge, and clock, reset and scan on the south edge.
Every top port is registered near its pin, behind a port buffer.

The top's supply grid ends in M8 and M9 meshes sized for a bump array at a
50 um pitch with VDD and VSS alternating, bumps at (25 + 50i, 25 + 50j) um from
the die's lower left corner. The top's static IR analysis takes five points
on each bump's own M9 strap under its pad as the only sources; the points are
generated from the grid by ``make top-bumps``.

Hand-off views
--------------

``make handoff`` collects the GDS, gate netlist and extracted SPEF of both
levels, the tile's abstract LEF and its timing views at SS, TT and FF, and
the SDCs of both modes. The SDCs take their port budgets from the mean clock
arrival at the port registers through a procedure of the sign-off tools
(``at_mean_arrival``), which they source from the tools' installation. A chip
flow without those tools needs the same input and output delays against a
clock whose latency is that mean arrival.

