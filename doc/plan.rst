Mannikin-SCP implementation plan
================================

Mannikin-SCP is the storage command processor cluster of the DPU. It takes
NVMe-over-fabrics command capsules from the network side, maps each command's
blocks onto back-end targets through a per-namespace extent table, and issues
128-bit transfer descriptors to the storage side. When the storage side has
returned every transfer of a command, the cluster sends the NVMe completion
entry back to the network side. It is built in ASAP7 at 937.5 MHz as two
levels: the command tile ``scp_tile``, hardened once and placed eight times,
and the top ``scp_top``, which holds the tiles, the extent table in four
SRAMs, the miss arbiter, the completion merge and the APB3 register port.

The ports, formats and register map are in the Mannikin-SCP interface
specification. This page explains how the design meets them: the units and
their pipelines, the clocks, the floorplan, the power grid, the budgets, and
how it is verified.

Targets
-------

===========================  ===============================================
target                       value
===========================  ===============================================
core clock ``clk``           937.5 MHz (1066.6 ps), 32 ps setup and 8 ps hold
                             uncertainty
APB clock ``pclk``           100 MHz, asynchronous to ``clk``
scan shift                   100 MHz on both clock trees
corners                      setup and hold at SS 0.63 V 100 C with 5% OCV,
                             hold also at FF
tile outline                 near-square, 62% utilization on the routed tile
top channels                 plain, at most 10 um between tiles
threshold voltage            LVT main, SLVT at most 25% of cells
routing                      tile signals M1 to M5 and grid to M6, top
                             signals to M7, M8 and M9 power only
static IR drop               3% per rail at 1.25 times peak power, in every
                             tile instance and in the top
hit latency                  at most 7 cycles (6 in this design)
capsule rate                 one capsule every 4 cycles a tile
descriptor rate              one descriptor a cycle a tile on a hit
===========================  ===============================================

The command tile
----------------

A tile receives one capsule stream and produces one descriptor stream. Its
units, in data-flow order, are the ingress (``scp_ingress``), decode
(``scp_decode``), the lookup path (``scp_lookup_path`` with the extent cache
``scp_extent_cache``, the miss unit ``scp_miss_unit`` and the splitter
``scp_splitter``), the scoreboard (``scp_scoreboard``), the completion-entry
unit (``scp_cqe``) and the control block (``scp_tile_ctl``).

Hit pipeline
~~~~~~~~~~~~

A compare of every cache entry, a select, a minimum and an add do not fit in
one cycle at 1066.6 ps, so the lookup work is done once for each run of
extents, ahead of the splitter. We count the hit latency from the edge that
takes the last capsule beat.

=====  ==================================  ===============================
edge   register loaded                     unit
=====  ==================================  ===============================
E0     input register (last beat)          ``scp_ingress``
E1     assembled and decoded command       ``scp_decode``
E2     command at the lookup path          ``scp_lookup_path``
E3     range compare of every entry        ``scp_extent_cache``
E4     ordering and select of the run      ``scp_extent_cache``
E5     first segment, output register      ``scp_splitter``
E6     ``dsc_valid`` sampled high          tile port
=====  ==================================  ===============================

That is six edges against the bound of seven. At E3 every entry compares the
command's namespace and its remaining range from the current block. At E4 the
hit entries are put in block order by pairwise compares (entry j follows
entry i when its start is one past the end of i), and the covered run is the
chain that starts at the current block with no gap. The splitter then walks
the run with a block counter, a compare against the extent's end and a
32-block cut, so its loop per cycle is a counter and a compare. If the run
ends before the command, the remaining blocks go back to lookup, miss, and
are fetched. A command therefore never needs more extents resident than the
cache holds (review finding R1).

The entries of a run are held from the cycle of its lookup until its last
descriptor is handed over, and the install's victim pointer skips held
entries. A lookup in the cycle of an install sees the old contents and looks up
again in the next cycle.

Scoreboard and completion order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard has one entry for each of the 32 tags. A storage completion
updates its entry in a single read-modify-write cycle on flip-flops, with no
pipeline, so two completions on one tag in consecutive cycles need no bypass.
Done entries are released in submission order within each of the 16 queues
of a tile, through one ordered list of tags for each queue.

Sizing parameter
~~~~~~~~~~~~~~~~

``CACHE_ENTRIES`` sets the depth of the extent cache, and with it most of the
tile's size (accepted 8 to 14). It is set from the first synthesis to the
value that brings the tile nearest 26,000 cells, which is 9 (see Sizes).

The top
-------

The top carries eight capsule streams from the west edge to the tiles, eight
descriptor streams and eight storage-completion streams between the tiles and
the east edge, and merges the tiles' completion entries into two egress
streams on the west edge. Each stream runs through one register slice with a
skid buffer, at its die edge, so every top port is registered near its pin.
The longest runs from an edge slice to its tile pin (column 0's descriptors
and storage completions, column 3's capsules and completion entries) are 410
to 430 um, about 460 ps at SS with repeaters, setup and uncertainty, inside
the top's 693 ps. The first full pass had a second slice beside the tiles of
the far columns. Held above their tiles, those slices quadrupled the global
route's overflow, and left free they spread up to 200 um apart, which cost
hold and port skew, so they were removed (see Changes after the first full
pass).

The extent table holds 16 extents for each of 64 namespaces in four
``fakeram_256x128`` SRAMs. A fetch of group g of namespace n reads address
4n + g of all four SRAMs at once, and the arbiter returns the four extents as
four beats on one response bus that runs to every tile. The arbiter serves the
eight tiles and the register block's window round robin, and holds the
fetches of a namespace under update until update-end.

The APB3 slave runs on ``pclk``. Register accesses cross to the core side
through a four-phase request and acknowledge handshake with a two-flop
synchronizer in each direction. The request's address and data are held
stable while the request is high, so they cross as qualified data.

Table coherence
~~~~~~~~~~~~~~~

A namespace's extents are changed by update-begin, an invalidate to all eight
tiles, eight acknowledges, window writes and update-end. A tile clears its
entries of the namespace, restarts any miss on it, discards the remaining
response beats of a fetch that was already accepted, and acknowledges once no
run of that namespace looked up before the invalidate is left. The register
block refuses window writes until every acknowledge is in. So descriptors
handed over before a tile's acknowledge may use the old mapping, and none
handed over after it can. The protocol and the tile's lookup, install and
victim pipeline are model-checked in Murphi (Mannikin-SCP protocol models).

Clocks
------

``clk`` enters at the centre of the south edge and runs up the channel between
columns 1 and 2 to the centre of the spine. From there an H-tree branches at
the spine's quarter points, midway between columns 0 and 1 and between
columns 2 and 3. Each quarter point feeds the clock pins of four tiles, at the
centres of their north edges, over equal wires.

With tiles at a column pitch of 98 um and the die 450 um wide, the quarter
points lie at x = 127 um and x = 323 um, and the tile clock pins at 49 um to
either side of them. The bottom row's north edges are at y = 93 um and the top
row's at y = 207 um, so every tile pin is 49 um across and 57 um up or down
from its quarter point. Every branch is 150 + 98 + 106 = 354 um from the root.
The spine's own registers hang on a tree whose insertion delay matches the
tiles' internal insertion delay, so that boundary paths see little skew. The
SRAM clock pins hang on the register tree, not on a separate macro tree, and
are never gated.

``pclk`` enters on the north edge and clocks only the APB slave, in the channel
between columns 1 and 2.

In scan shift both clocks run at 10 ns. Every clock gate has its test enable
on ``scan_en``, so all registers shift.

Resets
------

Both resets are synchronized in their own domain for assertion as well as
release. An asynchronously asserted core reset would change the handshake
outputs at an arbitrary time, inside the setup window of the network and
storage logic outside the cluster, and would reach the synchronous-reset
flip-flops untimed. With the assertion synchronized, the port gating and the
internal synchronous resets switch on clock edges that static timing covers,
and the ports close no later than the logic behind them resets. Each edge
port has a synchronizer of its own beside its pin, and an ingress port's
register slice takes its reset from that same synchronizer, so the port opens
no earlier than the slice leaves reset whichever copy of ``rst_n`` resolves
first; the tile behind the slice holds its ready low until it leaves reset.

Floorplan
---------

Tile
~~~~

The estimate is 26,000 cells with about 5,700 flip-flops. Scan flops at
0.36 um2 and the other 20,300 cells at about 0.10 um2 give a netlist of about
4,100 um2. The clock tree, timing and hold repair and the taps add 8 to 24%
on ASAP7, so the routed tile holds about 4,700 um2, and 62% of that gives a
core of about 7,700 um2, roughly 88 by 88 um. The outline is fixed at RTL
freeze from a trial that has been placed, had its tree built and been
repaired, taps included (see RTL freeze).

Global placement aims at a density of 0.60, close to the tile's real
utilization, so that cells spread over the whole core. At 0.70 they packed
the north edge, where most pins are, to 80 to 100% in 5 um bins, and
detailed routing there did not converge (run record tile-route-01).

Capsule pins sit on the northern 20 um of the west edge and descriptor and
storage-completion pins on the northern 20 um of the east edge, all on M4. The
north edge carries the rest on M5, with ``clk`` at its centre, so every tile
pin is near the spine. Logic flows from west to east: ingress and decode, the
cache and lookup in the middle, splitter and scoreboard to the east, and
completion entries to the north.

Top
~~~

Four tiles of 88 um with three 10 um channels take 382 um, so a die 450 um
wide leaves I/O strips of 34 um on the west and east. Two rows of 88 um in a
die 300 um tall leave a spine of about 114 um, enough for the 84 um SRAMs.
Both dimensions are multiples of the 50 um bump pitch. The bottom row is placed
R0 and the top row MX, so all eight north edges face the spine.

The west I/O strip holds the capsule edge slices and the completion merge,
and the east strip the descriptor and storage-completion edge slices, each
slice level with its pins. A ``fakeram_256x128`` is 16.72 by 84 um with all
267 signal pins on one 84 um edge on M4, so the four SRAMs stand in two
facing groups (review finding R6). Each group is an MY macro, a logic column
of about 20 um and an R0 macro, and the arbiter's read mux is split between
the two logic columns, which also hold the SRAMs' input hold buffers (about
five an input). One group stands in the spine level with column 2 and one
level with column 3, each at least 15 um from the channel mouths, with the
arbiter between them. The register block and the clock root stay at the
spine's centre, beside the APB channel. In the first full pass the groups
stood at the centre, where about 1,700 stream wires cross the spine and only
M6 passes over an SRAM (run record top-route-04).

Capsule streams for columns 1 to 3 run east along the spine through register
slices and drop into each tile's west pins through the channel. Descriptors
from columns 0 to 2 run back up the channel and east along the spine. Column 0
and column 3 connect straight to the west and east edges. Over the tiles the
top routes on M6, between the tile's own M6 straps, and on M7. APB comes from
the north edge down the channel between columns 1 and 2, as wires alone: the
channels and the north margin hold no cells.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6 and no signal above M5. The top adds M7 straps across the whole die,
which land on every tile's M6 pins, and M8 and M9 meshes for power only. Bumps
sit at (25 + 50i, 25 + 50j) um from the die's lower left corner, VDD where
i + j is even and VSS where it is odd, each a 16 um square on the M9 straps.
Those squares are the sources of the top's IR analysis. Because the tile
columns sit at 98 um, every tile meets the bump array at a different offset,
and the M7 to M9 mesh, not the tile grid, spreads the current. The SRAMs' M4
supply pins are strapped by M5 in a macro grid.

The IR limit is 3% per rail at 1.25 times the peak workload's power, which is
3% / 1.25 = 2.4% at the workload's own power, the power that sign-off
simulates. The drops of the two levels add, so we share 2.4% as 0.8% inside the
tile, from its M6 pins, and 1.6% at the top, from the bumps to the tile pins
and the top's own cells. Each SRAM counts 4 mW. Its Liberty already gives
2 x 1.345 pJ a cycle (2.52 mW at 937.5 MHz) and 0.13 mW of leakage, so
1.35 mW is added to each instance, with its clock running every cycle as the
peak workload assumes (review finding R8).

Timing budgets
--------------

Every tile port is registered within a few micrometres of its pin. Of the
1066.6 ps period, a boundary path gets 35% (373 ps) inside the tile and 65%
(693 ps) at the top, so the tile is constrained with 693 ps of input and
output delay on every port. The top's side covers the wire from a slice in the
spine or channel to the tile pin, at most about 200 um, and the flat timing
run checks what the budgets only assume.

The top's port budgets are 480 ps on the network-side interfaces and 530 ps on
the storage side, counted from the mean clock arrival at the port registers.
That leaves 586 ps and 536 ps for the pin-to-register wire and the register's
setup, which a slice at each edge meets. The APB port has 4 ns of its 10 ns
``pclk``.

Scan
----

Every flip-flop is a scan flop (ASAP7 ``SDFH``, which has no asynchronous
reset, hence the synchronous resets throughout). A tile has four chains of
about 1,370 flops. The top's own flops take chains 32 to 41: its ``clk``
flops in nine chains of at most 1,500 each, and its ``pclk`` flops in one
chain. Pins 42 and 43 are spare. Every chain has its own pin pair at the top.
No chain mixes clocks or ends on a synchronizer's first stage.

Chains are stitched by location after global placement, with the flops of
one clock net kept together, and stitched again after the clock tree in the
same way, now by leaf net. A link between two flops on one leaf net sees
almost no skew and needs no hold buffer. On the tile this cut hold buffers
from 4,929 to 1,219 (run record tile-cts-02).

Placement and routing
---------------------

The tile is placed at a target density of 0.60, with one free site beside
every cell in legalization, so that neighbouring cells' pins can be reached
on M2. Electrical repair caps fanout at 24 and keeps slews 20% under the
limit, for the routed wires. The tree's non-default rules come off before
global routing, which holds back 40% of M2, 25% of M3 and 15% of M4 and M5:
at 45, 30 and 20% the corner of the capsule and miss-response pins had no
track to spare (run record tile-route-09). Timing repair at global route is
followed by a second global route from scratch, since the incremental route
of the repaired nets did not end; if hold on the new routes is under 5 ps,
hold cells go in with every other cell locked, and the design is routed
from scratch once more, in a session of its own. The detailed router then
reaches zero violations in six passes (run record tile-route-09).

The last misses of the routed tile are mended by an ECO that moves no wire:
cells on paths within 25 ps of the setup limit, the capturing register of a
path still missing, and the drivers of nets over the slew limit take their
SLVT flavour, whose layout is the same (run records tile-eco-01 and
tile-route-09). Resizing and buffering on the routed tile were tried first;
their incremental routing did not converge. The flow's timing
after routing reads the extracted parasitics into both corners and the
constraints after them, as sign-off does, so that its figures and sign-off's
agree to a few tenths of a picosecond.

The top's cells are not padded: its logic sits in the spine and the I/O
strips, and padded cells could not all be legalized after hold repair (run
record top-cts-03). Every channel between two tiles has a hard blockage and
no rows between the tiles' facing edges, and the north margin has no rows,
so a channel carries wires alone: the clock trunk, APB and the streams into
the tiles' side pins. The clock trunk's buffers stand in the south margin
and the spine, and APB's logic stands in the spine at its channel's mouth;
in the north margin it filled the rows above the mouth, and the clock tree's
buffers could not be legalized. Legalization at the top reaches 150 um (run
record top-grt-04). Tie cells are placed beside each load, every tile output
gets a buffer beside its pin, since electrical repair leaves nets that a
hardened block drives as they are, and repair puts a repeater at least every
150 um. The column pitch is 100.08 um, for channels of 9.92 um, and
each column stands on the M3 and M5 tracks: at 97.968 um the channels' pin
zones, where about 300 nets meet the tile pins, overflowed on the vertical
layers (run record top-grt-06). Global
routing at the top holds back 50% of M2 for the spine's pin access, 20% of
M4, 15% of M3 and 5% of M5 and M7, and nothing on M6 beyond its straps; at
10% on M6, 54 overflow was left (run record top-grt-16), at none, none
(top-route-05). The top repairs slew, setup and hold on its global routes,
as the tile does, with electrical repair seeing test_mode free: case
analysis holds it low, and repair leaves a constant net alone, so
synthesis's fan-out of it had never been buffered (run record
top-route-05). Hold repair at the top may use
the kit's delay cells HB1xp67 to HB4xp67; with buffers alone it strung
16,803 of them, mostly in chains of four at input ports and tile pins.

The tile's abstract blocks the whole tile on M1 to M5 except a strip of the
core margin along each pin edge, on that edge's pin layer (M4 west and east,
M5 north), where only the tile's own shapes are blocked; global routing
reads that. On M6 the abstract carries only the tile's supply straps, as its
supply pins, so the top routes over the tiles on M6 between them, about
1,070 tracks a tile row. The top's own M6 straps are kept off the tiles.
Wires over a tile cannot be buffered, so they serve detours of about a
column's width, and the tile's timing views leave out their coupling to the
tile's M5. The nets that cross a vertical cut through each SRAM, on the
guides of the deciding global route, must stay at or below 60% of the cut's
horizontal tracks at the flow's adjustments, over-tile M6 included
(``make check-top-cuts``). The detailed router blocks the tile whole on M4 and M5, since
with the strips open it found no access point for some of the tile's M4
pins (run record top-route-03).

The top's clock tree is built by the project's
H-tree stage: a trunk from the south-edge port up the channel between
columns 1 and 2, the H-tree along the spine to the quarter points and the
eight tile clock pins, and register trees under taps at the quarter points,
whose groups are delayed to the tiles' register arrival. The tree stage
balances on estimated wires and leaves the latest tenth of each tap's
groups late, so the routed top's hold rounds read every clock gate's group
on their extraction and feed a gate whose group is more than 45 ps after
the mean of the top's registers from an earlier net of its tree, within the
setup slack into its registers (run record top-route-12). The last round
reads every register clock pin's slew at the typical corner, which the
stages before do not load, and gives the driver of a pin over 54 ps, 90%
of sign-off's bar, the next drive strength of its cell (run record
top-route-13).

In the first full pass the top's detailed router stopped after its first
pass, so that the top reached a GDS and a sign-off run that showed every
class of fault. Since then the top routes to zero router violations
(top-route-07 onwards) and is signed off on top-route-13.

Verification
------------

The interface specification and a reference model (``scp_ref_pkg``, an
untimed SystemVerilog package) come first. The tile bench and the top-level
bench are written from the specification, not from the RTL, and check every
output against the model. The tile bench measures latency and rates at the
tile's ports, and its workload gives the tile's power. The top-level bench runs
end to end through all eight tiles, the extent table and the APB port, and its
workload gives the top's power. Both workloads are the peak one: back-to-back
capsules into every tile, all hits, every command crossing an extent boundary
with at most four descriptors, ``dsc_ready`` and ``cqe_ready`` always high, and
storage completions returned at once.

The other runs cover misses and fetches, table updates racing misses in
several tiles, each reset alone in mid-traffic with an access in the first
cycle after it, a full scoreboard, back-to-back completions on one tag, bad
completions, malformed capsules, every opcode one bit from 0x01 or 0x02 (tile
bench), and a command over all 16 extents of a namespace. Every finding of the
design review that a bench can show has a run (Mannikin-SCP design review).

Sizes
-----

The tile was synthesized with the project's flow (Yosys, ASAP7 LVT at SS,
Kogge-Stone adders, flip-flops before scan insertion) at each cache depth that
we tried, on the RTL as it stands at this landing. The counts include the
clock gates and the port buffers.

=================  ======  ==========  ===========
``CACHE_ENTRIES``  cells   flip-flops  area (um2)
=================  ======  ==========  ===========
8                  25,026  5,327       3,526
9                  25,822  5,481       3,655
10                 27,130  5,637       3,803
12                 29,186  5,955       4,084
14                 31,191  6,281       4,381
=================  ======  ==========  ===========

Nine entries bring the tile nearest the planned 26,000 cells, so
``CACHE_ENTRIES`` is 9. Each entry costs about 1,000 cells, of which about
160 are flip-flops (the 128-bit entry, its masks and its share of the
splitter's run state) and the rest its comparators and its row of the
ordering tables.

The top's own logic synthesized to 40,760 cells with 13,073 flip-flops in
the first full pass (top-place-06), against an estimate of 16,000 cells: it
had 48 skid slices of two registers each. With one slice a stream (see
Changes after the first full pass, C3) it synthesizes to 31,766 cells with
9,673 flip-flops (build of the commit that removed the second slices, top
synthesis log). The 33 slices hold about 7,100 of those flip-flops: capsules
(133 bits), descriptors and completion entries (128 bits) and storage
completions (32 bits) on two registers each, and the merge's edge slice for
each egress stream. The event counters hold 1,536 more. The top stays about
twice its estimate, and no function was removed to lower it.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. From there on an RTL
change needs a reason from a report, a review or a failing test, and the
coverage runs of both levels are part of CI. The runs up to the freeze asked
for no RTL change: both benches pass, coverage is 100% of lines and branches
at both levels, and the tile meets timing at SS after its tree and at global
route within 12 ps, which the routing stages repair.

The tile outline stays as it was planned. The trial through placement, the
clock tree with its scan restitch, and setup and hold repair, taps included
(run tile-cts-04), holds 29,600 cells in 4,642 um2
of cells, 60.6% of the core, and global routing leaves it at 60.6% with no
overflow. The routed tile is therefore expected just under 62%, and the
project's utilization check judges the routed database.

=====================  =========================================
outline                value
=====================  =========================================
tile die               90.16 x 90.16 um, 8,128.8 um2
tile core              87.966 x 87.750 um, 1.08 um margins
top die                450 x 300 um, 135,000 um2
tile column pitch      97.968 um, channels 7.808 um
=====================  =========================================

The outline table above is the one frozen with the RTL. The tile was
re-outlined after the first full pass to a core of 323 rows, 87.21 um square
(die 89.37 um, 7,987 um2), and the column pitch is now 100.08 um (see
Changes after the first full pass, C4, and Placement and routing).


Changes after the first full pass
---------------------------------

The first full pass signed the tile off and routed the top to 7,912 router
violations from 10,369 global-route overflow (run records top-route-03 and
top-route-04). It showed two faults of this plan and one figure that missed
its target. These changes replace the text above where they differ; the
design review's findings A1 and A2 cover them (Mannikin-SCP design review,
Review after the first full pass).

C1, SRAM groups east. The spine's centre is where the most stream wires
cross it, about 1,700, and over a ``fakeram_256x128`` only M6 passes. The
extent table moves east: one facing group level with column 2 and one level
with column 3, each at least 15 um from the channel mouths, with the arbiter
between them and the register block at the centre beside the APB channel.

C2, top wires over the tiles on M6. The tile's abstract blocks M1 to M5
(with its pin strips as before) and carries on M6 only its straps, as supply
pins, so that the top routes horizontal wires over the tiles on M6 between
them. The cuts through the SRAMs must stay at or below 60% of their tracks
on the deciding global route, over-tile M6 counted (``make check-top-cuts``).
If overflow remains, the die grows one bump pitch in height, to 450 by
350 um.

C3, one slice a stream. Each stream keeps only its edge slice if the longest
one-slice runs meet setup at SS on the global route with 30 ps to spare.
They did on top-grt-14, whose worst such run had +193.3 ps
(``make top-stream-runs``), so the second slices were removed from the RTL
with that report as the reason; both benches and the top's coverage run were
repeated on the change. Each skid slice's two registers are placed together.

C4, tile outline from 62%. The frozen outline gave 60.72% on the routed
tile. The core is now 323 rows, 87.21 um square (die 89.37 um, 7,987 um2,
under the 7,990 um2 goal), and the project's utilization check holds the
routed tile within one point of 62% on both sides.
