top-route-13: the top from a clean checkout, ingress slices reset from their ports' synchronizers
==================================================================================================

``make -k -j3 signoff SIGNOFF_JOBS=12`` in a clean clone with an empty
build folder: the tile (tile-route-11) and every top stage from synthesis
to GDS on the RTL of commit 55aedbd, in which each ingress port's register
slice takes its reset from the port's own synchronizer, then sign-off.
The stages up to the second hold round ran on commit e5ff50a; the third
hold round (commit f3332ab) and everything after it in the same clone,
with ``final.odb`` and ``final.gds`` removed so that they followed it. No
stage's input changed in content between those commits. The fourth hold
round (commit b17bf7d) ran in the same clone after the second sign-off;
the edit to ``eco_hold.tcl`` that it brought only adds a step under a
variable that the first three rounds do not set, so their databases were
kept (re-dated, not rerun).

Stages
------

.. code-block:: text

    1_synth           19 s   31,792 cells (sign-off's count of the netlist)
    4_pdn            148 s
    5_1_global       232 s
    5_3_place        172 s
    6_1_tree         227 s   clk registers behind gates 561.6 to 648.7 ps at SS, mean 575.6
    6_3_cts           75 s   50,857 cells
    7_1_grt          682 s   before repair: setup -78.2 ps, hold -3.7 ps
    7_1_grt_again   2447 s   overflow 0; setup -92.0 ps, hold 0.0 ps, 53,599 cells
    7_2_route       3647 s   21,590 router violations to 0 in 11 passes, 8 threads
    7_3_eco          117 s   setup -64.0 ps on the extraction, 119 cells to SLVT: +27.8 ps;
                             hold -6.3 ps, 14 slew pins left
    7_3_hold1       2475 s   clock ECO moved tile 6's completion slice gate (63.4 ps late);
                             repair_design 81 buffers, 10 resized; 11 midway repeaters;
                             21 hold cells; 2,566 nets routed again, 10,621 to 0
    7_3_hold2       1795 s   from hold 0.0 ps, setup +17.8 ps: 3 cells, 89 nets, 398 to 0
    7_3_hold3       2115 s   shift mode's constraints: from hold -12.0 ps (presetn), 1 hold
                             cell, 16 cells beside it, 43 nets, 295 to 0
    7_3_hold4       2036 s   clock slew at TT: apb_prdata[24]_reg/CLK 62.88 ps, its gate
                             ICGx1 to ICGx2; no hold cell; 10 cells beside it, 27 nets,
                             148 to 0
    8_final           79 s   53,717 cells
    8_gds             13 s

Global route
------------

Setup at global route read -92.0 ps, against -9.9 ps on top-grt-23. The
worst paths run from the register block's address registers
(``u_regs.address_q[9]``) to ``acknowledge_read_data``: the launch clock
read 697.4 ps against 559.2 ps at the capture, 138 ps of skew against the
path, on global routing's estimate of the capture gate's subtree. After
detailed routing the extraction read -64.0 ps, and the setup ECO's SLVT
swaps brought it to +27.8 ps.

Sign-off
--------

First sign-off (top-signoff-15, on the database after 7_3_hold2, stopped
after the slack check): slack failed on one endpoint in shift mode,
``presetn`` to ``u_apb_reset_sync.stage1_n_reg/D``, hold -13.9 ps at SS,
-7.0 ps at TT and -15.9 ps at FF, through one BUFx2 beside the pin; the
other 21,776 shift endpoints and every functional one met. The flow's
repairs use the functional constraints, which give ``rst_n`` and
``presetn`` no hold check (both are asynchronous there), so no stage had
looked at that path. 7_3_hold3 repairs hold once more on the shift mode's
constraints.

Second sign-off (top-signoff-16, ``signoff run signoff/scp_top.toml -j 12``
from the same ``make``, about 47 minutes): SIGNOFF FAIL, 27 checks pass.

- slack: setup +17.2 ps at SS, from ``g_merge[1].u_merge.first_q[0]`` to
  the enable of tile 6's completion slice gate, which the first hold round
  moved; hold +5.2 ps at FF; ``presetn`` into its synchronizer now +17.2 ps
  at FF in shift mode.
- clocks: port skew 38.2 ps at SS, 27.5 ps at TT and 20.8 ps at FF against
  53.3 ps. Slew fails on one pin: 62.88 ps at TT against 60 ps at
  ``apb_prdata[24]_reg/CLK``, in both modes. That register is the only
  load of the APB finish gate's original ICGx1 (``u_apb.u_finish_gate.u_icg``,
  net ``u_apb.finish_clk``) after the flow split the gate by location into
  five parts; the gate stands at (182.5, 203.3) um and the register at
  (152.1, 204.7) um, 30 um of wire on an ICGx1.
- record: ``excepted_endpoints`` reads 451 against the 453 that
  top-signoff-14 recorded on top-route-12; the cause of the change of two
  is not read.
- drc, lvs, ir (0.806% VDD, 0.831% VSS), power (98.45 mW at TT), routing,
  macros, electrical, bench, coverage, mutants and gatesim pass.

Both misses were rows of ``signoff/pending``.

Own checks in the same clone after sign-off, all passing: scan shift of
42 chains and 53,537 flops (scan-shift-top-07), flat timing in both modes
at SS and FF, every tile boundary's setup at SS +31.9 ps or more and hold
at FF +28.8 ps or more, cluster hold +1.5 ps at FF (flat-08), IR of every
instance within 3%, tile 0 the worst at 1.206% VDD (top-ir-07), SLVT
0.43% on the top and 3.76% over the cluster, channels 9.990 um and empty,
SRAM cuts at most 41.4%.

Clock slew round
----------------

No stage before the fourth hold round loads the typical corner, at which
sign-off bounds the slew at every register clock pin (60 ps). The round
reads every register clock pin's slew at TT on its own extraction, in a
session of its own with the typical views, and gives the driver of each
pin over 54 ps the next drive strength of its cell
(``eco_clock_slew.tcl``). The flow's extraction read
``apb_prdata[24]_reg/CLK`` at 62.88 ps, as sign-off's had; the next pins
were the SRAMs' clock pins at 42.8 ps. ``u_apb.u_finish_gate.u_icg``
became an ICGx2, one site wider; legalization, with every other cell
locked, moved it 8.6 um, and the round routed the 27 nets on it and its
ten neighbours again, 148 violations to 0 in four passes. Hold stood at +5.2 ps, over the round's
5 ps margin, so no hold cell was added.

Third sign-off (top-signoff-17, ``signoff run signoff/scp_top.toml -j 12
--record``, about 46 minutes): SIGNOFF PASS, 29 checks.

- clocks: slew 46.18 ps at TT, still at ``apb_prdata[24]_reg/CLK`` (62.88
  ps before); port skew 38.2, 27.5 and 20.8 ps at SS, TT and FF against
  53.3 ps, as before.
- slack: setup +16.9 ps at SS, on the same path as before (+17.2 ps), hold
  +5.2 ps at FF.
- record: written with this run; ``excepted_endpoints`` now reads 451.
- drc, lvs, ir (0.806% VDD, 0.831% VSS), power (98.45 mW at TT), routing,
  macros, electrical, bench, coverage, mutants (30 of 30) and gatesim
  pass.

The two rows of ``signoff/pending`` are removed.

With the release bars (top-release-02, ``signoff run signoff/scp_top.toml
-j 8 --release`` with its own ``--out``, about 65 minutes): SIGNOFF PASS,
30 checks, the record included, every figure equal to top-signoff-17. The
tile's (tile-release-03, on tile-route-11): SIGNOFF PASS, 28 checks.

Own checks in the same clone on this top, all passing, each with its
failing case: scan shift of 42 chains and 53,537 flops, the top's nine
``clk`` chains of 1,059 to 1,075 flops (scan-shift-top-08), with a model
of the ICGx2 beside the ICGx1's; flat timing in both modes at SS and FF,
every tile boundary's setup at SS +34.0 ps or more and hold at FF +27.5 ps
or more, cluster hold +1.5 ps at FF (flat-09); IR of every instance within
3%, tile 0 the worst at 1.206% VDD (top-ir-08); SLVT 0.43% on the top and
3.76% over the cluster; channels 9.990 um and empty; SRAM cuts at most
41.4%; the four-state reset checks. The ECO stage's failing case
(``eco-fails``) still looked for the message of a setup stop that the stage
no longer has; it now expects the stop where the swaps break hold, which
the case reaches (hold +4.3 to -1.2 ps at a 700 ps period). The hand-off
(handoff-06) was built from these databases, and its excerpt rewritten.

Flat timing read the tiles' input hold at FF 0.1 to 1.4 ps lower than
flat-08 on the database before the fourth round, whose only change is the
one gate and its nets; the cause is not read.
