top-place-05: synthesis merged the port reset synchronizers
===========================================================

The top was placed with a reset synchronizer for each edge port
(top-place-04's fix).

What the tools said
-------------------

.. code-block:: text

    -31.3 ps  11 cells  g_egress_reset[0].u_egress_reset_sync.stage2_n_reg/QN -> stc_ready[4]
    -24.3 ps  11 cells  g_egress_reset[0].u_egress_reset_sync.stage2_n_reg/QN -> stc_ready[0]
      1.4 ps  11 cells  g_egress_reset[0].u_egress_reset_sync.stage2_n_reg/QN -> cap_ready[4]

Diagnosis
---------

Every path starts at the same flop. The 18 synchronizers sample the same pin
on the same clock, so Yosys's ``opt_merge`` kept one of them and fed every
port from it, which is the structure of top-place-04 again. The slack is
better only because that flop landed nearer the middle of the die.

Fix
---

Synthesis marks the flops of every synchronizer ``keep`` before flattening
(``flow/scripts/synth.tcl``), so that equal synchronizers stay apart. The
result is run top-place-06.

============================  =============  =============
figure                        top-place-04   top-place-05
============================  =============  =============
WNS at placement (ps)         -170.5         -31.3
TNS at placement (ps)         -1,691.4       -55.6
cells                         45,956         45,911
scan flops                    13,037         13,037
utilization, with macros      59.1%          59.1%
============================  =============  =============

Not run: clock tree, hold, routing and IR drop. ``signoff run --early`` on
this database ended PARTIAL with lock, placement, exceptions, constrained and
sdc passed.
