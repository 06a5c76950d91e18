top-signoff-03 and top-signoff-04: the top's full sign-off run stops for memory
==============================================================================

``signoff run signoff/scp_top.toml -j 4 --record`` on top-route-02 (the
dirty top of the first full pass: router's first pass only, 138,544
violations), on this machine of 47 GB.

top-signoff-03 ran beside a tile ECO session whose detailed router took
14 GB; the kernel's out-of-memory killer stopped the sign-off process at
36.8 GB resident, after equiv.

top-signoff-04 ran with only short tile sessions beside it, none over
4 GB. Before it, the structure and crossing entries (signoff/scp_top.toml)
were checked with ``--only structure,crossings`` in a folder of their own,
and the three pending rows that they settle were dropped. The run's
verdicts up to the stop, from its log:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed, 870 s
    PASS  crossings    11 of 11 items passed, 986 s

About 20 minutes in, with the functional mode's slow-corner timing
written and the bench's simulator compiling, the killer stopped the
sign-off process itself at 48.0 GB resident (kernel log: ``Killed process
1520 (python3) ... anon-rss:47993560kB``). The previous session's first
start (top-signoff-01) had been stopped the same way at 40.7 GB. So the
top's full run has not ended on this machine; which check holds the
memory was not found. The routing check alone (``--only routing``)
checks the layout in windows, one OpenROAD session of up to 12 GB each,
and was stopped after 14 minutes without a verdict; the slack check alone
ended in 6 minutes with the sign-off process under 2 GB.

``--only slack`` (its own ``--out``), the same layout, with the shift
mode's constraints since mended (scan ports timed against their chain's
clock only, and the clock-to-clock bound on registers only):

.. code-block:: text

    FAIL  slack        24 of 36 items passed
    setup/func/SS   -642.2 ps  dsc_ready[4] to g_tile[4].u_dsc_pipe.g_slice[1].u_main_gate.u_icg/ENA; 123 endpoints
    output_setup/func/SS  -370.9 ps  dsc_data[96]_reg/QN to dsc_data[96]; 198 endpoints
    hold/func/SS    -105.3 ps  stc_data[154] to g_tile[4].u_stc_pipe.g_slice[0].skid_data[26]_reg/D; 298 endpoints
    hold/func/FF     -75.4 ps  g_tile[4].u_cap_pipe.g_slice[0].main_data[95]_reg/QN to
                               g_tile[4].u_stc_pipe.g_slice[0].skid_data[24]_reg/SI; 1,047 endpoints
    setup/shift/SS  +749.0 ps  (flat timing had read -3,965.5 ps with the old shift constraints)

These figures are of the dirty layout, whose wires cross and short; they
go with the top-route-02 records, and the next top is a new build.
