Eggplant-RMU specification
==========================

Eggplant-RMU is the remote mapping unit of one fabric port. It takes up to two
128-bit request headers a cycle on the west edge, translates the 64-bit global
address (GA) of each to a 12-bit node ID and a 52-bit remote physical address
(RPA), and sends the translated headers out of the east edge. It runs on
``core_clk`` at 1.0 GHz, in ASAP7 at the SS corner (0.63 V, 100 C). Firmware
configures it over AXI4-Lite at 500 MHz on the north edge.

The ports and registers, with the order rules that a user sees, are in the
interface description. This document covers the inside: units, pipeline,
memories, partition interfaces, clocks and reset, floorplan and the sizes that
follow from them.

Translation
-----------

GA[56:12] is translated by a five-level radix table of 64-bit entries. Each
level takes nine address bits:

===========  ==========  ==========================
level        GA bits     entry found
===========  ==========  ==========================
0 (root)     [56:48]     address of a level-1 table
1            [47:39]     address of a level-2 table
2            [38:30]     address of a level-3 table
3            [29:21]     address of a leaf table
4 (leaf)     [20:12]     page translation
===========  ==========  ==========================

A 64-byte line holds eight entries. The leaf line addressed by GA[20:15] holds
the eight entries of one cluster, which is eight contiguous 4 KB pages. The
cluster key is GA[56:15] (42 bits).

Entry format (directory and leaf alike):

=========  ========================================================
bits       field
=========  ========================================================
[0]        valid
[2:1]      permissions (bit 1 write, bit 0 read), leaf only
[10:3]     domain, leaf only
[11]       reserved
[51:12]    frame (RPA[51:12]) for a leaf, next table address for a directory
[63:52]    node ID, leaf only
=========  ========================================================

Tables are 4 KB aligned and must lie below 2^47 bytes. A directory entry
whose address has any of bits [51:47] set ends the walk with a walk error.

A cluster entry covers the eight pages of one key. The walker builds it from
the leaf line and the page that started the walk (page p = GA[14:12]):
node, domain and permissions are PTE p's, and the base frame is PTE p's frame
minus p. Sub-block bit i is set when PTE i is valid and has the node, domain
and permissions of PTE p and a frame equal to base + i. A request to page i
of a cached cluster translates when bit i is set, to RPA = {base + i,
GA[11:0]}.

Slice selection and set index
-----------------------------

The slice of a key is a two-bit XOR fold of all 42 key bits
(``slice_of`` in the RTL package). Inside the slice the set index is
key[7:0] and the tag is key[41:8] (34 bits).

Pipeline
--------

A hit takes exactly eight cycles from the west input register to the east
output register when nothing contends.

=====  ===================  ==============================================================
cycle  place                work
=====  ===================  ==============================================================
C1     top, west strip      input register a lane; range, crossing and enable checks; slice hash; ingress FIFO bypass
C2     top, west strip      steering; east credit, replay slot, staging entry and slice queue credit taken
C3     slice, port edge     input register of the slice, at its pins
C4     slice S1             search table (match, block, count, allocate); SRAM address and enables
C5     slice S2             read of all four SRAMs; tag compare of four ways; two-way select in each column
C6     slice S3             final way select; sub-block, permission and domain check; RPA add; result register
C7     top, spine           transport register at the east region
C8     top, east region     egress register; misses and blocked requests go to staging
=====  ===================  ==============================================================

Throughput is two lookups a cycle when they go to different slices. Two
lookups to one slice take two cycles. Each slice does one operation a cycle at
S1: a lookup, a fill, or a shootdown step.

Faults found at C1 (GA[63:57] not zero, zero length or a request that crosses
a 4 KB page, translation disabled) still travel through the slice, which
turns them into fault results without touching the search table or the SRAMs.
This keeps the latency and the order of a lane's results the same for every
request.

Slice
-----

Each slice holds 256 sets of four ways in four 256x128 single-port SRAMs:

==========  =================================  =========================
SRAM        word (two 64-bit halves)           use
==========  =================================  =========================
tag 0       way 0, way 1 tag words             tags, domain, refill pointer
tag 1       way 2, way 3 tag words             tags, domain
data 0      way 0, way 1 cluster entries       node, base, permissions, sub-block valid
data 1      way 2, way 3 cluster entries
==========  =================================  =========================

A tag word holds valid (bit 0), tag (bits [34:1]) and domain (bits [42:35]).
Way 0's word also holds the set's two-bit refill-order pointer (bits
[44:43]). A cluster entry holds node [11:0], base [51:12], permissions
[53:52] and sub-block valid [61:54].

The SRAMs have no write mask, so every write is a read at S1 and a write of
the merged word at S3. Only one write operation (fill or shootdown step) is in
the slice at a time, and the lookup that would use the SRAMs in the write
cycle is held at S1 for that cycle.

A lookup hits when a valid way's tag matches. The domain is not part of the
compare. A hit whose sub-block bit is clear is a miss and starts a walk. A
hit with the bit set is checked in this order: domain (fault cause 5), then
permission (read for a load, write for a store, fault cause 4).

A fill finds its key: a matching valid way is rewritten; otherwise the first
invalid way is taken, else the way that the refill-order pointer names, and
the pointer then advances by one.

After reset the slice writes zero to both tag SRAMs of all 256 sets, one set a
cycle, and then raises ``init_done``. It takes no lookup before that.

Search table
~~~~~~~~~~~~

The search table has ``ST_ENTRIES`` entries (32 planned; 16 to 48 accepted).
An entry holds a cluster key, a count of in-flight stores (six bits) and a
block flag. It is free when the count is zero and the block flag is clear.

Every cycle S1 takes one keyed operation, and by entry index up to two
completion decrements and one undo:

* A store lookup finds the entry of its key, or allocates a free one, and
  increments the count. When no entry is free, or the count is at 63, the
  slice stalls at S1 until that changes.
* A store that misses, is blocked or faults at S3 is undone: its entry's
  count is decremented in the cycle after S3.
* A completion decrements the count of the entry in its handle. A
  decrement of a zero count is ignored and raises ``cpl_error``.
* A load only looks for a block on its key.
* A lookup, new or replayed, whose key has the block flag set leaves S3 as
  ``blocked`` and changes no count.
* A fill whose key has the block flag set is dropped and reported so.
* A block step finds or allocates the entry of its key (stalling at S1
  while none is free), sets the flag, and invalidates the key's way in the
  SRAMs. The slice acknowledges once the flag is set, the way invalidated and
  the count zero.
* A release step clears the flag and sends a release marker down the result
  path behind every result that met the block.

The count update and the block check use a 42-bit key compare against all
entries in one cycle, which sets the S1 timing of the slice.

Store handles
~~~~~~~~~~~~~

A translated store carries a handle of {slice (2 bits), entry (6 bits)}. The
slice fills the entry index; the top adds the slice number. A load, a fault
and every result other than a translated store carry a handle of zero and
must never be completed.

Walker
------

The walker runs ``WALKS`` = 16 walks at once. A walk request carries a key,
the page index and the replay slot of its request. A request whose key
matches a live walk joins it; otherwise it takes a free context and starts a
walk, and is that walk's starter; with every context busy it is refused and
asked again later.

A new walk first looks in the two walk caches, each a 256x64 single-port
SRAM, direct mapped:

=============  ===========  ===========  ================================
cache          index        tag          entry
=============  ===========  ===========  ================================
leaf table     GA[28:21]    GA[56:29]    valid, tag (28), leaf table [46:12]
level-3 table  GA[37:30]    GA[56:38]    valid, tag (19), level-3 table [46:12]
=============  ===========  ===========  ================================

A hit in the leaf-table cache leaves one read, the leaf line. A hit in the
level-3 cache leaves two. Otherwise the walk reads all five levels from
``cfg_root``. Each directory entry read is written into its cache, unless the
walk is stale.

Each walk has at most one read outstanding on ``ptw_``. Responses return in
any order, matched by ID, one a cycle with no back-pressure. A walk ends in
exactly one of these ways:

* leaf line with PTE p valid: a fill goes to the owning slice, which writes or
  drops it and reports ``filled`` or ``dropped``;
* an invalid directory entry, or PTE p invalid: the walker reports
  ``fault`` with cause 3;
* a read error, or a table address above 2^47: the walker reports ``fault``
  with cause 6;
* stale: a shootdown of its key, or a walk-cache flush, was seen at any time
  during the walk. Its line is dropped and the walker reports ``stale``.

A ``fault`` report faults only the walk's starter. The other waiters are made
ready and look up again, so that a request which joined after its page was
mapped is never faulted by a line read before that. If its page is still not
covered it misses and starts a walk of its own.

The replay buffer retires every report and answers with ``retire`` for the
walk, which frees the context. A context is never reused before its retire,
so a late report can never be taken for a new walk.

A flush of the walk caches marks every live walk stale and bars their cache
writes, clears both caches (256 cycles), and signals done once every walk that
was live at the flush has retired.

Top
---

West strip
~~~~~~~~~~

Each lane has an input register and an eight-entry ingress FIFO with bypass.
The sender holds eight credits a lane. The RMU returns one on ``req_credit``
for each header that leaves the FIFO, and returns the first eight only after
every slice and the walker have raised ``init_done``.

Steering issues up to two lookups a cycle, to different slices. A ready
replay entry has priority over new requests. A lookup is issued only when it
holds a slice queue credit, an east credit for its lane, a replay slot (a new
request) and a staging entry. A hit returns the slot and the staging entry; a
miss or block returns the east credit.

Egress and staging
~~~~~~~~~~~~~~~~~~

Results keep the lane fixed at issue. Each lane has a queue that takes up to
four results a cycle (one from each slice) and sends one a cycle. Every
lookup of a lane holds one of the lane's 16 east credits from issue until it
leaves the lane queue, so a lane queue of 16 entries never overflows. Done results leave east on ``xlt_``. Misses and
blocked results go to the staging queue, which takes two a cycle and writes
one a cycle into the replay buffer. It has 16 entries, two lanes times the
eight-cycle loop, and each is reserved at issue.

A release marker from a slice enters both lane queues, and the two copies
take two staging entries reserved by the shootdown controller. The entries
waiting for release become ready only when both copies have left staging, so
none is left behind and none overtakes the clear.

Replay buffer
~~~~~~~~~~~~~

The replay buffer has 64 slots. The header of each sits in the two 64x64
register files, one 64-bit half in each, so one header is written and one
read a cycle. State per slot is held in flops:

===============  ============================================================
state            meaning
===============  ============================================================
free             no request
reserved         held by a lookup in flight
walk needed      missed, no walk yet (the walker refused, or the request waits for the walk port)
walk asked       walk request sent, answer due
walking          waits for walk w (starter flag kept)
blocked          waits for the release marker of a shootdown
ready            reissues under a rotating priority, with a fault cause if the walk faulted it
===============  ============================================================

A miss asks for its walk as it is written. A ``filled``, ``dropped`` or
``stale`` report makes every slot waiting for that walk ready; a ``fault``
report makes the starter ready with the fault cause and the others ready
without. Reports can arrive from four slices and the walker in one cycle and
wait in a queue of 16, since at most 16 walks are live.

Shootdown controller
~~~~~~~~~~~~~~~~~~~~

One shootdown is active at a time. A block command sends a block step to all
four slices (the owner flagged) and the walker, and completes when all five
have acknowledged. A release command sends a release step the same way, and
completes when both marker copies have left staging.

Completions
~~~~~~~~~~~

``cpl_`` carries up to two store handles a cycle, with no back-pressure. The
top registers them, decodes the slice and sends the entry index on.

Partition interfaces
--------------------

All partition ports are timed on ``core_clk``. Every partition input goes
into a register at the partition edge, and every output comes from a
register, so a path between a partition pin and a top register carries only
wire and repeaters across the spine. The C3 transport register of the
pipeline is the slice's own input register.

Slice (``rmu_slice``)
~~~~~~~~~~~~~~~~~~~~~

========================  ===  =====  =======================================================
port                      dir  width  meaning
========================  ===  =====  =======================================================
clk                       in   1      ``core_clk``
rst_n                     in   1      synchronous reset, active low
scan_en, test_mode        in   1      scan controls
scan_in, scan_out         in/out 4    scan chains
lk_valid                  in   1      lookup from steering (C2 register of the top)
lk_lane                   in   1      result lane
lk_slot                   in   6      replay slot
lk_replay                 in   1      header already held in the replay buffer
lk_cause                  in   3      not zero: return a fault result with this cause
lk_hdr                    in   128    request header
lk_credit                 out  1      a lookup left the slice queue (steering credit)
fill_valid                in   1      fill from the walker
fill_ready                out  1      the slice can take a fill this cycle
fill_walk                 in   4
fill_key                  in   42
fill_domain               in   8
fill_entry                in   62     cluster entry
sd_valid                  in   1      shootdown step
sd_release                in   1      0 block, 1 release
sd_owner                  in   1      this slice owns the key
sd_key                    in   42
sd_ack                    out  1      step complete (one-cycle pulse)
cpl_valid                 in   2      completion decrements
cpl_entry0, cpl_entry1    in   6      entry index of each
cpl_error                 out  2      decrement of a zero count, or an index beyond the table
res_valid                 out  1      result
res_kind                  out  2      done, miss, blocked, release marker
res_lane                  out  1
res_slot                  out  6
res_replay                out  1
res_hdr                   out  128    translated header (done), request header (miss, blocked)
rpt_valid                 out  1      walk report
rpt_kind                  out  2      filled or dropped
rpt_walk                  out  4
init_done                 out  1      tag clear finished
========================  ===  =====  =======================================================

The slice holds up to ``SLICE_QUEUE`` = 4 lookups between its input register
and S1, the input register included, and passes a lookup straight from the
input register to S1 when none waits. The top holds four credits for each
slice and gets one back on ``lk_credit`` each time a lookup enters S1. A fill waits in a
one-entry buffer; ``fill_ready`` is high when it is empty. A shootdown step
and a fill take S1 before a lookup. A done result for a fault carries GA[51:0]
in the RPA field and zero in the node field.

Walker (``rmu_walker``)
~~~~~~~~~~~~~~~~~~~~~~~

========================  ===  =====  =======================================================
port                      dir  width  meaning
========================  ===  =====  =======================================================
clk, rst_n                in   1      as the slice
scan_en, test_mode        in   1
scan_in, scan_out         in/out 4
cfg_root                  in   35     root table address [46:12]
wr_valid                  in   1      walk request
wr_key                    in   42
wr_page                   in   3
wr_slot                   in   6
wa_valid                  out  1      answer, exactly two cycles after the request
wa_slot                   out  6
wa_accept                 out  1      0: every context busy, ask again
wa_walk                   out  4
wa_new                    out  1      1: a new walk with this slot as starter; 0: joined
fill_valid                out  1      fill for the owning slice
fill_ready                in   1
fill_walk                 out  4
fill_key                  out  42
fill_domain               out  8
fill_entry                out  62
wrpt_valid                out  1      walker's own report
wrpt_kind                 out  2      stale or fault
wrpt_walk                 out  4
wrpt_cause                out  3      fault cause for the starter
rt_valid                  in   1      retire a walk
rt_walk                   in   4
sd_valid                  in   1      shootdown step
sd_release                in   1
sd_key                    in   42
sd_ack                    out  1
flush_req                 in   1      walk-cache flush (pulse)
flush_done                out  1      pulse
init_done                 out  1      walk caches cleared
ptw_req_valid             out  1      page-table line read
ptw_req_ready             in   1
ptw_req_line              out  46     line address, RPA[51:6]
ptw_req_id                out  4      walk ID
ptw_rsp_valid             in   1      line returned, any order, no back-pressure
ptw_rsp_id                in   4
ptw_rsp_data              in   512    entry i in bits [64i+63:64i]
ptw_rsp_err               in   1
========================  ===  =====  =======================================================

While a block is active the walker keeps its key and marks stale every walk,
live or new, with that key, until the release step. It acknowledges a block
or a release in the cycle after the step.

Clocks, reset and test
----------------------

``core_clk`` comes in on ``clk``. ``axi_clk`` is ``core_clk`` gated by
``rmu_clock_div`` with ``axi_clk_en``, a one-in-two enable from the chip's
clock controller, so the AXI registers rise on the core edges that the chip's
AXI clock rises on. It is a generated clock with edges 1, 2 and 5 of
``core_clk``. All transfers between the two are synchronous. An event that
the core domain raises for one cycle is held until a cycle in which
``axi_clk_en`` is high, so that the next AXI edge takes it.

``rst_n`` is asynchronous in and synchronized in ``rmu_reset_sync``. Every
flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. The synchronized reset is registered once more on its way
to each partition.

Scan is full mux-D scan with chains of at most 1,000 flops, four a partition
and four for the top's own logic, all brought to the south edge. Clock gates
take ``test_mode`` on their test enable.

Floorplan
---------

To be filled from the first placement.

Sizes
-----

To be filled from the first synthesis.
