Mannikin-SCP design review
==========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it by reading and arithmetic,
and only faults that could be shown were reported. A second review of the
plan followed on the same terms. The table keeps every fault found, the fix
now in the plan and the specification, and the test or run that covers it.

First review
------------

====  ========  ================================================  ================================================  ==============================================
id    severity  failing case                                      fix                                               covered by
====  ========  ================================================  ================================================  ==============================================
R1    high      A command spanning more extents than the cache    Lookup resolves only the covered run from the     tile bench run ``span16``; pipeline
                holds hangs its tile: with 12 entries, a read     current block, the splitter issues it, and the    model (Mannikin-SCP protocol models)
                over all 16 extents of 256 blocks evicts extent   rest goes back to lookup. Entries of a run in
                0 on the 13th install and misses on block 0       flight are never victims.
                forever.
R2    high      Stale extents after an invalidate is              Update-begin, invalidate, acknowledge, window     message and pipeline models; top bench run
                acknowledged: (a) installed from a response       writes, update-end. Fetches of a namespace under  ``update``; tile bench run
                that came before the invalidate, (b) issued by    update are held. An invalidate restarts a miss    ``invalidate``
                a long run after the acknowledge, (c) groups      and drops an extent not yet installed, and a
                read from two table versions, (d) a window        clear wins over an install. The acknowledge
                write acknowledged before its SRAM access.        waits for the runs looked up before it. Window
                                                                  accesses hold ``apb_pready`` until their SRAM
                                                                  access is done.
R3    high      Storage completions cross a core reset: a late    ``stc_ready`` at tile and top, low only in        tile bench run ``reset``; top bench run
                completion of an old tag is counted for the new   reset, and at the top also while the slices are   ``core_reset``
                command on that tag after the reset.              full in the first edges after it. The back end
                                                                  shares the core reset. The scoreboard drops
                                                                  completions for a free tag or with excess
                                                                  credits.
R4    medium    Handshake outputs lag an asynchronous reset by    The top gates its handshake outputs with the      top bench run ``core_reset``
                up to a cycle, so a beat is taken while in        synchronized core reset. Since the second
                reset.                                            review (S4) the assertion is synchronized too.
R5    high      The tile outline was sized on netlist area: the   Outline from a trial that has been placed, had    run tile-cts-04 (60.6% after the tree and
                tree, repair and taps add 8 to 24%, so the        its tree built and been repaired: about           repair); the utilization check on the
                routed tile would be at 67 to 77%.                7,700 um2, 88 by 88 um.                           routed tile
R6    medium    Two of four SRAMs could not face the arbiter:     Two facing groups, each an MY macro, a logic      top global route with no overflow
                stacked pairs need 168 um, and side by side the   column of about 20 um and an R0 macro.            (top-grt-23) and detailed route to zero
                outer macro's pins face the inner's back.                                                           violations (top-route-13)
R7    medium    Tile clock pins were not equidistant from the     H-tree with branches at the spine's quarter       top clock tree report; flat timing
                root: 109 um to inner columns and 201 um to       points, every branch 354 um.
                outer ones, about 50 ps of skew at SS.
R8    medium    SRAM power was counted twice: the Liberty         1.35 mW added to each SRAM instance, with its     top power report
                already gives 2.65 mW, so adding 4 mW made 6.65.  clock never gated.
R9    medium    No report gives the static drop for each rail     A script on sign-off's node voltages of both      ``make signoff``, seen to fail once on a
                of every instance at 1.25 times peak power.       levels reports VDD and VSS of all eight tiles     doctored voltage file
                                                                  and the top against 3%.
====  ========  ================================================  ================================================  ==============================================

Second review
-------------

====  ========  ================================================  ================================================  ==============================================
id    severity  failing case                                      fix                                               covered by
====  ========  ================================================  ================================================  ==============================================
S1    high      A run looked up but not yet in the splitter can   An entry is held from the lookup of its run       tile bench runs ``victim`` and
                lose its entry: command B's run waits behind A's  until the run's last descriptor is handed over.   ``invalidate``; pipeline model
                stalled run, and C's install overwrites B's       The acknowledge waits for every earlier run of
                entry, so B issues with C's target. Likewise an   the namespace in any stage.
                invalidate acknowledged with the splitter empty
                lets a run in the ordering stage issue old
                descriptors after the acknowledge.
S2    high      A command that runs out of mapped blocks after    On a failed miss the entry is marked as having    tile bench run ``misses``
                issuing descriptors either hangs (no last         no more descriptors, with the range status. It
                descriptor ever comes) or frees its tag with a    completes and frees its tag only when the
                transfer outstanding, so the old completion is    transfers already issued are back.
                counted for the next command on that tag.
S3    high      A restarted miss takes the old fetch's            After an invalidate, the tile receives and        tile bench run ``invalidate``; message model
                remaining response beats: the tile restarts at    discards every remaining beat of an accepted
                group 0 and installs an old extent after its      fetch before it makes the restarted request.
                acknowledge, because a response carries no        The acknowledge does not wait for this.
                group or request identity.
S4    medium    An asynchronously asserted core reset drops       Every reset synchronizer synchronizes assertion   top bench runs ``core_reset`` and
                ``cqe_valid`` and ``cap_ready`` inside the        as well as release. Each ingress port's gating    ``reset_skew`` (make bench-top-reset-skew);
                network side's setup window, and reaches the      and its slice's reset come from the port's own    timing of the reset paths in the ``func`` mode
                synchronous-reset flops untimed.                  synchronizer, so the port opens no earlier than
                                                                  the slice leaves reset.
====  ========  ================================================  ================================================  ==============================================

Checked and found sound: the channel and spine routing capacity, the port
budgets and the 35/65 boundary split at SS with OCV, the SRAM read path, the
miss-response broadcast, the ingress bandwidth, the six-cycle hit pipeline,
the merge rate, the IR split arithmetic and the scan chain lengths.

The top's clock tree report has run (top-cts-04: the eight tile clock pins
within 1.3 ps of each other at SS), and flat timing (R7) has run on the
final, signed-off databases of both levels: every tile boundary meets setup
and hold in both modes at SS and FF (flat-09 on top-route-13 and
tile-route-11). The per-instance IR table (R9) ran on the first full pass's
top (top-ir-01) and on the signed-off top (top-ir-08), every instance within
3% both times.

Review after the first full pass
--------------------------------

The first full pass signed off the tile and routed the top to 7,912 router
violations from 10,369 global-route overflow (run records top-route-03 and
top-route-04). The floorplan and outline changes that followed (plan,
Changes after the first full pass) were reviewed on the same terms.

====  ========  ================================================  ================================================  ==============================================
id    severity  failing case                                      fix                                               covered by
====  ========  ================================================  ================================================  ==============================================
A1    high      Moving the SRAM groups east does not clear the    The top routes over the tiles on M6 between the   top global route with zero overflow and the
                cut through them by itself. Over an SRAM only     tile's own M6 straps: the tile's abstract         crossing count on its guides at each SRAM
                M6 passes, so a cut through one holds about       blocks M1 to M5 and carries on M6 only its        cut (``make check-top-cuts``); detailed
                2,190 horizontal tracks at the flow's             supply straps, which adds about 1,070 tracks a    route to zero violations; the top's drc,
                adjustments, not 2,600, and with the table's      tile row. Each cut must stay at or below 60% of   lvs and macros checks on the new abstract
                own nets added to the streams the cuts carry      its tracks. If overflow remains, the die grows
                1,657 to 1,847 nets, 76 to 84% of them.           one bump pitch to 450 by 350 um.
A2    medium    The first outline sized from 62% sat on the       A core of 323 rows, 87.21 um square (die          tile rebuilt at the new outline to SIGNOFF
                utilization check's ceiling: an 89.1 um die       89.37 um), reads 61.6% on today's cells with      PASS; the utilization check on the routed
                snaps to a core of 86.94 um, where today's        about 100 um2 of room before 63%. The die area    tile, with a failing case at an outline too
                4,687 um2 of cells read 62.01%, and repair at     goal is 7,990 um2, and the utilization check      large
                global route alone had added 11 um2.              holds the routed tile within one point of 62%
                                                                  on both sides.
====  ========  ================================================  ================================================  ==============================================

Where the coverings stand: for A2, the tile at the new outline is signed
off (tile-signoff-05 on tile-route-09, 61.43% by the utilization check,
whose too-large outline case fails at 54.34%; rebuilt from a clean
checkout, tile-signoff-07 and tile-signoff-09). For A1, the global route
of the final top on that tile's views has no overflow with every SRAM cut
at 41.4% of its tracks or less (top-route-13), and the top routes to zero
router violations, with every check of sign-off passing on it, the release
bars included (top-release-02).
