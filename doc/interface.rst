Mannikin-SCP interface specification
====================================

Mannikin-SCP turns NVMe-over-fabrics command capsules into transfer
descriptors for the storage back end, and turns the back end's completions
into NVMe completion entries. The cluster (``scp_top``) holds eight command
tiles (``scp_tile``), an extent table that maps namespace blocks to device
blocks, and an APB3 port through which the host writes that table. This page
gives everything that is visible at the ports and registers of both levels,
and the outcome wherever two requests can meet on one address or resource.

Every bus is little-endian: bit 0 of a field is its least significant bit, and
byte k of a 128-bit beat is bits ``8k+7:8k``. A "handshake" is a rising ``clk``
edge at which both valid and ready are high. Outside reset, ``dsc_valid`` and
``cqe_valid`` stay high with their data unchanged from the cycle they rise
until the handshake, at the tile and at the top. Reserved fields are driven 0
and ignored on input.

Clocks and resets
-----------------

========  =========  ===================================================
signal    frequency  use
========  =========  ===================================================
``clk``   937.5 MHz  core: every tile, the top's data path, extent table
``pclk``  100 MHz    APB3 port only, asynchronous to ``clk``
========  =========  ===================================================

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
top. Each goes through a two-flop synchronizer in its own domain, for
assertion as well as release, and every flip-flop behind it uses a synchronous
reset. Data registers have no reset. In scan test (``test_mode`` = 1) the
synchronizers are bypassed. ``rst_n`` must be held low for at least 8 ``clk``
cycles and 3 ``pclk`` cycles, and ``presetn`` for at least 2 ``pclk`` cycles.
``pclk`` may stop between APB accesses. The tile's ``rst_n`` is already synchronous to
``clk``, and the tile registers it once more.

Core in reset
~~~~~~~~~~~~~

The core domain is in reset from the second rising ``clk`` edge at which
``rst_n`` is sampled low until the second edge at which it is sampled high
again. The top completes no handshake on ``cap``, ``dsc``, ``stc`` and
``cqe`` from the third edge at which ``rst_n`` is sampled low up to the second
edge at which it is sampled high (``cap_ready``, ``dsc_valid``, ``stc_ready``
and ``cqe_valid`` are held low). A handshake can still complete at the second
low edge. ``cap_ready`` and ``stc_ready`` are high again at
the third edge at which ``rst_n`` is sampled high, while the tiles are still
leaving reset, and each tile's register slice then holds up to two storage
completions. So a tile's ``stc_ready`` is low only while its slice is full,
and from the seventh such edge on it is low only in reset. The reset clears the tiles and the top's core
logic and drops every command, capsule, descriptor and completion in flight,
with no completion entry for them. The extent table keeps its contents, except
the word that a window write was writing at that moment, which is undefined.
``CONTROL`` returns to 0, so every tile is disabled after a core reset and the
host must enable them again. The APB side keeps running: ``STATUS.core_reset``
reads 1, and an access to any register other than ``ID`` and ``STATUS`` ends
with ``PSLVERR`` and has no effect. An access that was already in progress when the core reset
began may or may not take effect; it ends with ``PSLVERR`` if the APB side saw
the reset during the access. The storage back end shares the core reset and
drops its outstanding transfers with it.

For a tile alone: when ``rst_n`` is sampled low at an edge, the tile completes
no handshake on any port at the next edge and after, and its handshake outputs
(``cap_ready``, ``dsc_valid``, ``stc_ready``, ``cqe_valid``,
``miss_req_valid``) stay low until after reset. ``inv_ack`` and the ``evt_*``
pulses stay low too. Inputs in that time are ignored. After ``rst_n`` is first
sampled high again, ``stc_ready`` is high and a capsule beat can be taken no
later than the third edge.

APB in reset
~~~~~~~~~~~~

An APB reset alone clears the APB side only. Traffic goes on, the core
registers keep their values, and an access that was in flight is abandoned: its
effect on the core side, if it had reached it, stands. The first access after
``presetn`` rises is served normally.

Data formats
------------

Capsule and submission entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A capsule is one 64-byte NVMe submission entry carried as four 128-bit beats
on ``cap_data``. Beat 0 holds bytes 0 to 15, beat 3 holds bytes 48 to 63, and
``cap_last`` is high on beat 3 only. ``cap_qid`` names the submission queue
(0 to 15 within a tile) and is taken from beat 0. The fields used are:

=====  ====  ======  =========================================
field  beat  bits    meaning
=====  ====  ======  =========================================
OPC    0     7:0     opcode: 0x01 write, 0x02 read
CID    0     31:16   command identifier, returned in the entry
NSID   0     63:32   namespace identifier, valid 1 to 64
PRP1   1     127:64  host buffer address of the first block
SLBA   2     127:64  starting logical block
NLB    3     15:0    number of blocks minus one
=====  ====  ======  =========================================

Every other byte is ignored. The logical block is 4 KiB in every namespace.
The namespace index used everywhere inside the cluster is n = NSID - 1.

Extent
~~~~~~

An extent maps a run of blocks of one namespace onto a target. It is one
128-bit word in the extent table and one entry of a tile's extent cache.

========  =========  ====================================================
bits      field      meaning
========  =========  ====================================================
35:0      start      first block covered
71:36     end        last block covered (inclusive)
111:72    base       device block of ``start`` on the target
119:112   target     back-end target number
125:120   namespace  namespace index n
126       reserved
127       valid      the extent is in use
========  =========  ====================================================

An extent covers block b when valid is 1 and start <= b <= end. The extents of
one namespace must not overlap. If the host writes overlapping extents, every
descriptor still comes from one extent that covers its blocks, but which one
is not defined. When a tile installs a fetched extent, it writes its own
namespace index into the namespace field and ignores the field in the table.

Transfer descriptor
~~~~~~~~~~~~~~~~~~~

======  ======  ==============================================
bits    field   meaning
======  ======  ==============================================
39:0    device  device block = base + (b - start), modulo 2^40
47:40   target  target of the extent
52:48   count   number of blocks minus one (1 to 32 blocks)
57:53   tag     scoreboard tag of the command
58      write   1 for a write command, 0 for a read
59      last    1 on the command's last descriptor
63:60   queue   ``cap_qid`` of the command
127:64  buffer  PRP1 + (b - SLBA) x 4096, modulo 2^64
======  ======  ==============================================

Here b is the first block of the descriptor. ``last`` is 1 only on a
descriptor whose last block is the command's last block; a command that ends in
an LBA-out-of-range error has no descriptor with ``last`` set.

Storage completion
~~~~~~~~~~~~~~~~~~

A storage completion returns credits for descriptors of one tag, one credit
for each descriptor whose transfer is done.

========  ========  ======================================================
bits      field     meaning
========  ========  ======================================================
4:0       tag       tag of the command
7:5       reserved
13:8      credits   descriptors completed, 1 to 63
15:14     reserved
23:16     status    0 for success, any other value is a transfer error
31:24     reserved
========  ========  ======================================================

Completion entry
~~~~~~~~~~~~~~~~

The completion entry is the 16-byte NVMe completion queue entry.

=========  ===========  =================================================
bits       field        meaning
=========  ===========  =================================================
31:0       DW0          number of descriptors issued for the command
63:32      DW1          0
79:64      SQHD         submission queue head: the number of entries
                        completed on this queue since reset, this one
                        included, modulo 2^16
95:80      SQID         {9'b0, tile_id[2:0], queue[3:0]}
111:96     CID          the command's CID
112        P            0 (the phase tag is set by the network side)
120:113    SC           status code
123:121    SCT          status code type, always 0 (generic)
127:124    reserved
=========  ===========  =================================================

==========  ====  ==============================================================
status      SC    cause
==========  ====  ==============================================================
success     0x00  every block was transferred without error
opcode      0x01  OPC is not 0x01 or 0x02
transfer    0x04  a storage completion of the command had a nonzero status
namespace   0x0B  NSID is 0 or above 64
range       0x80  a block of the command is covered by no extent, or
                  SLBA + NLB is at or above 2^36
==========  ====  ==============================================================

The first error of a command sets its status, and later ones are ignored.
Opcode is checked before namespace, and namespace before the range check of
SLBA + NLB.

Tile
----

Ports
~~~~~

=====  ========================  ===  =======================================
edge   port                      dir  meaning
=====  ========================  ===  =======================================
west   ``cap_valid``             in   capsule beat valid
west   ``cap_ready``             out  beat taken
west   ``cap_data[127:0]``       in   beat
west   ``cap_last``              in   last beat of the capsule
west   ``cap_qid[3:0]``          in   submission queue
east   ``dsc_valid``             out  descriptor valid
east   ``dsc_ready``             in   descriptor taken
east   ``dsc_data[127:0]``       out  descriptor
east   ``stc_valid``             in   storage completion valid
east   ``stc_ready``             out  completion taken (low only in reset)
east   ``stc_data[31:0]``        in   storage completion
north  ``miss_req_valid``        out  fetch request
north  ``miss_req_ready``        in   fetch accepted
north  ``miss_req_ns[5:0]``      out  namespace index of the fetch
north  ``miss_req_group[1:0]``   out  group of four extents
north  ``miss_rsp_valid``        in   fetch response beat for this tile
north  ``miss_rsp_data[127:0]``  in   extent 4g + j on beat j
north  ``cqe_valid``             out  completion entry valid
north  ``cqe_ready``             in   entry taken
north  ``cqe_data[127:0]``       out  completion entry
north  ``tile_id[2:0]``          in   static tile number
north  ``ctl_enable``            in   tile enable
north  ``inv_valid``             in   invalidate, one-cycle pulse
north  ``inv_ns[5:0]``           in   namespace index to invalidate
north  ``inv_ack``               out  invalidate done, one-cycle pulse
north  ``evt_capsule``           out  pulse: a good capsule was taken
north  ``evt_descriptor``        out  pulse: a descriptor was handed over
north  ``evt_malformed``         out  pulse: a capsule was dropped
north  ``evt_command_error``     out  pulse: a command failed decode
north  ``evt_miss``              out  pulse: a fetch request was accepted
north  ``evt_completion_error``  out  pulse: a storage completion was dropped
north  ``clk``                   in   core clock
north  ``rst_n``                 in   reset, synchronous to ``clk``
north  ``scan_en``               in   scan shift enable
north  ``scan_in[3:0]``          in   scan chain inputs
north  ``scan_out[3:0]``         out  scan chain outputs
=====  ========================  ===  =======================================

Every port is registered inside the tile, and no path runs combinationally
from a tile input to a tile output. ``scan_out`` is driven 0 in the RTL, and
the chains are stitched after placement.

Capsule ingress
~~~~~~~~~~~~~~~

The tile takes one beat a cycle and holds two assembled entries, so a capsule
every four cycles is taken without a gap. ``cap_ready`` is low while both
entry slots are full, in reset, and at the start of a capsule while
``ctl_enable`` is low. A capsule can still begin at the edge after the one
that first samples ``ctl_enable`` low. A capsule that has begun is always
taken to its end, so clearing ``ctl_enable`` stops the tile at a capsule
boundary. Commands already taken go on to completion. Outside reset, the
tile's ``cap_ready`` falls only at a capsule boundary. At the top, the slice
takes two beats ahead of the tile, so the top's ``cap_ready`` can fall within
a capsule.

A capsule is good when ``cap_last`` is high on its fourth beat and on no
earlier one. If ``cap_last`` comes on the first, second or third beat, the
beats so far are dropped. If the fourth beat has no ``cap_last``, beats are dropped up to and
including the next beat with ``cap_last``. Either way the capsule counts once
on ``evt_malformed`` and produces nothing else, and the next beat starts a new
capsule.

Decode and tags
~~~~~~~~~~~~~~~

Every good capsule becomes a command with a tag from the 32-entry scoreboard.
Which free tag is used is not defined. If no tag is free, the command waits
and the entry slots fill. While a miss stops lookup, the tile takes the
capsules that its decode stage and two entry slots hold (three valid ones),
then holds ``cap_ready`` low until the miss is resolved. At the top, when the
fetch is held by an update, this lasts until ``UPDATE_END``. A command whose opcode, namespace or range check
fails (see the status table) issues no descriptor and pulses
``evt_command_error``. It still takes a tag and completes in its queue's
order, with its error status. Valid commands are looked up in the order in
which their capsules were taken, across all queues.

Lookup and splitting
~~~~~~~~~~~~~~~~~~~~

The extent cache holds ``CACHE_ENTRIES`` extents (9 in this design). A
command of namespace n covers blocks SLBA to SLBA + NLB. At lookup, the cache
finds the covered run: the longest chain of cached extents of n that starts at
the command's current block b and continues without a gap, up to the
command's last block. The splitter issues the run's descriptors, one a cycle
while ``dsc_ready`` is high. It cuts at every extent boundary and, within an
extent, every 32 blocks counted from the first block of that extent's part of
the command. For example, blocks 10 to 100 of one extent give 10 to 41,
42 to 73 and 74 to 100. If the run ends before the command does, the rest of
the command goes back to lookup at its first uncovered block, which misses.
So a command over all 16 extents of a namespace goes through in several runs,
whatever the cache depth.

Descriptors of one command leave in ascending block order, and runs leave in
lookup order, so a later command's run can come between two runs of an
earlier one. A miss stops lookup for the commands behind it until it is
resolved.

Hit latency is counted in rising ``clk`` edges, from the edge at which the
command's last capsule beat is taken to the first edge at which ``dsc_valid``
is sampled high with the command's first descriptor. It is at most 7 (6 in this
design) for a command that hits, when the commands ahead of it have left the
splitter.

Miss and fetch
~~~~~~~~~~~~~~

When block b of namespace n is not covered, the tile requests group 0 of n,
then 1, 2 and 3, until one of the four extents returned covers b. It installs
that extent only and looks the command up again. If no group covers b, the
command stops there with the range status. Blocks before b that were already
issued stay issued, and the command completes once their transfers are back
(see Scoreboard).

``miss_req_valid`` is a level request. The request is accepted at a handshake
with ``miss_req_ready``. Until then the tile may change or withdraw it. Each
accepted request is answered by exactly four beats on ``miss_rsp_valid``,
extent 4g + j on beat j, in order and not necessarily in consecutive cycles.
The tile has at most one accepted request outstanding, and requests the next
one only after the fourth beat of the last.

Installs take one entry a cycle. The victim is chosen round robin among the
entries that are not held: the pointer is entry 0 after reset, an install
writes the first entry at or after the pointer that is not held, and the
pointer then moves to the entry after it. Invalid entries are not preferred.
An entry is held from the cycle a command's run is looked up until the run's
last descriptor is handed over. If every entry is held, the install waits. An
install also clears any cached entry of the same namespace that overlaps the
new extent, so the cache never holds two overlapping extents of one
namespace. A lookup in the cycle of an install sees the old contents and
looks up again in the next cycle.

Invalidate
~~~~~~~~~~

``inv_valid`` with ``inv_ns`` = n clears every cache entry of n. A clear wins
over an install of n in the same cycle. A miss on n restarts at group 0
whatever its state: if an accepted fetch still has beats to come, they are
received and discarded before the restarted request is made, and an extent of
n fetched but not yet installed is dropped. ``inv_ack`` pulses once the last
descriptor from a run of n that was looked up before the invalidate has been
handed over at the descriptor port. It waits for nothing else: a restarted
miss and the discarding of old beats go on after it. So a descriptor handed
over after ``inv_ack`` never uses an extent of n that was cached before the
invalidate. A fetch of n accepted at the edge that samples ``inv_valid``, or
at the next edge, counts as accepted before the invalidate, and its beats are
discarded. The top sends no second invalidate to a tile before that tile's ``inv_ack``
for the first.

Scoreboard
~~~~~~~~~~

The scoreboard has one entry a tag. It counts descriptors issued and credits
returned. A storage completion is taken in any cycle (``stc_ready`` is low
only in reset, and at the top also in the first edges after it, as given under
Core in reset) and updates its entry in one cycle, back to back on one tag. A
descriptor counts as issued no later than its handshake, so a completion that
arrives after the handshake of the descriptors it covers is always counted.

A completion is dropped and pulses ``evt_completion_error`` when its tag is
free, its credits are 0, or its credits exceed the descriptors issued and not
yet returned. A completion with a nonzero status is counted normally and sets
the transfer status.

An entry is done when no more descriptors will be issued for it (its last
descriptor is issued, or it stopped with the range status, or it failed
decode) and every issued descriptor has been returned. Done entries leave as
completion entries in submission order within each queue. Queues are
independent, and the order between queues is not defined. The tag is free
again once its completion entry has been handed over at the ``cqe`` port.

Events
~~~~~~

Each ``evt_*`` output is a one-cycle pulse for each event, at most one event
of a kind a cycle.

Top
---

Ports
~~~~~

Tile k is on bit k or slice k of each bus (``cap_data[128k+127:128k]``,
``cap_qid[4k+3:4k]``, ``stc_data[32k+31:32k]``). Egress stream s is
``cqe_*[s]``.

=======  =================================  =====  ==================================
edge     port                               dir    meaning
=======  =================================  =====  ==================================
west     ``cap_valid[7:0]``                 in     capsule beat, tile k
west     ``cap_ready[7:0]``                 out
west     ``cap_last[7:0]``                  in
west     ``cap_qid[31:0]``                  in
west     ``cap_data[1023:0]``               in
west     ``cqe_valid[1:0]``                 out    completion entry, stream s
west     ``cqe_ready[1:0]``                 in
west     ``cqe_data[255:0]``                out
east     ``dsc_valid[7:0]``                 out    descriptor, tile k
east     ``dsc_ready[7:0]``                 in
east     ``dsc_data[1023:0]``               out
east     ``stc_valid[7:0]``                 in     storage completion, tile k
east     ``stc_ready[7:0]``                 out
east     ``stc_data[255:0]``                in
north    ``pclk``                           in     APB clock
north    ``presetn``                        in     APB reset
north    ``apb_paddr[11:0]``                in
north    ``apb_psel``                       in
north    ``apb_penable``                    in
north    ``apb_pwrite``                     in
north    ``apb_pwdata[31:0]``               in
north    ``apb_prdata[31:0]``               out
north    ``apb_pready``                     out
north    ``apb_pslverr``                    out
south    ``clk``                            in     core clock
south    ``rst_n``                          in     core reset
south    ``test_mode``                      in     scan test, bypasses reset synchronizers
south    ``scan_en``                        in     scan shift enable
south    ``scan_in[43:0]``                  in     scan chains
south    ``scan_out[43:0]``                 out
=======  =================================  =====  ==================================

Scan chain 4k + c is chain c of tile k (0 to 31). Chains 32 to 40 hold the
top's 9,583 ``clk`` flops, about 1,065 each, and chain 41 its 90 ``pclk``
flops. Pins 42 and 43 are spare, with ``scan_out`` driven 0. The stitching
report of the flow names the chain on each pin pair.

Streams
~~~~~~~

Capsule beats, descriptors and storage completions pass between the top's pins
and tile k through register slices. Each stream keeps its order, and its
latency is a few cycles. The top's stream k carries exactly tile k's stream.

The completion entries of tiles 0 to 3 are merged into stream 0 and those of
tiles 4 to 7 into stream 1, round robin among the tiles with an entry ready.
Each tile's order is kept, and a stream carries one entry a cycle while
``cqe_ready`` is high. Entries pass unchanged (``SQID`` names the tile).

Extent table
~~~~~~~~~~~~

The table holds 16 extents for each of the 64 namespaces, in four
``fakeram_256x128`` SRAMs. Extent i of namespace n is in SRAM i mod 4 at
address 4n + i div 4, so a fetch of group g reads address 4n + g of all four
SRAMs and returns extent 4g + j on beat j. The contents after power-up are
undefined: the host must write every extent of a namespace (an unused one with
valid 0) before it enables a tile that can see that namespace.

Miss arbiter
~~~~~~~~~~~~

The arbiter serves the eight tiles' fetch requests and the register block's
window accesses round robin, one SRAM access at a time, and a new fetch at
most every four cycles (the response bus carries four beats a fetch). A fetch
request of a namespace under update is not accepted until update-end. Every
tile sees the response beats on the one response bus, with its own
``miss_rsp_valid``.

Registers
~~~~~~~~~

Registers are 32 bits wide at word addresses. ``ID`` and ``STATUS`` live on
the APB side and answer in the access phase's first cycle. Every other access
crosses to the core side and holds ``apb_pready`` low until it is done there,
and a window command until its SRAM access is done. An address not in the
table reads 0 and ends with ``PSLVERR``. A write to a read-only register ends
with ``PSLVERR`` and changes nothing. A read of a write-only register returns
0 without ``PSLVERR``.

======  ==================  ======  ==========  =================================================================
offset  register            access  reset       fields
======  ==================  ======  ==========  =================================================================
0x000   ``ID``              RO      0x53435001  design identifier
0x004   ``STATUS``          RO      --          [0] core_reset: the core is in reset
0x008   ``CONTROL``         RW      0           [7:0] tile enable, bit k for tile k
0x00C   ``UPDATE_STATUS``   RO      0           [0] invalidate pending, [1] some namespace is under update
0x010   ``UPDATE_BEGIN``    WO      --          [5:0] namespace index n
0x014   ``UPDATE_END``      WO      --          [5:0] namespace index n
0x018   ``UPDATING_LO``     RO      0           namespaces 0 to 31 under update, bit n
0x01C   ``UPDATING_HI``     RO      0           namespaces 32 to 63 under update
0x020   ``WINDOW_SELECT``   RW      0           [5:0] namespace index, [11:8] extent index i
0x024   ``WINDOW_DATA0``    RW      0           extent bits 31:0
0x028   ``WINDOW_DATA1``    RW      0           extent bits 63:32
0x02C   ``WINDOW_DATA2``    RW      0           extent bits 95:64
0x030   ``WINDOW_DATA3``    RW      0           extent bits 127:96
0x034   ``WINDOW_COMMAND``  WO      --          [1:0] 1: write the extent from the data registers, 2: read it
                                                into them; 0 or 3 ends with ``PSLVERR`` and does nothing
0x100   ``EVENT``           RO/W    0           counter of tile k, event e at 0x100 + 0x20 k + 4 e
======  ==================  ======  ==========  =================================================================

Event e is 0 capsule, 1 descriptor, 2 malformed, 3 command error, 4 miss and
5 completion error, from the tile's ``evt_*`` pulses. Counters wrap at 2^32,
and a write of any value clears one.

Table update
~~~~~~~~~~~~

A namespace's extents are changed in three steps, and the registers enforce
them.

1. Write n to ``UPDATE_BEGIN``. The top marks n as under update, holds every
   fetch of n in the arbiter from then on, and sends an invalidate of n to all
   eight tiles. ``UPDATE_STATUS.invalidate pending`` stays 1 until all eight
   acknowledges are in. A write to ``UPDATE_BEGIN`` while an invalidate is
   pending, or for a namespace already under update, ends with ``PSLVERR``
   and does nothing.
2. Once the invalidate is no longer pending, write the new extents through the
   window. A window write for a namespace that is not under update, or while
   the invalidate is pending, ends with ``PSLVERR`` and writes nothing. Window
   reads are allowed at any time.
3. Write n to ``UPDATE_END``. Held fetches of n are then served from the new
   table. ``UPDATE_END`` is accepted while the invalidate is still pending.
   ``UPDATE_END`` for a namespace not under update ends with ``PSLVERR``.

So descriptors handed over before a tile's acknowledge may use the old
mapping, and none handed over after it can. At the top's pins, up to two such
descriptors of a tile, held in its slice while ``dsc_ready`` is low, can
still leave after ``UPDATE_STATUS`` shows the invalidate done. Several namespaces may be under
update at once, with their invalidates one after the other.

Where requests meet
-------------------

=================================================  ===========================================================
case                                               outcome
=================================================  ===========================================================
two tiles miss on one namespace                    each fetch is served in arbiter order, and each tile
                                                   installs from its own response beats
fetch of n against ``UPDATE_BEGIN`` of n           a fetch accepted before the begin returns the old extents,
                                                   which the tile discards after its invalidate; a later one
                                                   waits for ``UPDATE_END`` and returns the new ones
window access against fetches                      served round robin with the tiles, one SRAM access at a time
invalidate of n against an install of n            the clear wins, and the extent is not installed
invalidate of n against a run of n in flight       the acknowledge waits until the run's last descriptor is
                                                   handed over
install against a looked-up run                    the run's entries are held and never chosen as victims
storage completion against a descriptor of its     counted if it comes after the handshake of every
tag in the same cycle                              descriptor it returns; one that comes earlier may be
                                                   counted or dropped as excess credits
two completions on one tag back to back            both counted, in consecutive cycles
completion entries of two queues of one tile       order not defined, each queue in submission order
two tiles' entries on one egress stream            round robin, each tile in its own order
``EVENT`` clear against an event of the same       the clear wins, and the event is not counted
counter in the same cycle
APB access against a core reset                    see Core in reset
=================================================  ===========================================================

Rates
-----

A tile takes a capsule every four cycles and issues one descriptor a cycle on
a hit. At the top, every tile runs at that rate at once, and each egress stream
carries one completion entry a cycle.
