top-signoff-05 and flat-02: the top of top-route-03 against sign-off and flat timing
===================================================================================

``signoff run signoff/scp_top.toml -j 4 --record`` on top-route-03 (router's
first pass only, 39,112 router violations), with the tile's recorded run
tile-signoff-04 beside it, and nothing else of size on the machine. The
sign-off process stayed under 16 GB.

Verdicts reached in the first 66 minutes:

.. code-block:: text

    PASS  lock, size, placement, structure, design, grid, equiv
    PASS  rtl          6 of 6, 3098 s
    PASS  parasitics   3 of 3
    PASS  corners      11 of 11
    FAIL  crossings    9 of 11: the pclk chain now ends on request_reg, which
                       the entry for scan_out[41] did not name
    FAIL  lvs          6 of 7: 1,234 shorts (VDD to VSS among them), 0 of 61,140 nets open
    FAIL  electrical   1 of 13: 1,156 pins over the slew limit at SS (worst 1.154 ns),
                       166 drivers over their capacitance limit (worst 121.3 fF of 92.16)
    FAIL  slack        24 of 36
        setup/func/SS         -278.4 ps  scan_in[41] to apb_prdata[12]_reg/SI
        output_setup/func/SS  -373.0 ps  dsc_data[75]_reg/QN to dsc_data[75]; 250 of 1,382
        hold/func/SS          -101.5 ps  g_tile[1].u_stc_pipe.g_slice[1].skid_data[19]_reg to main_data[19]_reg
        setup/func/TT         -106.9 ps  stc_valid[4] to a storage-completion slice's clock-gate enable
        setup/func/FF          -52.8 ps  stc_data[152] to g_tile[4].u_stc_pipe.g_slice[0].main_data[24]_reg
        hold/func/FF          -106.9 ps  the same skid-to-main path; 700 of 28,555 endpoints
        setup/shift/*          passes (the shift mode's constraints mended in an earlier commit)

Routing and drc check the layout in windows, each an OpenROAD or KLayout
session of minutes: after 66 minutes the deck had finished 5 of its
windows and the routing check 2. The run was stopped there, so bench,
coverage, mutants, gatesim, power, ir, clocks, sdc, constrained,
exceptions, routing, drc, levels, goals and record have no verdict for
this top: the top's full sign-off run has still not ended.

Two faults in the top's functional constraints showed here and were
mended after the run:

- Scan pin pair 41, the pclk chain's, was timed against clk, so scan_in[41]
  crossed to the chain's first flop under the clock-to-clock bound, and
  scan_out[41] needed a crossing entry. The pair is now timed against pclk,
  at half its period, and the entry is gone; crossings pass and the
  constraint checks were run again with ``--only`` (see the commit).
- The crossing entry that named the pclk chain's last flop is no longer
  needed for the same reason.

With both mended, ``--only crossings`` on this top passes (10 of 10), and
the early run on the synthesised top (``make early-top``) passes sdc,
constrained and exceptions. The same three checks on the layout were
started with ``--only`` and stopped with the rest, without a verdict.

flat-02
-------

``make flat-timing-func_SS`` and the three other sessions, one at a time
beside the sign-off run, on this top's netlist and parasitics (from
top-signoff-05's layout and parasitics folders) and tile-signoff-04's:

.. code-block:: text

    func SS   setup -374.3 ps (dsc_data[75] output port), hold -101.5 ps; 9 failures
              tile boundary: scan_in[18] to g_tile[4]'s SI -152.7 ps (scan ports
              in the functional mode), g_tile[4] round trip miss_req_ns to
              miss_req_group -77.1 ps
    func FF   setup -206.6 ps, hold -106.9 ps; 3 failures
    shift SS  passes
    shift FF  hold -12.2 ps, g_sram[1] enable_reg to the SRAM's ce_in; 1 failure

Against flat-01 on the top of the first pass, the shift mode's 3.5 ns
misses at every tile boundary are gone (the shift constraints' fault), the
functional setup miss went from -636.4 to -374.3 ps and the hold miss from
-112.7 to -101.5 ps. These ran with the functional constraints before the
scan pair 41 change.
