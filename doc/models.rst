Mannikin-SCP protocol models
============================

Two Murphi models check the extent-table coherence of Mannikin-SCP before the
RTL of the lookup path is written. The message model follows the table update
between the register block, the miss arbiter and two tiles. The pipeline model
follows one tile's lookup, ordering stage, splitter, miss unit, cache and
scoreboard, one clock edge at a time. Both are checked with rumur (Debian
package ``rumur``). Neither runs in CI.

Running the models
------------------

The make fragment ``model/model.mk`` generates each verifier with four
threads, compiles it with ``cc -std=c11 -O2 -mcx16`` and writes everything
under ``build/model``.

=====================  ==========================================================
target                 result
=====================  ==========================================================
``make model``         both models with every fix in, each must end with no error
``make model-faults``  thirteen runs, each with one fix switched off by a Murphi
                       constant, each must end with the violation named for it
=====================  ==========================================================

A fault run that finds nothing fails, so the checks are seen to work. Deadlock
is checked by a liveness property in each model: from every reachable state, a
state in which all work is finished can be reached. This finds deadlocks and
livelocks that no input sequence escapes. It does not show that the round
robin arbiters take the way out, only that one exists. Rumur's own deadlock
check is off, because it would report the finished state itself.

Message model of the table update
---------------------------------

``model/table_protocol.m`` holds the register block, the miss arbiter with the
extent table, and two tiles. There is one namespace, its table has two groups,
and every command reads the same block b. The host makes two updates. Block b
lies in group 1 of the table before the first update, in group 0 after it, and
in group 1 again after the second, so a scan that reads the two groups from
different versions finds no extent. Every extent carries the number of the
update that wrote it, which is how the checks tell old from new.

The register block writes update-begin, which marks the namespace as under
update and sends an invalidate to each tile. It takes the two acknowledges,
makes one window write for each group in either order, and writes update-end.
A window write reaches the SRAM in a later step, and the next window write
waits for it. The arbiter accepts a tile's level request unless the namespace
is under update, reads the group in that step, and answers with four beats to
that tile only. Responses to different tiles may overlap.

Each tile has a miss unit (request, accepted fetch, discard, extent waiting to
be installed), a cache of one entry and two commands, looked up and issued in
order. A hit makes a run of one descriptor. An invalidate clears the cache,
restarts a miss at group 0 (an accepted fetch first has its remaining beats
discarded), drops an extent not yet installed, and marks the runs already
looked up. The tile acknowledges when no marked run is left.

==================================  ==================================================
check                               how it is made
==================================  ==================================================
no old extent installed after       each install compares the extent's update with
the tile's acknowledge              the last update the tile acknowledged
no descriptor from an old extent    the same compare at each descriptor
after the acknowledge
no old extent cached after the      invariant over both caches
acknowledge
no range status for a mapped block  error when a scan of both groups finds no extent
responses belong to requests        error for a beat at a miss unit that is neither
                                    fetching nor discarding, for a response to a
                                    group that was not requested, and for a request
                                    accepted while the tile's last response still has
                                    beats to come
messages expected                   error for an invalidate while the tile owes an
                                    acknowledge, and for an acknowledge the register
                                    block is not waiting for
deadlock                            liveness: every command done, every fetch
                                    answered, both updates ended
==================================  ==================================================

The model leaves out several namespaces and updates of two namespaces at once,
window reads, the APB clock crossing, resets, and the length of a run (one
descriptor). Lookup and install timing are left to the pipeline model.

Pipeline model of the tile
--------------------------

``model/tile_pipeline.m`` has one rule, a rising ``clk`` edge, whose inputs
are chosen freely at every edge: a decoded command, ``dsc_ready``, the end of
the outstanding fetch, the invalidate, update-end, and one storage completion
of one credit. The stages are the decode slot, lookup, the ordering stage and
the splitter. Lookup stands for the lookup-path register and the compare
together (edges E2 and E3 of the Mannikin-SCP implementation plan, Hit
pipeline). It compares every entry with the rest of the command from its
current block. If the current block is covered, the run (the chain of entries
without a gap, up to the command's last block) and the hit entries go to the
ordering stage. Otherwise the miss unit fetches the
block and the command stays in lookup. The splitter issues one descriptor a
cycle while ``dsc_ready`` is high, reading the entry's extent at that edge.
When a run ends before its command, the command waits in the splitter with
its next block until lookup is free, and then goes back to lookup ahead of any
new command.

A fetched extent is installed at the first edge at which an entry is not held,
into the first such entry from the round-robin pointer. Entries are held from
the edge at which a run enters the ordering stage (all its hit entries) until
its last descriptor is handed over (the run's entries). A lookup in the cycle
of an install sees the contents before the edge and looks up again at the
next one. An invalidate clears the valid bits (a clear wins over an install in
the same cycle), restarts the fetch, and marks the runs in the ordering stage
and the splitter, including one that enters the ordering stage at that edge.
The acknowledge follows when no marked run is left. Fetches are held from the
invalidate until update-end, and afterwards they return the new mapping.

The scoreboard counts descriptors issued and credits returned for each
command. A command is done when no more descriptors will come (last run
issued, fetch past the last extent, or decode failure) and every credit is
back. Done commands leave as completion entries in submission order within
their queue, one a cycle.

==========================  ===================================================
size                        value
==========================  ===================================================
cache entries               2
extents                     3, extent e covers block e only, block 3 is mapped
                            by none
commands                    3, arriving at any edge, each of one of five kinds
queues                      2, a symmetric type
command kinds               block 0, block 1, blocks 0 to 2 (more extents than
                            the cache holds, design review R1), blocks 2 and 3
                            (runs past the last extent), decode failure
invalidates                 at most one, at any edge
==========================  ===================================================

==================================  ==================================================
check                               how it is made
==================================  ==================================================
a descriptor never uses an entry    at each descriptor, the entry must hold the extent
overwritten after its lookup        and mapping the lookup saw
no old-mapping descriptor after     at each descriptor after the acknowledge
the acknowledge
no old-mapping entry valid after    invariant
the acknowledge
completion entries in submission    each entry is compared with a count of the entries
order per queue                     released from its queue
no completion entry with            at each completion entry
transfers outstanding
the fetch serves the command in     invariant
lookup
deadlock                            liveness: every command completes and the update
                                    ends
==================================  ==================================================

The model leaves out the 32-block cut (every extent is one block long, so a
run of two extents is two descriptors), the group scan and the four beats of a
fetch (the message model has them), capsule assembly and decode timing, tag
reuse, completions of several credits, bad completions, ``cqe_ready`` low,
more than one namespace, and reset. The first version let each command be any
of nine block ranges or a decode failure. It explored 9.2 million states in
632 s without a violation, but its liveness proof had 7.4 million states left
when it was stopped after 31 minutes. The ranges were then cut to the four
above, which keep every case the checks need, and the queue was made a
symmetric type.

Decisions for the specification
-------------------------------

The models had to decide the following. The interface specification is
silent or open on each, except where noted.

1. At most two commands are in lookup, the ordering stage and the splitter
   together, counting a command whose remainder waits in the splitter to go
   back to lookup. A remainder goes back to lookup ahead of a new command. The
   specification says only that the rest of a command goes back to lookup.
   Without the limit the tile deadlocks (counterexample ``lookup-unlimited``).
   At the peak workload (commands of at most four descriptors, a capsule every
   four cycles) a command spends at most four cycles in the splitter, so by
   our count no more than two commands are in these stages at once and the
   limit costs neither rate nor hit latency. The models do not measure this.
2. With that limit, an install is never made while a run is in the ordering
   stage, so the hold there never changes a victim. The run with the hold
   switched off passes with the same state count. The hold stays in the design
   as the Mannikin-SCP implementation plan states it, so the case of
   Mannikin-SCP design review S1 is covered by both.
3. A lookup in the same cycle as ``inv_valid`` sees the old contents and
   counts as looked up before the invalidate, so ``inv_ack`` waits for its run.
4. ``inv_ack`` waits only for runs. It never waits for a restarted miss or
   for discarded beats, because the fetch of a namespace under update is held
   until update-end, which needs every acknowledge (counterexample
   ``ack-waits-for-miss``). The specification implies this, and it should say
   so.
5. When every entry is held, the install waits and the fetched extent stays in
   the miss unit. An invalidate drops it and restarts the miss.
6. The clear of an invalidate resets only the valid bit. A run already looked
   up goes on reading its entries' target and base, and those entries become
   victims only after its last descriptor.
7. The victim pointer is entry 0 after reset and moves to the entry after each
   victim. Invalid entries are not preferred. The victim is chosen on the
   holds registered before the edge, so the entries of a run whose last
   descriptor is handed over at that edge are still held.
8. Runs of different commands interleave at run boundaries. A remainder is
   looked up after the commands already in lookup, so descriptors of a later
   command can come between two runs of an earlier one.
9. Responses to different tiles may overlap on the response bus. A tile sees
   only beats with its own ``miss_rsp_valid``, and the models need nothing
   more than the four beats to each accepted request.

Already in the specification and confirmed by the fault runs: the arbiter
holds fetches of a namespace under update, a window write holds
``apb_pready`` until its SRAM access, an extent fetched but not installed is
dropped, old beats are discarded before the restarted request, a clear wins
over an install, a command stopped by the range status completes only when
its issued transfers are back, and a command that fails decode completes in
its queue's order.

Runs
----

All runs used four threads. Times are rumur's own figures. With generation
and compilation, ``make model`` took 2 min 3 s of wall time and ``make
model-faults`` 3 min 40 s when run apart. Run together from an empty
``build/model`` they took 5 min 34 s.

==================================================  ==========  ============  ========  ========
run of the final models                             states      rules fired   time      result
==================================================  ==========  ============  ========  ========
``table_protocol``                                  32,192      123,421       1 s       pass
``tile_pipeline``                                   598,805     5,384,112     113 s     pass
``tile_pipeline``, two earlier runs                 598,805     5,384,112     105 s,    pass
                                                                              114 s
``table_protocol``, 3 commands a tile, 3 updates    277,110     1,175,784     7 s       pass
``tile_pipeline``, hold from lookup off             598,805     5,384,112     109 s     pass
==================================================  ==========  ============  ========  ========

The fault runs stop at the first violation, so their state counts depend on
thread timing. The table gives the last run, and the run before it saw the
same violations with 183 to 24,346 states in the safety runs. The violation
is rumur's message.

============================  ==================================  =========  ======  ========================================================
fault run                     setting                             states     time    violation
============================  ==================================  =========  ======  ========================================================
``fetch-not-held``            ``HOLD_FETCHES`` 0                  2,568      0 s     old extent installed after the acknowledge
``window-write-early``        ``WAIT_WINDOW_WRITE`` 0             7,983      0 s     LBA out of range for a mapped block
``fetched-extent-kept``       ``DROP_FETCHED_EXTENT`` 0           1,124      0 s     old extent installed after the acknowledge
``old-beats-taken``           ``DISCARD_OLD_BEATS`` 0             380        0 s     response beat not expected by the miss unit
``ack-before-runs``           ``ACK_WAITS_FOR_RUNS`` 0            3,729      0 s     descriptor from an old extent after the acknowledge
``ack-waits-for-miss``        ``ACK_IGNORES_MISS`` 0              9,368      0 s     liveness property violated
``lookup-unlimited``          ``LOOKUP_LIMIT`` 3                  617,285    130 s   liveness property violated
``entry-not-held``            ``HOLD_FROM_LOOKUP`` 0 and          4,643      0 s     descriptor from an entry overwritten after its lookup
                              ``LOOKUP_LIMIT`` 3
``ack-before-ordering``       ``ACK_WAITS_FOR_ORDER`` 0           1,068      0 s     descriptor from the old mapping after the acknowledge
``install-wins``              ``CLEAR_WINS`` 0                    678        0 s     invariant "no old-mapping entry valid after the acknowledge" failed
``failed-miss-frees-tag``     ``FAILED_MISS_WAITS`` 0             8,264      0 s     completion entry sent with transfers outstanding
``reject-out-of-order``       ``REJECTS_IN_ORDER`` 0              280        0 s     completion entry out of submission order in its queue
``whole-command-lookup``      ``RUN_LOOKUP`` 0                    64,585     28 s    liveness property violated
============================  ==================================  =========  ======  ========================================================

With every fix in, neither model found a counterexample, in any version.

Earlier versions of the models were run while they were written. The
differences are small, but the figures are kept here.

=================================================  =============  =========  =====================================================
run                                                states         time       result
=================================================  =============  =========  =====================================================
message model, one response bus for both tiles     16,370         0 s        pass
the same with 3 commands a tile and 3 updates      106,818        2 s        pass
the same with 2 beats a response                   10,204         0 s        pass
its six fault runs                                 130 to 8,026   0 s        each the violation expected
pipeline model, nine block ranges                  9.2 million    632 s      no violation, liveness proof stopped after 31 minutes
pipeline model, five kinds, queue a plain range    1,195,405      212 s      pass
pipeline model, victim on holds after the edge     597,704        111 s      pass
the same with hold from lookup off                 597,704        120 s      pass
its fault run for the return path                  616,184        129 s      liveness property violated
its fault run for R1                               64,545         30 s       liveness property violated
its five other fault runs                          151 to 5,683   0 s        each the violation expected
=================================================  =============  =========  =====================================================

Counterexamples as bench tests
------------------------------

Each fault run's trace is written below as a test for the tile or top bench.
In the tile tests the bench plays the miss arbiter: it answers each accepted
request with four beats, and while a namespace is under update it keeps
``miss_req_ready`` low. The old and new extents of block b differ in target
and base, so every descriptor shows which one it came from.

``fetch-not-held`` (top bench). The old table maps block b of namespace n in
group 1, the new one in group 0. Tile 1 has a run of n in its splitter with
its ``dsc_ready`` held low, so its acknowledge is late. The host writes
``UPDATE_BEGIN`` n, and after tile 0's ``inv_ack`` tile 0 gets a read of b.
Then ``dsc_ready`` of tile 1 is released and the host finishes the update.
Tile 0's descriptor for b must come after ``UPDATE_END`` and carry the new
extent.

``window-write-early`` (top bench). Two updates of n in a row. The second
moves b from group 0 to group 1, writes group 0 first and group 1 last, and
writes ``UPDATE_END`` as soon as the last ``WINDOW_COMMAND`` ends, while
other tiles keep the arbiter busy with misses of other namespaces. A read of b
waits in a tile during the update. Every window write must end only after its
SRAM write, and the read of b must complete with success from the new
extent, never with the range status.

``fetched-extent-kept`` and ``install-wins`` (tile bench). A read of b
misses, and the bench answers group 0 with the old extent of b. ``inv_valid``
for n comes at one offset from the cycle of the fourth beat to four cycles
after it, one test for each offset, so one of them meets the install. The
bench answers the restarted group 0 request only some cycles after
``inv_ack``, with the new extent. Every descriptor after ``inv_ack`` must
carry the new extent, and a group 0 request must follow the invalidate.

``old-beats-taken`` (tile bench). A miss of n is accepted. The bench sends
beat 0, then ``inv_valid`` for n, then beats 1 to 3 with gaps of five cycles.
``miss_req_valid`` must not rise again before the last old beat, the next
request must be group 0, and no descriptor may carry an extent from the old
beats.

``ack-before-runs`` (tile bench). A read of n that hits and makes four
descriptors. ``dsc_ready`` goes low after the first descriptor, ``inv_valid``
for n follows, and ``dsc_ready`` stays low for 20 cycles. ``inv_ack`` must come
only after the run's last descriptor is handed over.

``ack-waits-for-miss`` (tile bench). A read of b misses, and the bench keeps
``miss_req_ready`` low. ``inv_valid`` for n comes. ``inv_ack`` must follow
while the request is still pending, now for group 0. The bench then accepts
and answers it, and the command must complete.

``lookup-unlimited`` (tile bench). Extent E0 of n is cached and the next
extent E1 is not. Command A reads across E0 and E1, commands B and C read
inside E0, and their capsules come back to back. ``dsc_ready`` is low for three
cycles from the first valid descriptor. All three commands must complete with
their descriptors in ascending block order within each command, and
``cap_ready`` must return.

``entry-not-held`` (tile bench, 12 entries, Mannikin-SCP design review, S1).
After reset, twelve reads miss on extents E0 to E11 of n, which fills entries
0 to 11 and brings the victim pointer back to entry 0. Then, back to back, A
reads in E1, B in E0 and C in E12. ``dsc_ready`` is low for 20 cycles from
A's first descriptor and again for 20 cycles from B's first descriptor. B's
descriptors must carry E0's target and base, and a read of E0 afterwards must
hit without a miss request.

``ack-before-ordering`` (tile bench). A read of b hits on an extent installed
by an earlier miss. ``inv_valid`` for n comes at one offset from the command's
last capsule beat to its first descriptor, one test for each offset. A
descriptor from the old extent may come only before ``inv_ack``, and any
after it must carry the new extent.

``failed-miss-frees-tag`` (tile bench, Mannikin-SCP design review, S2).
Namespace n maps blocks 0 to 99 only. A read of blocks 90 to 109 issues one
descriptor for 90 to 99, then scans groups 0 to 3 for block 100 and finds
nothing. The bench holds
the storage completion for 30 cycles. The completion entry must come only
after that credit, with status 0x80 and DW0 1.

``reject-out-of-order`` (tile bench). On queue 3, read A misses and the bench
delays its answer by 30 cycles. Command B on queue 3 has NSID 0, and command C
on queue 4 has NSID 0. B's completion entry (status 0x0B) must follow A's,
and C's may come before A's.

``whole-command-lookup`` (tile bench run ``all_extents``, Mannikin-SCP design
review, R1). Namespace n has 16 extents of 256 blocks and ``CACHE_ENTRIES`` is 12. A read
of SLBA 0, NLB 4095 must give 128 descriptors in ascending block order and a
completion entry with success and DW0 128.
