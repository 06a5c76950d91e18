top-route-09 and top-signoff-12: clones on their column's trees, an early derate on the tile's arcs
===================================================================================================

Flow of commit b9eb9a9, ``make top-gds`` from the detailed placement (the
SDC changed) on eight threads, on the tile of tile-route-09 and its views.

What changed against top-route-08, each at the cause read there:

- The tree builder clones a clock gate whose registers lie far apart. The
  register block's APB capture gate (column 2, in the spine) has
  registers beside the write-data and address pins at both north corners
  of the die; on top-route-08 the builder put a clone at each corner on
  column 2's own tree, and the north-east one's 22 registers got the clock
  166 ps after the port registers' mean. Each clone now takes the nearest
  net of the register trees of the column it stands in (74 um from the
  north-east clone, 100 um from the north-west one), and the balancing
  delays it to its target. The tree stage reports no clone among the late
  groups; the latest group is 20.8 ps over its target (101 ps in
  top-cts-09).
- The delay buffers of a register group stand at the centre of its loads,
  not at the first load: pclk's leaf had driven the reset synchronizers
  75 um away at 62.9 ps of slew.
- The tile's view holds one arc an output, its late one.
  ``make tile-output-arrivals`` reads early over late arrival at the 208
  timed outputs of the routed tile, one corner a session: lowest 0.808 at
  SS, 0.822 at TT and 0.834 at FF, on ``miss_req_valid`` (tile-arrivals-01).
  The top's SDCs give the view's arcs an early derate of 0.80 in place of
  0.95. With it the tree stage put in 1,011 hold buffers (3,418 in
  top-cts-09).

Stages (top-place-25, top-cts-10, top-grt-22, top-route-09):

.. code-block:: text

    5_3_place       103 s   43,507 cells, as top-place-24
    6_1_tree        231 s   2 clones moved; 477 delay buffers ahead of register groups
    6_3_cts          74 s   setup met, 1,011 hold buffers, 50,979 cells
    7_1_grt         809 s
    7_1_grt_again  2478 s   overflow 0, setup -49.0 ps, hold -5.8 ps, 54,164 cells
    7_2_route      3956 s   21,676 router violations to 0 in 28 passes, 8 threads, 24.4 GB
    7_3_eco          78 s   168 cells to SLVT: setup -43.8 to +25.3 ps; hold -42.2 ps,
                            5 slew and 1 capacitance pins left for sign-off

At global route the worst setup paths were tile 0's ``miss_req_ns[3]`` into
the miss arbiter's SRAM gate enable (-49.0 ps) and
``u_regs.address_q[3]`` into ``acknowledge_read_data[27]`` (-42.4 ps); the
ECO's swaps mended both. The router's tail was long: 5 violations from pass
13 to 16 and one from pass 23 to 27 (62 minutes).

``signoff run signoff/scp_top.toml -j 10 --record`` on this top
(top-signoff-12, about 50 minutes, beside the scan shift and a trial ECO):
SIGNOFF FAIL, 26 checks pass. Setup and output setup now pass at every
corner in both modes (+25.3 ps at SS, tile 4's miss request into its
ready), and so do drc, lvs, ir (0.844% VDD, 0.874% VSS), power
(98.7 mW), routing and macros. Clock slew passes (53.4 ps, 62.9 ps on
top-route-08). What fails:

.. code-block:: text

    slack       hold -40.7 ps at SS on 1 endpoint, -31.0 ps at TT on 2, -27.5 ps at FF on 103,
                in both modes: scan_in[37] -> g_merge[1].u_merge.tile_data[491]_reg/SI the worst
    clocks      port skew 94.0 ps at SS against 53.3 ps on 5 of 4,001 port registers
                (u_regs.address_q[11]_reg/CLK at 0.694 ns, mean 0.600 ns); 166.3 ps before
    electrical  slew: 5 pins at SS, _36666_/A 0.382 ns the worst against 0.32 ns;
                capacitance: _32212_/Y 29.9 fF against 23.0 fF (the AOI21 that drives
                tile 6's completion slice gate enable)

Causes read:

- ``scan_in[37]`` reaches the merge register through an input buffer and two
  long-wire BUFx12, 117 ps at SS; in the ECO's timing the register's late
  clock arrives at 707 ps, and the pin's zero hold budget counts from the
  mean arrival, 560 ps there, which leaves -42.2 ps. Global routing had read the whole top at
  -5.8 ps; the routed wires and the clock's extracted leaf read 36 ps
  worse.
- The port skew left lies in the original capture group: its 18 registers
  stand from x = 145 to 329 um along the north row of the spine on one
  leaf, and ``u_regs.address_q[11]_reg``, 92 um from the gate, is 94 ps
  after the mean.
- The slew and capacitance pins were over after routing (18 slew pins
  before the ECO's swaps) on repair buffers that drive merge inputs.

Own checks on this top: ``make scan-shift-top`` passes (42 chains, 53,521
flops, 1,467 shifts, scan-shift-top-04); ``make check-slvt`` top 0.39%,
cluster 3.81%; ``make check-top-channels`` 9.990 um and no cell in any
channel; ``make check-top-cuts`` 41.5, 41.1, 37.3 and 21.9%.

.. image:: top-route-09.png

Trial: hold and electrical ECO on the routed top (eco-hold-02)
--------------------------------------------------------------

``flow/scripts/eco_hold.tcl``, not a stage of the flow, on a copy of this
top's ``7_3_eco.odb`` with the top's routed settings, four threads and a
5 ps hold margin, then ``final.tcl``. On the extracted wires it ran
``repair_design`` (73 buffers, 7 cells resized; the changed nets were timed
on wire-load estimates, EST-0027) and put in 161 hold cells. With every
other cell locked, 241 cells were new or resized; the wires of the 3,090
nets on them and on the cells beside them were taken off and routed again:
8,595 router violations after the first pass, 218 after the fourth, 62
after the eighth and ninth, one from pass 13 to 29 and none after pass 30 (about 110 minutes
with the extraction, 24.2 GB). An earlier copy running beside it on four
threads was stopped by the kernel for memory.

``signoff run`` with ``--only slack,electrical,clocks`` and a folder of its
own (not a sign-off): every slack item passes, setup +11.1 ps and hold
+19.3 ps at SS, +10.6 ps at TT and +4.2 ps at FF in the functional mode;
port skew is unchanged (94.3 ps). The electrical
limits got worse: 21 slew pins at SS (``_36645_/A`` 0.541 ns) and 4
capacitance pins, against 5 and 1 before. The rerouted nets of the repair
buffers into the completion merges came out longer than the repair had
estimated. So the ECO mends hold on the routed wires, but its electrical
repair needs the routed wires' parasitics on the changed nets, or a second
round on the new extraction, before it goes into the flow.
