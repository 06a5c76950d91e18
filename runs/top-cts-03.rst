top-cts-03: the top's H-tree against the early tile views
=========================================================

The top of top-place-08 (placed again without cell padding) got its clock
tree from the project's H-tree stage, then scan restitch and repair, against
the tile's early views (written from the tile repaired at global route, with
placement wire estimates; tile insertion delay 295.9 ps at the slow corner).
The run before it, top-cts-02, padded every cell by one site and stopped when
the legalizer could not place 175 cells after hold repair (DPL-0036); the
top's logic sits in the spine and at the die's edges.

The tree
--------

A trunk from the clock port on the south edge runs up the channel between
columns 1 and 2 to the spine's centre, then to the quarter points, and from
each quarter point one branch buffer to each row drives the two tiles of
that row. Each quarter point also drives a gate tap and a flop tap for each
of its columns, under which the tree builder makes the register trees; each
register group is then delayed to the tiles' register arrival. From the
stage's report (6_cts.tile_clock.txt), in ps:

.. code-block:: text

    slow corner
      tile pins: mean 268.5, spread 1.7
      tile registers: 564.5, the tile pins' mean plus the insertion delay
      SRAM clock pins: 562.6 to 570.6
      clk registers behind clock gates: 12681, mean 569.9, 5% below 556.1, 5% above 583.7
      clk registers without a gate: 302, mean 571.1
    fast corner
      tile pins: mean 175.6, spread 1.4
      clk registers behind clock gates: mean 348.3, 5% below 339.6, 5% above 356.7

One group is 141 ps late: the 128 registers behind
``g_tile[4].u_dsc_pipe.g_slice[1].u_main_gate``, whose gate is far from its
registers.

After repair
------------

.. code-block:: text

    6_cts: wns_ps -300.2  tns_ps -2893.7  hold_wns_ps 0.0
    6_cts: cells 60955  utilization_pct 60.3  slvt_pct 0.7
    -300.2 ps   5 cells  scan_in[41] -> request_write_data[19]_reg/SI
    -135.7 ps   5 cells  dsc_data[598]_reg/QN -> dsc_data[598]
    -135.4 ps   5 cells  dsc_ready[0] -> g_tile[0].u_dsc_pipe.g_slice[1].u_main_gate.u_icg/ENA
     -88.2 ps  13 cells  rst_n -> stc_ready[4]

Hold repair added 11,057 buffers. The worst path is a scan input into the
``pclk`` chain, timed in the flow because the test pins are left free there;
the sign-off modes hold them by case analysis. The next are paths between
ports and the register slices of 4 to 6 cells, whose port budgets count from
the registers' mean clock arrival (constraints, ``at_mean_arrival``); their
wires were not examined in this run.
