Mannikin-SCP integration notes
==============================

``scp_top`` is a hard macro of 450 by 300 um in ASAP7. It holds eight
command tiles (``scp_tile``, hardened once and placed eight times), the extent
table in four ``fakeram_256x128`` SRAMs, the miss arbiter, the completion
merge and the APB3 register port. The network side connects on the west edge,
the storage side on the east edge, the host's APB on the north edge, and
clock, reset and scan on the south edge. The cluster takes its supply only
from the bump array above it, through its own M8 and M9 meshes.

These notes are for the chip team that places the cluster and connects it.
The ports, formats and registers are in the Mannikin-SCP interface
specification, and the derivation of the sizes and budgets is in the
Mannikin-SCP implementation plan. A figure names the run it comes from, and
a figure whose run has not been made is marked *pending*.

Both levels are signed off, and they are release 1.1. The tile is signed
off on the layout of tile-route-11 (tile-signoff-09, and tile-release-03
with the release bars), the top on that of top-route-13 (top-signoff-17,
and top-release-02 with the release bars), both built from a clean
checkout on the RTL in which each ingress port's register slice takes its
reset from the port's own synchronizer (see Resets). The top's sign-off
covers setup, output setup and hold at every corner in both modes, slew
and capacitance, port-register skew and clock slew, routing, the macros,
DRC, LVS and static IR drop, with each tile timed by its Liberty view. DRC
ran on 270 of the die's 1,350 windows, and its markers all lie in 17 rules
that stock blocks break too. The hand-off's flat timing, which links every
tile's netlist and SPEF into the top, passes in both modes at SS and FF,
and every tile boundary meets setup and hold there (flat-09). The hand-off
(handoff-06) is built from these two layouts.

=============  ======  ========================================  ==========================================
check          corner  result on top-route-13                    where
=============  ======  ========================================  ==========================================
setup          SS      +16.9 ps                                  a completion merge register to the enable
                                                                 of tile 6's completion slice gate
hold           FF      +5.2 ps                                   tile 3's completion slice into the
                                                                 completion merge
port skew      SS      ``clk`` 38.2 ps against 53.3 ps           ``g_tile[7].u_cqe_pipe`` slice register
                                                                 at 0.582 ns against a mean of 0.544 ns
clock slew     TT      46.2 ps against 60 ps                     ``apb_prdata[24]_reg``
flat setup     SS      +16.9 ps                                  every tile boundary met by 34.0 ps or more
flat hold      FF      +1.5 ps                                   every tile boundary met by 27.5 ps or more
=============  ======  ========================================  ==========================================

Ports
-----

Every top port is registered near its pin. The budgets below are the input
and output delays of the functional constraints, counted from the mean
arrival of the port's clock at the cluster's registers (see Clocks). Minimum
delays are 0. The constraints assume a ``BUFx2_ASAP7_75t_L`` driving each
input and a load of 10 fF on each output. Tile k is on bit k or slice k of
each bus, and egress stream s on bit s.

=====  =======================  ===================================================================  =====  =====================
edge   interface                ports                                                                layer  budget, in and out
=====  =======================  ===================================================================  =====  =====================
west   capsule ingress          ``cap_valid[7:0]``, ``cap_ready[7:0]``, ``cap_last[7:0]``,           M4     480 ps of ``clk``
                                ``cap_qid[31:0]``, ``cap_data[1023:0]``
west   completion-entry egress  ``cqe_valid[1:0]``, ``cqe_ready[1:0]``, ``cqe_data[255:0]``          M4     480 ps of ``clk``
east   transfer descriptors     ``dsc_valid[7:0]``, ``dsc_ready[7:0]``, ``dsc_data[1023:0]``         M4     530 ps of ``clk``
east   storage completions      ``stc_valid[7:0]``, ``stc_ready[7:0]``, ``stc_data[255:0]``          M4     530 ps of ``clk``
north  APB3                     ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,  M5     4 ns of ``pclk``
                                ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
                                ``apb_pslverr``
north  APB clock and reset      ``pclk``, ``presetn``                                                M5     see Clocks and Resets
south  core clock and reset     ``clk``, ``rst_n``                                                   M5     see Clocks and Resets
south  test                     ``test_mode``, ``scan_en``, ``scan_in[43:0]``, ``scan_out[43:0]``    M5     see Scan
=====  =======================  ===================================================================  =====  =====================

On each side edge the pins are grouped by tile, level with the tile's row:
tiles 0 to 3 from the bottom, tiles 7 to 4 from the top, and on the west edge
the completion egress in the middle, level with the spine. On the final top
(top-route-09), for example, tile 0's 135 capsule pins lie between y = 2.0
and 31.3 um on the west edge, the 260 completion-egress pins between 121.3
and 178.2 um, and tile 0's 164 descriptor and storage-completion pins between
2.0 and 38.5 um on the east edge. The 83 APB pins, ``pclk`` and ``presetn``
among them, lie between x = 220.5 and 229.5 um on the north edge, above the
channel between columns 1 and 2. ``clk`` is at the centre of the south edge
(x = 225.0 um), with ``rst_n`` at 215.0 um, ``test_mode`` at 235.0 um and
``scan_en`` and the top's own scan pins between them, and each tile's eight
scan pins below its column. Positions are pin centres in the routed
database.

Clocks
------

========  =========  =================  =================================================
clock     frequency  pin                use
========  =========  =================  =================================================
``clk``   937.5 MHz  south edge centre  every tile, the top's data path, the extent table
``pclk``  100 MHz    north edge centre  the APB slave only, asynchronous to ``clk``
========  =========  =================  =================================================

In scan shift both clocks run at 10 ns. Uncertainty is 32 ps for setup and
8 ps for hold, and cell and net delays are derated by 5% either way.

The port budgets count from the mean arrival of the clock at the top's
registers, not from the clock pin. The constraints name the register whose
arrival is nearest that mean as the reference pin of every input and output
delay. On the final top (sign-off's figures in top-signoff-17), ``clk``
reaches the port registers 544.0 ps after the pin on average at SS and
333.4 ps at FF, and ``pclk`` 485.5 ps and 294.4 ps. For example, a capsule
bit must be stable at its pin no later than 480 ps after the ``clk`` edge at
those registers, which at SS is 1024.0 ps after the edge at the ``clk`` pin. A chip
whose registers at the cluster's pins see the clock at that mean arrival can
spend the whole budget on its own logic and wire.

The top's H-tree brings the eight tile clock pins to equal wire lengths from
the root, and a ``BUFx12`` a few um from each tile's clock pin drives that pin
alone, so that the clock reaches the tile with the sharp edge for which the
tile's views give its insertion delay (see The tile abstract). The top's
register tree is balanced to the tiles' own insertion
delay, on average 281.0 ps at SS and 163.6 ps at FF from the tile's clock pin
(hand-off timing of tile-route-09); the tree stage balances to 287.1 ps, the
middle of the tile's register latencies in its own tree stage. On top-route-13
the tile pins lie within 1.7 ps of each other at SS at the tree stage.

The register block's APB capture gate and the APB setup gate each have 45
registers across 445 um of the die; the flow splits such gates by location
before the tree, into parts of at most 60 um, each with its own copy of the
gate, and balances each part as a group of its own. The tree stage still
leaves the latest tenth of each register tap's groups late, and balances on
estimated wires. The routed top's hold rounds therefore read every gate's
group on their extraction, and feed a gate whose group is more than 45 ps
after the mean of the top's registers by a buffer of its own from an earlier
net of its tree. On top-route-11, without that step, tile 6's completion
slice gate, on a long-wire buffer net of 11 loads, read 97 ps after the mean
and set port skew to 91.4 ps at SS (top-signoff-13). On top-route-13 the
first round fed that gate, read 63.4 ps late, from an earlier net, and port
skew is 38.2 ps at SS against 53.3 ps (top-signoff-17). The last routed
round reads every register clock pin's slew at TT and gives the driver of
any pin over 54 ps the next drive strength of its cell: on top-route-13 the
one register left on the APB finish gate's original ICGx1, 30 um from it
after the split, read 62.88 ps, and with an ICGx2 46.2 ps, the highest clock
pin slew of the top (top-signoff-17).

The SDCs take the mean arrival from a procedure of the sign-off tools
(``at_mean_arrival``), which they source from the tools' installation. The
hand-off carries, for each level, mode and corner, the constraints as the
timer holds them (``effective.sdc``), with the chosen register named, so that
a chip flow without those tools can read the same budgets.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and may be asserted and
released at any time. Each passes a two-flop synchronizer in its own clock
domain, for assertion as well as release, so the cluster reacts two edges of
that clock later. ``rst_n`` must be held low for at least 8 ``clk`` cycles and
3 ``pclk`` cycles, and ``presetn`` for at least 2 ``pclk`` cycles. ``pclk``
may stop between APB accesses. The core domain is in reset from the second
rising ``clk`` edge at which ``rst_n`` is sampled low until the second edge at
which it is sampled high again. The cluster completes no handshake on
``cap``, ``dsc``, ``stc`` and ``cqe`` from the third edge at which ``rst_n`` is
sampled low up to the second edge at which it is sampled high; a handshake can
still complete at the second low edge.

=================  ======================================================================
reset alone        what it does
=================  ======================================================================
core (``rst_n``)   Clears the tiles and the top's core logic and drops every command,
                   capsule, descriptor and completion in flight, with no completion entry
                   for them. The extent table keeps its contents, except a word that a
                   window write was writing at that moment. ``CONTROL`` returns to 0, so
                   every tile is disabled until the host enables it again. The APB side
                   keeps running, ``STATUS.core_reset`` reads 1, and an access to any
                   register but ``ID`` and ``STATUS`` ends with ``PSLVERR`` and has no
                   effect.
APB (``presetn``)  Clears the APB side only. Traffic goes on, and the core registers keep
                   their values. An access in flight is abandoned, and the first access
                   after ``presetn`` rises is served normally.
=================  ======================================================================

The storage back end must share the core reset and drop its outstanding
transfers with it, so that no storage completion from before a reset arrives
after it. The scoreboard drops and counts a stray completion whose tag is free
or whose credits exceed what the tag has outstanding, but one that happens to
match a new command's tag and credits cannot be told apart.

Each edge port has a reset synchronizer of its own beside its pin, and an
ingress port's register slice takes its reset from that same synchronizer,
so a port never opens ahead of the slice behind it, whichever copy of
``rst_n`` resolves first. ``cap_ready`` and ``stc_ready`` are high again at
the third edge at which ``rst_n`` is sampled high, while the tiles are still
leaving reset. Each
storage-completion stream has one register slice, which takes up to two
completions in that time. After that a tile's ``stc_ready`` is low only while
its slice is full, and from the seventh such edge on it is low only in reset.

In scan test ``test_mode`` = 1 bypasses both synchronizers, so the tester
drives the resets directly.

Bring-up
--------

The extent table's contents are undefined after power-up, and every tile is
disabled after a core reset. The host writes every extent of every namespace
that a tile can see (unused extents with valid 0) before it sets the tile's
bit in ``CONTROL``. Later changes go through ``UPDATE_BEGIN``, the window and
``UPDATE_END``, as the interface specification describes under Table update.

Scan
----

Every flip-flop is a scan flop. ASAP7's scan flop has only an inverted
output, so a chain inverts when it holds an odd number of inverting stages.
Each chain has its own pin pair and one clock.

=======================================  ========  =====  =======  =====================
pins                                     clock     flops  inverts  run
=======================================  ========  =====  =======  =====================
``scan_in[4k+c]``, ``scan_out[4k+c]``    ``clk``   1,371  yes      tile-route-11
tile k (0 to 7), chain c (0 to 2)
``scan_in[4k+3]``, ``scan_out[4k+3]``    ``clk``   1,368  no       tile-route-11
tile k, chain 3
``scan_in[32]``, ``scan_out[32]``        ``clk``   1,065  yes      top-route-13
``scan_in[33]``, ``scan_out[33]``        ``clk``   1,065  yes      top-route-13
``scan_in[34]``, ``scan_out[34]``        ``clk``   1,075  yes      top-route-13
``scan_in[35]``, ``scan_out[35]``        ``clk``   1,065  yes      top-route-13
``scan_in[36]``, ``scan_out[36]``        ``clk``   1,065  yes      top-route-13
``scan_in[37]``, ``scan_out[37]``        ``clk``   1,067  yes      top-route-13
``scan_in[38]``, ``scan_out[38]``        ``clk``   1,073  yes      top-route-13
``scan_in[39]``, ``scan_out[39]``        ``clk``   1,065  yes      top-route-13
``scan_in[40]``, ``scan_out[40]``        ``clk``   1,059  yes      top-route-13
``scan_in[41]``, ``scan_out[41]``        ``pclk``  90     no       top-route-13
``scan_in[43:42]``, ``scan_out[43:42]``  none      spare           ``scan_out`` driven 0
=======================================  ========  =====  =======  =====================

The counts and polarities come from the scan shift simulation (``make
scan-shift-tile`` and ``make scan-shift-top``), which shifts a pattern
through every chain of the netlist written from the database. The tile's
chains are those of the signed-off tile, and the run on the top finds the
same four chains in each of the eight tiles. The top's own chains are laid
anew at each placement, so their counts hold for the final top only. On that
top (scan-shift-top-08) all 42 chains, 53,537 flops, shifted 96 bits each
and matched. The top has 9,689 scan flops of its own: 9,599 on ``clk`` in
nine chains of 1,059 to 1,075 flops, all inverting, and the 90 ``pclk``
flops in chain 41, which does not invert.

=============  =====  ======================================================================
pin            value  use
=============  =====  ======================================================================
``scan_en``    1      shift, with every flop taking its scan input and every clock gate open
               0      functional operation
``test_mode``  1      scan test, with both reset synchronizers bypassed
               0      functional operation
=============  =====  ======================================================================

In the functional mode both pins are held at 0, and the scan pins get half
the period of their chain's clock. A scan input reaches only the scan inputs
of flops, which no flop selects in this mode, so its paths have a second
cycle for setup. In shift the tester holds all other inputs steady, and scan inputs and outputs have 40% of the 10 ns period against their
chain's clock.

Supply and IR drop
------------------

The cluster has one supply, VDD (0.7 V, and 0.63 V at the slow corner), and
its ground VSS. Its supply pins are its M9 straps, 1.6 um wide, with one VDD
and one VSS strap every 8 um across the whole die, and an M8 mesh of the same
straps lies below them. The package's bumps sit at (25 + 50i, 25 + 50j) um
from the die's lower left corner, VDD where i + j is even and VSS where it is
odd, each a 16 um square on the M9 straps, so the 450 by 300 um die has 27
bumps of each net. The top's IR analysis feeds the grid only at those
squares.

The limit is 3% of the supply per rail at 1.25 times the peak workload's
power, which is 2.4% at the workload's own power. The drops of the two levels
add, so 0.8% is given to the tile, measured from its M6 supply pins, and 1.6%
to the top, from the bumps to the tile pins and the top's own cells. The
result for each rail of every instance (each tile's drop at its M6 pins in
the top plus the tile's own drop, scaled by 1.25) is the IR table of the
hand-off, which ``make handoff`` copies from ``make ir-instances``. Its rows
are also in the hand-off excerpt among the run records.

================================  ================  ================  =======================================
figure                            VDD               VSS               run
================================  ================  ================  =======================================
tile's own drop, workload power   0.363%            0.267%            tile-signoff-09 (tile-route-11)
top's drop, workload power        0.806%            0.831%            top-signoff-17 (top-route-13)
tile instances in the top, x1.25  0.914% to 1.206%  0.732% to 1.041%  ``make ir-instances`` on top-signoff-17
top's own cells, x1.25            1.007%            1.039%            ``make ir-instances`` on top-signoff-17
================================  ================  ================  =======================================

On the final top every instance is within 3% on both rails (top-ir-08). The
worst is tile 0 on VDD at 1.206%, where 4.21 mV of the drop is the top's, at
the tile's M6 pins, and 2.54 mV the tile's own. The worst nodes of the top's
own cells lie at (112.6, 204.4) um on VDD and (112.5, 204.7) um on VSS. The M8 and M9 meshes were made denser after the top
of top-route-03, whose own cells reached 3.022% on VDD at 1.25 times peak
power (top-signoff-06). Every IR figure is an estimate, since it rests on the
SRAMs' assumed power (see SRAM models).

The tile abstract
-----------------

The tile is an 89.37 um square (a core of 323 rows, 87.21 um square),
signed off in runs tile-signoff-05 and tile-signoff-06 (SIGNOFF PASS, 27
checks) on the layout of tile-route-09, and tile-signoff-09 on the same
outline rebuilt from a clean checkout (tile-route-11). The hand-off excerpt
among the run records is written from that tile and the final top of
top-route-13.

The tiles stand in two rows of four at a column pitch of 99.36 um, a whole
number of M3 and M5 tracks (2,760 and 2,070), so the channels between
columns are 9.990 um wide, within the 10 um target, and no cell of any kind
lies in a channel (``make check-top-channels`` on top-route-13). The pitch
of 100.08 um had left 10.710 um channels once the tile shrank to 89.37 um
(top-route-07).

The abstract blocks M1 to M5 over the whole tile, except a strip of 1.08 um
along each pin edge on that edge's pin layer: M4 on the west and east edges,
and M5 on the north edge. Within a strip only the tile's own shapes are
blocked, so the top reaches every pin from outside the tile. A shape of the
tile that touches a pin is that pin's own wire, and it is blocked only
beyond a clearance of 0.06 um round the pin, so a top wire that ends on a pin
meets no false obstruction within the end-of-line keep-out of M4 and M5.
Sign-off's routing check read 9,130 end-of-line keep-out markers at the tile
pins before this clearance (top-signoff-08) and none with it (top-signoff-09
to top-signoff-12). On M6 the tile carries only its supply straps, pairs of
0.288 um VDD and VSS straps every 5.4 um, which are its supply pins, and M6
is otherwise open. The top's M7 straps land on them. So the top routes over
the tiles on M6, between the straps, and on M7.

The top's detailed router still sees each tile blocked whole on M4 and M5,
and so reaches every tile pin from outside the tile. The abstract is restored
in the database after routing, so the routed database, sign-off and the
hand-off all see the abstract described above.

=====  ==========================================================================  =====
edge   pins                                                                        layer
=====  ==========================================================================  =====
west   capsule ingress, within 20 um of the north-west corner                      M4
east   descriptors and storage completions, within 20 um of the north-east corner  M4
north  ``clk`` at the centre, miss, completion entries, control, events,           M5
       reset and scan
=====  ==========================================================================  =====

The tile's timing views leave out the coupling between the top's M6 wires
over a tile and the tile's own M5 wires, which cross them at right angles.
The tile is extracted alone and the top sees it only as an abstract, so
neither the views, nor the SPEF of either level, nor the flat timing holds
that coupling, and its size has not been measured. The tile's Liberty views
(SS, TT and FF) are written from the routed tile's extracted wires and the
functional constraints without port drivers, one corner a session. Their
clock arc is one figure, not a table over the clock pin's slew: it holds for
a sharp edge at the pin, which the buffer beside each tile's clock pin gives
(see Clocks). Up to top-route-07 the views were written without the
extracted wires, from pin capacitances alone: the clock pin read 2.3 fF
against 8.4 fF, and the flat timing read a miss-request path of tile 0
98 ps worse than the top did on those views (flat-03). With the wires,
every tile boundary meets setup in the flat timing of top-route-08
(flat-04), and setup and hold in that of top-route-09 (flat-05) and of the
final top-route-13 (flat-09).

A view's arc holds one delay, the tile's late one. At FF, into 10 fF, tile
alone on its extracted wires reads 239.6 ps late and 208.3 ps early from
the clock pin to ``cqe_data[116]``, and the top's uniform early derate of
5% took the view's figure down by only about 11 ps: the top on the views
read hold at the tile outputs up to 14 ps better than the flat timing
(-14.1 ps at FF from tile 6's completion outputs into their slice, flat-04).
Writing the view with the session's derates at 1.0 gave the same figures.
``make tile-output-arrivals`` now reads the early and late arrival at each
of the tile's 208 timed outputs, one corner a session: early over late is
0.808 to 0.885 at SS, 0.822 to 0.885 at TT and 0.834 to 0.885 at FF, lowest
on ``miss_req_valid`` (tile-arrivals-01). The top's functional and shift
SDCs give the view's arcs an early derate of 0.80, below the lowest ratio,
in place of 0.95; flat timing, which has the tile's netlist, skips that
line. A chip that times the cluster on the tile's views needs the same
derate. With it, every tile output meets hold into its slice in the flat
timing by 19.2 ps or more at FF (flat-05), and 33.9 ps or more on the final
top (flat-09). The top's
shift-mode timing through the tiles is likewise read from the flat timing,
which links the tile's netlist and SPEF.

SRAM models
-----------

The kit's ``fakeram_256x128`` has only a typical Liberty view and no layout.
The constraints use that view at every corner and derate its own delays by
10% either way, twice the margin of the cells. Every slack on a path through
an SRAM is therefore an estimate.

Each SRAM is counted at 4 mW, which is an estimate. Its Liberty gives
2 x 1.345 pJ a cycle (2.52 mW at 937.5 MHz) and 0.13 mW of leakage, and
1.35 mW is added to each instance, with its clock running every cycle as the
peak workload assumes. The top's power and every IR figure rest on it.

Hand-off views
--------------

``make handoff`` builds the hand-off in ``build/handoff`` from the final
database of each level (``TILE_DIR`` and ``TOP_DIR``, by default
``build/scp_tile`` and ``build/scp_top``), the committed constraints, and
sign-off's results where they belong to those databases. It builds no
database itself, and it stops with a message when an input is missing, older
than its database, or cannot be read.

============================  ============================================================================
folder                        contents
============================  ============================================================================
``scp_tile``                  GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF,
                              functional and shift SDCs
``scp_top``                   GDS, netlist, SPEF at SS, TT and FF, functional and shift SDCs
``reports/timing``            each level alone, func and shift at SS and FF: setup and hold by path group,
                              the worst paths, the mean clock arrivals and the effective constraints
``reports/flat_timing``       the cluster flat, with every tile's netlist and SPEF linked into the top
``reports/ir_instances.txt``  static IR drop on each rail of every instance at 1.25 times peak power
``summary.txt``               sizes, the origin of each SPEF and every verdict
============================  ============================================================================

A level's SPEF is sign-off's extraction when sign-off's database is that
level's final database. Otherwise the hand-off extracts the final database
itself, with the same rules and via resistances. The rules have one process
corner, so the three corners' files hold one extraction, as in sign-off. The
IR table is taken only from a sign-off of the databases handed off. The
present hand-off takes both levels' SPEFs and the IR table from sign-off,
since the tile of tile-route-11 and the top of top-route-13 are the databases
of their sign-off runs (tile-signoff-09 and top-signoff-17). The top's timing
alone rests on the tile's Liberty view, an abstract, and is therefore an
estimate, while the flat timing links the tile's own netlist and SPEF.

``make handoff-excerpt`` writes the worst path of each level, mode and corner,
and the IR table, into the hand-off excerpt among the run records.
