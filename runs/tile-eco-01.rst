tile-eco-00 and tile-eco-01: the ECO on the converged tile
==========================================================

Sign-off of tile-route-06 (the tile routed to zero violations) left two
misses: setup -49.2 ps on 36 input-port paths from miss_rsp_data to the
miss unit's response register, each through five hold buffers and an
input buffer, and one pin over the slew limit, _40516_/A at 0.3227 ns
against 0.32 ns.

What the flow read first
------------------------

The flow's own final report had read neither miss. Two reasons, found by
timing the routed database in a session of its own:

- Extraction annotates one corner only. The stages that load both corners
  (slow for setup, fast for hold) timed the slow corner with pin loads and
  no wires: the net on _40516_/A read 1.16 fF, against 21.8 fF in
  sign-off's parasitics (a scan-chain wire from beat_data[16]'s QN to the
  next flop's SI). Written once as SPEF and read into each corner, the
  slew read 0.3227 ns, as sign-off's.
- The port budgets count from the register at the clock's mean arrival
  (``at_mean_arrival`` in the constraints). Read before the parasitics,
  that register's clock came 16.3 ps earlier than with them, and every
  input-port path read 16 ps better. Read after them, the flow's setup
  slack on miss_rsp_data[43] was -49.0 ps, against sign-off's -49.2.

The final stage, the tile's timing views and the ECO now extract first,
read the SPEF into each corner, and read the constraints after it, with
the cuts' resistances that sign-off's extraction takes.

The hold buffers on those paths are not needed at sign-off's fast corner,
where their endpoints keep 113 ps of hold slack.

tile-eco-00
-----------

A first ECO resized cells, inserted buffers and repaired hold on the routed
database (repair_design, repair_timing), legalized only the new and resized
cells, and removed the wires of the nets that changed. Incremental global
routing ran for over 15 minutes without an end; with congestion allowed it
ended, and left 91 nets to route, but the detailed router counted 518,395
violations by the middle of its first pass, in one part of the tile. Both
attempts were stopped.

tile-eco-01
-----------

The ECO stage (``make tile-eco``, flow/scripts/eco.tcl and eco_apply.tcl)
changes no wire: every LVT cell on the data part of a path within 25 ps
of the setup limit, and the driver of each net over its slew limit, takes
its SLVT flavour, whose abstract is the same. repair_timing's own swap
move crashed in the global router's database callback (SIGSEGV in
addDirtyNet), so the stage swaps by script. Extraction in that session
also rewrote every net's wire encoding, and a GDS streamed from that
database lost six short M2 segments (lvs: gds/wires), so the swaps are
written to a list and made on the routed database in a second session.

.. code-block:: text

    before   setup_wns_ps -49.0   setup_tns_ps -573.7   hold_wns_ps 4.3   slew_violations 1
    after    setup_wns_ps   3.3   setup_tns_ps    0.0   hold_wns_ps 4.3   slew_violations 0
    672 cells to SLVT: 90 BUFx2, 63 INVx1, 61 AND2x2, 59 OA222x2, 59 AO21x1, 44 OR3x1, ...

The tile's SLVT share went from 0.54% to 2.8% of its cells (the final
report of tile-eco-01), against at most 25%.

Sign-off
--------

``signoff run signoff/scp_tile.toml -j 4 --record`` on the tile after the
ECO (tile-signoff-04):

.. code-block:: text

    SIGNOFF PASS scp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    setup/func/SS    +3.1 ps   dsc_ready to dsc_data[125]_reg/D
    setup/func/FF  +106.3 ps
    hold/func/FF     +4.3 ps   u_scoreboard.g_entry[12].entry_outstanding[11]_reg/QN to
                               u_scoreboard.g_entry[7].entry_issued[6]_reg/SI
    setup/shift/SS +3129.8 ps
    slew/func/SS   0 pins over; worst _40511_/A 0.3116 ns (at most 0.32)
    power          7.144 mW, workload run, mode func, corner TT
    ir             VDD 0.213 %, VSS 0.241 % (at most 0.8) from the 17 M6 pin shapes of each rail
    drc            258 rules, clean on the 36 of 100 windows that the deck ran on
    lvs            7 of 7; coverage 100 % of lines and branches; mutants 100 %

The miss_rsp_data paths now keep more than the 3.1 ps of the worst path,
which is a descriptor output register fed from dsc_ready. Hold at the fast
corner keeps 4.3 ps, the same as before the ECO, on a scan path inside the
scoreboard; flat timing at the top can read a few picoseconds less than
the tile alone, which this margin may not cover.
