top-place-02: unconstrained completion slices at the top
========================================================

The top RTL of this run had 13,037 flops. The tiles still came from the 88 um
tile, with the chains stitched at 3,000 flops as in top-place-01. Placement
ended at -12.9 ps, again on the reset gating path. The early sign-off run on
the placed top (with a ``[[timing.port]]`` entry for the ports that the
limits leave open) failed one check:

.. code-block:: text

    FAIL  constrained  17 of 19 items passed, 82 s
            fail endpoints/func: 576 endpoints are unconstrained: g_tile[0].u_cqe_pipe.g_slice[0].skid_data[112]_reg/D, ...
            note: 576 register inputs are timed in no mode, by exceptions or case analysis: ...

Diagnosis
---------

576 is 72 bits for each of the eight tiles. The placed tile drives 72 of its
128 ``cqe_data`` outputs from ``TIELOx1_ASAP7_75t_L`` cells (bits 12 to 63,
87 to 95, 112, 117 to 119 and 121 to 127). ``write_timing_model`` gives such
an output no arc and no function, so at the top the completion slices'
registers that take these bits see data with no clock.

Fix
---

``flow/scripts/abstract.tcl`` now traces every tile output through buffers to
its driver and, where that is a tie cell, writes its value into the view
(``function : "0";``). A copy of the view edited by a short script first, then the flow
itself, gave:

.. code-block:: text

    view: 72 outputs tied off
    PASS  constrained  19 of 19 items passed, 80 s
    SIGNOFF PARTIAL scp_top (not signed off): 5 passed; ...

The 576 registers stay in the netlist. Taking those bits as constants in the
top RTL would remove them; that is for the RTL.

================================ =============
figure                           top-place-02
================================ =============
WNS at placement (ps)            -12.9
TNS at placement (ps)            -32.4
cells                            45,827
flops                            13,037
cell area (um2)                  7,691
utilization, with macros         59.0%
================================ =============

Not run: clock tree, hold, routing, IR drop.
