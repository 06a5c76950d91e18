top-place-04: the reset fanout to the gated ports
=================================================

This run placed the top with the RTL of this landing at ``CACHE_ENTRIES`` = 8
(tile run tile-place-04), 44-bit scan ports and the chains stitched at the
specification's 1,500 flops. Every chain now has its own pin pair, and the
floorplan check passed on the chains.

What the tools said
-------------------

.. code-block:: text

    -170.5 ps  22 cells  u_core_reset_sync.stage2_n_reg/QN -> stc_ready[5]
    -155.1 ps  14 cells  u_core_reset_sync.stage2_n_reg/QN -> stc_ready[0]
    -144.2 ps  19 cells  u_core_reset_sync.stage2_n_reg/QN -> cap_ready[3]

Diagnosis
---------

One reset synchronizer drove the handshake gates of all 26 edge ports, on
both sides of the 450 um die. The ports keep 536 ps (storage side) or 586 ps
(network side) of the period after their budgets, and a wire of 225 um or more
with the buffering that repair chose, plus the gate, used all of it. The run
before (top-place-03) missed by 34 ps on the same path, so the result depends
on where the placer puts the synchronizer, which is no design.

Fix
---

Each edge port now has its own synchronizer of ``rst_n`` beside its pin (run
top-place-05). A copy that resolves a cycle late still closes its port no
later than the slices behind it reset, which the specification's reset rule
needs.

Not run: clock tree, hold, routing and IR drop.
