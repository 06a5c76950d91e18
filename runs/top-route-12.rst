top-route-12: clock ECO in the routed hold rounds, port skew met
================================================================

Flow of commit 0185840 on the top's databases of top-route-11: the
floorplan, placement, tree, global route, detailed route and setup ECO
(``7_3_eco.odb``) are top-route-11's, unchanged; the two hold and
electrical ECO rounds, the final stage and the GDS were run again with the
clock ECO (``flow/scripts/eco_clock.tcl``), twelve threads for the rounds.

Cause read on top-route-11
--------------------------

Sign-off's SS extraction of top-route-11 (top-signoff-13) was read with
the timer, every register on ``clk`` with its first clock gate: the mean of
the top's registers is 548 ps (sign-off's port-register mean, 548.4 ps),
and tile 6's completion slice gate's 128 registers lie at 640 to 650 ps,
among them the two port registers ``g_merge[1].u_merge.tile_data[366]``
and ``[491]``. Two causes add:

- The tree stage delays each register tap as a whole until the latest
  tenth of its groups meets the tiles' registers; the last tenth stays
  late. That gate's group was 30.7 ps over its target at the tree stage
  (``6_cts.tile_clock.txt``), the latest on column 2's gate tap.
- Its clock pin hangs on a long-wire buffer's net (``net29805``) with 11
  loads over 50 um, which the extraction reads at 73.8 ps for that stage
  (43 ps of slew early, 98 ps late) against 38.1 ps on the tree stage's
  estimate; the next level below the gate reads 10 ps slower as well.
  The counter gates of tiles 6 and 7 below the same net were 71 and 75 ps
  late, but hold no port register.

The clock ECO
-------------

Each hold round, on its own extraction, groups every register on ``clk``
by its first clock gate. A group whose mean arrival at SS is more than
45 ps after the mean of the top's registers has its gate fed by a BUFx12
of its own, beside the driver of a net higher on the same tree (up to the
register tap's net): the net whose predicted arrival brings the group
nearest the mean, within 45 ps either way, and takes no more of the setup
slack into the group and the gate's enable than the 25 ps margin leaves.
The prediction is the driver's arrival on the extraction plus the
buffer's and the wire's delay for the distance (24 ps + 0.6 ps/fF, and
the platform's M5 resistance and capacitance). A buffer left with no load
is removed; the nets that change are routed again in the round's route.
Hold repair in the same round sees the new arrivals.

Round 1 (report ``7_3_hold1.clock.txt``), against a mean of 548.6 ps:

.. code-block:: text

    group                                          regs   over  predicted  read after round 1
    g_tile[6] completion slice, main gate           128   99.8      -10.5       -4.6
    g_tile[7] completion slice, main gate           128   53.6      +12.4      +32.1
    g_tile[7] completion slice, skid gate           128   52.5      +11.1      +30.3
    tile 7 counter gate [5]                          32   75.2       -4.9       +9.4
    tile 6 counter gate [5]                          32   70.8       -5.2       +8.7
    register block capture gate, part 1               2   56.0       -24.5      -13.2

"read after round 1" is the group's mean over the top's mean (545.5 ps) on
round 2's extraction of round 1's database. The prediction was within
6 ps on the longest feed (99 um) and 20 ps optimistic on the 40 um feeds
from the long-wire buffer above. Seven group delay buffers were left with
no load and removed.

Round 2 (``7_3_hold2.clock.txt``) moved tile 2's completion slice main
gate, 50.0 ps late on round 1's extraction (its worst register 72.8 ps,
no port register among them), to ``clknet_0_clk_gates_2`` (predicted
-57.7 ps); no later extraction reads it before sign-off.

Side effect: the register block's decode gate shares the long-wire net
that the moved gates left, and it was not moved, since the setup slack
into its registers was the design's worst (25.0 ps). With the net's load
lighter, its registers are clocked earlier, and setup at SS went from
25.0 ps to 14.4 ps on the round's extraction (sign-off: +11.4 ps, from
+26.1 ps), address decode to read data.

Stages
------

.. code-block:: text

    7_3_hold1  3301 s  before: hold -20.1 ps, setup +25.0 ps; 6 gates moved; repair_design
                       84 buffers, 8 resized; 6 midway repeaters; 28 hold cells; 132 cells
                       new or resized, 1,426 beside them, 2,808 nets routed again; router
                       12,178 to 0 in 22 passes
    7_3_hold2  2531 s  before: hold +2.0 ps, setup +14.4 ps; 1 gate moved; 3 buffers;
                       5 hold cells; 9 cells new or resized, 125 beside them, 280 nets;
                       router 1,432 to 0 in 12 passes
    8_final      76 s  53,782 cells
    8_gds        12 s

Sign-off (top-signoff-14)
-------------------------

``signoff run signoff/scp_top.toml -j 12 --record``, about 32 minutes:
28 checks pass, clocks fails only on its pending row for port skew, which
now has nothing under it (removed). Port skew on ``clk`` is 34.5 ps at SS,
23.4 ps at TT and 17.4 ps at FF against 53.3 ps, the worst
``g_merge[1].u_merge.tile_data[491]_reg`` (91.4, 73.2 and 63.3 ps on
top-route-11). Setup +11.4 ps at SS, output setup +36.7 ps, hold +6.7 ps
at FF, no slew or capacitance pin over its limit, clock slew 43.9 ps at
TT, drc, lvs, ir (0.836% VDD, 0.935% VSS), power 98.2 mW, routing and
macros pass.

With the pending list empty, ``signoff run signoff/scp_top.toml -j 12
--release`` in its own folder (top-release-01, about 45 minutes beside the
hand-off) gives SIGNOFF PASS, 30 checks, with the same figures.

Own checks on this top: scan shift of 42 chains and 53,521 flops passes
(scan-shift-top-06); SLVT 0.47% of the top's cells, 3.83% of the cluster;
the channels are 9.990 um and hold no cell; the SRAM cuts are unchanged
(global route of top-route-11); ``make ir-instances`` puts every instance
within 3%, tile 0 the worst at 1.205% VDD (top-ir-06); flat timing passes
in all four sessions, cluster setup +11.4 ps at SS and hold +1.7 ps at FF,
every tile boundary +42.0 ps of setup at SS and +21.8 ps of hold at FF or
more (flat-07).

The routed top (``make top-final-image``):

.. image:: top-route-12.png
