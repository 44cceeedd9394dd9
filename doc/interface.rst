Eggplant-RMU interface
======================

This is what a user of ``rmu_top`` sees at its ports and registers. Every
port is timed on ``core_clk`` (port ``clk``) except the ``s_axi_`` ports and
``irq``, which are timed on ``axi_clk``, the AXI phase of ``core_clk`` given
by ``axi_clk_en``.

Ports
-----

===================  ===  =====  ======  ===================================================
port                 dir  width  edge    meaning
===================  ===  =====  ======  ===================================================
clk                  in   1      south   ``core_clk``, 1.0 GHz
rst_n                in   1      south   reset, active low, asynchronous in
axi_clk_en           in   1      south   one-in-two enable of the chip's AXI clock; high in the core cycle before each AXI edge
scan_en              in   1      south   scan shift enable
test_mode            in   1      south   test mode: clock gates open
scan_in              in   32     south   scan chain inputs
scan_out             out  32     south   scan chain outputs
req_valid            in   2      west    a header on lane 0 or 1
req_hdr0, req_hdr1   in   128    west    request header of each lane
req_credit           out  2      west    one credit returned on the lane
xlt_valid            out  2      east    a translated header on lane 0 or 1
xlt_hdr0, xlt_hdr1   out  128    east    translated header of each lane
xlt_credit           in   2      east    one east credit returned on the lane
cpl_valid            in   2      east    a store completion
cpl_handle0, 1       in   8      east    store handle of each completion
ptw_req_valid        out  1      east    page-table line read
ptw_req_ready        in   1      east
ptw_req_line         out  41     east    line address, RPA[46:6]
ptw_req_id           out  4      east    read ID
ptw_rsp_valid        in   1      east    line returned
ptw_rsp_id           in   4      east
ptw_rsp_data         in   512    east    eight entries, entry i in bits [64i+63:64i]
ptw_rsp_err          in   1      east    read error
s_axi_aw*            \    \      north   write address: awvalid, awready, awaddr[11:0]
s_axi_w*             \    \      north   write data: wvalid, wready, wdata[31:0], wstrb[3:0]
s_axi_b*             \    \      north   write response: bvalid, bready, bresp[1:0]
s_axi_ar*            \    \      north   read address: arvalid, arready, araddr[11:0]
s_axi_r*             \    \      north   read data: rvalid, rready, rdata[31:0], rresp[1:0]
irq                  out  1      north   interrupt, high while any enabled status bit is set
===================  ===  =====  ======  ===================================================

Request header
~~~~~~~~~~~~~~

==========  ==========  ===============================================
bits        field       notes
==========  ==========  ===============================================
[63:0]      GA          global address
[67:64]     opcode      bit 0 set: store (needs write permission, counted)
[75:68]     length      64-byte flits, 1 to 64
[87:76]     source
[99:88]     tag
[107:100]   domain
[127:108]   reserved    ignored
==========  ==========  ===============================================

Translated header
~~~~~~~~~~~~~~~~~

==========  ===========  ===============================================
bits        field        notes
==========  ===========  ===============================================
[51:0]      RPA          remote physical address; GA[51:0] on a fault
[63:52]     node         zero on a fault
[107:64]    as request   opcode, length, source, tag, domain unchanged
[115:108]   handle       {slice, entry} of a translated store; zero otherwise
[116]       fault
[119:117]   cause        see below; zero when fault is clear
[127:120]   zero
==========  ===========  ===============================================

=====  =================================================================
cause  meaning
=====  =================================================================
1      GA[63:57] not zero
2      length zero, or the request crosses a 4 KB page (GA[11:6] + length > 64)
3      the page is not mapped (an invalid entry at any level)
4      permission: a load without read, or a store without write permission
5      domain: the request's domain differs from the page's
6      page-table read error, or a table address at or above 2^47
7      translation disabled (``CTRL.enable`` is 0)
=====  =================================================================

West request link
-----------------

The sender holds credits, eight a lane when the RMU is ready. It may drive
``req_valid[l]`` with ``req_hdrl`` for one cycle only while it holds a credit
of lane l, and spends one for each header. The RMU returns one credit a cycle
at most a lane on ``req_credit[l]``. After reset the RMU returns the first
eight credits of each lane only once its caches are clear (about 260 cycles),
so no header is accepted while the logic behind the port is in reset or
clearing.

The sender must be reset with the RMU and start from zero credits. Credits
held across a reset are void, and a header sent without a credit is lost.

East translated link
--------------------

The RMU holds 16 credits a lane after reset, and spends one for each header
it sends on ``xlt_valid[l]``. The receiver returns them on ``xlt_credit[l]``,
one a cycle at most a lane. The receiver is reset with the RMU.

A translated store carries a handle. The east side completes each such store
exactly once, on ``cpl_``, after the store is done. A header with ``fault``
set, and every load, carries a handle of zero and must never be completed.
``cpl_`` has no back-pressure and takes two handles a cycle. A completion of
a handle whose count is zero, or of an entry beyond the table, changes
nothing and sets ``IRQ_STATUS.cpl_error``.

The east side is reset with the RMU, so no completion for a store from
before a reset can arrive after it.

Page-table port
---------------

The RMU reads 64-byte lines by ID. Page tables lie below 2^47 bytes, so a line address has 41 bits. A read is taken when ``ptw_req_valid`` and
``ptw_req_ready`` are both high. Each ID has at most one read outstanding.
``ptw_req_valid``, ``ptw_req_line`` and ``ptw_req_id`` stay unchanged until
the read is taken. Responses may come back in any order and at any later
cycle, one a cycle, and are always taken. The memory behind the port
discards every read taken before ``rst_n`` is released and returns none for
it.

Order and shared resources
--------------------------

====================================================  ====================================================================================
case                                                  outcome
====================================================  ====================================================================================
two headers, any lanes, any addresses                 order is free between lanes and between any two requests
one lane, hit after miss, the same page included      order is free: hits pass misses
two lookups to one slice in one cycle                 both complete; the second one a cycle later
a fill and a lookup of its set in one cycle           the lookup sees the set either before or after the fill; a miss that follows walks again
a miss to a cluster whose walk is live                joins that walk
a store and a completion of the same entry            both counted, in either order
a store to a cluster when the table is full           the slice stalls until an entry frees
a request to a blocked cluster                        parks and reissues after the release; one with cause 1, 2 or 7 leaves as that fault
a walk or a fill that meets a shootdown               dropped; its waiters look up again
a flush while walks are live                          those walks end stale; flush done after they retire
a block command while one is active                   rejected, ``IRQ_STATUS.cmd_error``
a walk's fill on its way when the block starts        written and invalidated, or dropped; ``block_done`` follows its report
a load translated before a block                      may leave east after ``block_done``; only stores are waited for
a request whose page is mapped while a walk is live   never faulted by that walk; it looks up again if the walk does not cover it
two pages of a cluster, valid but not contiguous      both translate; each fill replaces the other's entry, so either may walk again
====================================================  ====================================================================================

A requester that needs two requests in order waits for the completion of
the first before sending the second.

Shootdown
~~~~~~~~~

Firmware writes the cluster key (GA[56:15]) to ``SD_KEY_LO`` and
``SD_KEY_HI`` and writes ``CMD.block``. The RMU then blocks the cluster,
invalidates its cached entry, stops every walk of it, and waits for every
store to the cluster already translated to complete. It then sets
``IRQ_STATUS.block_done``. From then until the release, every request to
the cluster that has no cause 1, 2 or 7 waits inside the RMU, no store to it
is outstanding, and no new translation of it is made. Firmware moves the
pages, updates the page tables, and writes ``CMD.release``. Requests that
waited then look up again, and ``IRQ_STATUS.release_done`` is set.

Registers
---------

AXI4-Lite, 32-bit registers, byte strobes honoured. Every access answers
OKAY. An unmapped address reads as zero and ignores writes, and address bits
[1:0] are ignored. The port takes one write and one read at a time. The
address and the data of a write may come in either order or together, and
the write takes effect on the AXI edge that raises ``s_axi_bvalid``. A read
whose address is taken on that edge returns the value from before the write.

=======  =============  ======  ==========================================================
offset   name           access  fields
=======  =============  ======  ==========================================================
0x000    ID             RO      0x524D5530
0x004    CTRL           RW      [0] enable (reset 0)
0x008    ROOT_LO        RW      [31:12] root table address [31:12]; [11:0] read as zero
0x00C    ROOT_HI        RW      [14:0] root table address [46:32]
0x010    SD_KEY_LO      RW      shootdown key [31:0]
0x014    SD_KEY_HI      RW      [9:0] shootdown key [41:32]
0x018    CMD            WO      [0] block, [1] release, [2] flush walk caches; reads zero
0x01C    STATUS         RO      [0] ready, [1] block busy, [2] blocked, [3] release busy, [4] flush busy
0x020    IRQ_STATUS     W1C     [0] block_done, [1] release_done, [2] flush_done, [3] fault, [4] cpl_error, [5] cmd_error
0x024    IRQ_ENABLE     RW      same bits (reset 0)
0x028    FAULT_ADDR_LO  RO      GA[31:0] of the first fault since ``IRQ_STATUS.fault`` was cleared
0x02C    FAULT_ADDR_HI  RO      [19:0] GA[51:32]
0x030    FAULT_INFO     RO      [2:0] cause, [15:4] source, [27:16] tag, [31] valid
=======  =============  ======  ==========================================================

``STATUS.ready`` is set once the caches are clear after reset. A shootdown
shows block busy from its block command until ``block_done``, and blocked
from then until ``release_done``. Release busy runs from the release command
until ``release_done``, and flush busy from the flush command until
``flush_done``.

A write of ``CTRL.enable`` applies to every request on ``req_`` from the core
cycle that begins with the write's AXI edge, and to none before. Bits
outside the listed fields read as zero and ignore writes.

A write to CMD with the strobe of byte 0 set and exactly one command bit
starts that command when STATUS allows it:

=======  ==============================================
command  starts when
=======  ==============================================
block    ready, and neither block busy nor blocked
release  ready and blocked, and not release busy
flush    ready, and not flush busy
=======  ==============================================

Any other command, including one written before ready or with more than one
bit set, is ignored and sets ``cmd_error``. Only bits [2:0] are command
bits. A write with none of them set, or without the strobe of byte 0, is no
command. A read of STATUS issued after the write response shows the command
that the write started.

An event sets its bit on an AXI edge: ``cmd_error`` on the edge that
answers the write, ``fault`` on the first AXI edge after the second core edge
that follows the cycle in which the faulting header is on ``xlt_``, and
``cpl_error`` on the first AXI edge after the eighth core edge that follows
the cycle in which the refused completion is on ``cpl_``. An event that
arrives on the AXI edge of a write that clears its ``IRQ_STATUS`` bit leaves
the bit set.

The fault log keeps the first fault since ``IRQ_STATUS.fault`` was last
clear. ``FAULT_INFO.valid`` is ``IRQ_STATUS.fault``, and the three fault
registers read as zero while it is clear. A fault that arrives on the edge
that clears ``IRQ_STATUS.fault`` is logged, and the bit stays set.

Reset
-----

``rst_n`` must be held low for at least 16 cycles of ``core_clk`` while
``clk`` and ``axi_clk_en`` run. A reset clears every queue, walk, count and
register, and the tag and walk caches are cleared after it.

After ``rst_n`` falls, ``xlt_valid`` and ``req_credit`` can still be high
until the fourth core edge that samples ``rst_n`` low, ``ptw_req_valid``
until the fifth, and the AXI ready and response signals until the first AXI
edge from that fourth edge. Transfers then in flight are lost. ``rst_n`` is
also the reset of the AXI4-Lite interface: the AXI master is reset with the
macro, and a transfer in flight when ``rst_n`` falls is abandoned on both
sides.

After the reset the ports behave as follows:

* the west link returns its first credits once the caches are clear;
* the east link starts again with 16 credits a lane and takes no old completion;
* the page-table port issues no read until the walk caches are clear;
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` rise on the first
  AXI edge from the fourth core edge that samples ``rst_n`` high, before the
  caches are clear; a transfer presented before that waits.

There is one reset domain. The AXI registers see edges while reset is
asserted, so they are cleared with the core.
