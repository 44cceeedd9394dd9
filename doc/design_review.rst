Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it, and its replay and shootdown rules were reviewed a second time. Every
finding below was shown with a failing case, and the plan was changed as
stated before the design work that depends on it. Rows 1 to 7 are the first
review, rows a to e the second.

Bench tests are named by their ``+test`` value. One bench run can hold
several tests in a row, each from its own reset, and the cases listed for
them are in the testbench source. A run marked planned does not hold the case yet. Model runs
are those of ``make model``, described in the protocol models note.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After reset every tag is invalid and two lookups a cycle miss. The
       register files take one header a cycle, so a four-entry staging queue
       is full after four cycles with twelve lookups still between C2 and C7,
       and C8 cannot stall. Misses are lost.
     - high
     - A staging entry is reserved at issue with the replay slot and the east
       credit, and returned on a hit. Staging has 16 entries, two lanes times
       the eight-cycle loop, and a miss burst throttles issue to one a cycle.
     - test=miss_burst; model run fault.staging_at_issue
   * - 2
     - Load A to cluster K waits for walk w. A shootdown of K makes w stale,
       or its fill meets the block at S1 and is dropped. Waiters were made
       ready only by a written fill, so A waits forever and later misses to K
       join w.
     - high
     - Every walk ends with one report (filled, dropped or stale), which
       retires it and makes its waiters ready. A walk is stale only until its
       fill is sent, so the report is never doubled.
     - test=shootdown (a walk live at the block, its fill before or after);
       model run fault.every_end_reported
   * - 3
     - Load R meets the block at S1 in cycle t. The release reaches the top
       at t+2 and readies the blocked entries, but R is written to the replay
       buffer at t+5 and waits for a release that never comes. A readied
       entry can also reach S1 before the clear and park again.
     - high
     - The release goes through S1 of the owner, clears the flag and sends a
       marker down the result path behind every blocked result. Blocked
       entries become ready when the marker leaves staging.
     - test=shootdown (requests in every cycle around the release); model runs
       fault.marker_on_result_path and fault.marker_in_order
   * - 4
     - Loads A (page 2) and B (page 5) of one cluster share walk w. PTE 2 is
       invalid and PTE 5 valid. Faulting every waiter faults B although its
       page is mapped.
     - high
     - A fault report faults the walk's starter only. The other waiters look
       up again and walk for themselves if their page is not covered (see
       row d).
     - test=walks (two pages, one invalid; pages that are not contiguous);
       model run fault.fault_every_waiter and the progress check of every
       message run
   * - 5
     - A store leaves with handle (slice 0, entry 0). A reset clears the
       counts and a new store to cluster Y takes entry 0. The old completion
       arrives on ``cpl_`` and takes Y's count to zero while its store is in
       flight, so a shootdown of Y acknowledges early.
     - high
     - The east link is reset with the RMU, so no old completion can arrive.
       A decrement of a zero count is ignored and raises ``cpl_error``.
     - test=table_full (completions from before a reset, zero-count
       completions); test=reset_axi (a reset in each cycle of an
       out-of-range and a refused completion's way to ``IRQ_STATUS``, from
       the cycle the table registers them); model run
       fault.reset_clears_east
   * - 6
     - The AXI clock's phase was set by reset release. With the chip's AXI
       master on the other phase, an input launched at 0 with 900 ps outside
       is captured at 1 ns, leaving 70 ps, and an output fails by 100 to
       250 ps. Timing against the block's own generated clock does not show
       it.
     - high
     - Input ``axi_clk_en``, the chip's one-in-two enable, drives the
       divider's clock gate, so the AXI edges are the chip's. It keeps
       toggling through reset. Its budget is half a core period.
     - test=axi and test=reset_axi (both phases after a reset); signoff
       timing of the AXI ports against ``axi_clk``
   * - 7
     - Closed exactly to its own limits, A0 leaves the B0 ECO over 3% of
       instances: about 552 SRAM inputs a slice sit just above zero hold
       slack (cap 630), and about 920 spine nets sit near 90 ps (cap 390).
     - medium
     - A0 is repaired with about 5 ps of extra hold margin at FF and a slew
       target below 90 ps on data nets. Every A0 run records the endpoints
       within 5 ps of hold slack and the data nets between 70 and 90 ps.
     - runs table columns ``hold_within_5ps`` and ``data_nets_70_90ps``; the
       B0 run record with instances added, resized and moved per level
       (planned)
   * - a
     - Walk w reads a level-3 entry, firmware changes it and flushes the walk
       caches, and w then writes the old entry back into the cleared cache.
       A walk that starts during the 256-cycle clear can also hit an entry
       the clear has not reached.
     - high
     - The plan's rule stands: a flush marks every live walk stale, bars
       their cache writes and is done when they have retired. The model added
       that walks treat the caches as missing and write nothing while they
       clear.
     - test=flush (walks live at the flush); a walk in the clear window
       (planned in test=flush); model runs fault.flush_marks_stale and
       fault.clear_bars_cache
   * - b
     - A store faults and leaves with handle zero, which also names entry 0
       of slice 0. If it were completed, it would take that entry's count
       down while another store of the cluster is in flight, and a block
       would acknowledge early.
     - high
     - The plan's rule stands: a header with fault set carries a zero handle
       and is never completed. The model found no other path.
     - test=table_full; model run fault.fault_not_completed
   * - c
     - The release marker enters one lane queue, leaves staging and readies
       the blocked entries while a blocked request of the other lane is still
       in its lane queue. That request then waits for a release that has
       passed.
     - high
     - The plan's rule stands: a marker copy goes through each lane queue
       with a staging entry reserved for each, and the entries are ready when
       both copies have left staging. The model showed that a copy can
       overflow a lane queue whose 16 credits are all held by lookups, so
       each copy also holds an east credit of its lane.
     - test=shootdown; test=release_credits (a release with lane 0's credits
       withheld); model runs fault.marker_both_lanes and
       fault.marker_takes_credit
   * - d
     - Load B to page 6 arrives after firmware mapped page 6 and joins walk w,
       whose leaf line was read before the mapping. Faulting waiters whose
       PTE is invalid in that line faults B for a page that was mapped during
       its whole life.
     - high
     - The plan's rule stands: a walk's fault faults only its starter, and
       joined waiters look up again.
     - test=walks (a request joins a walk after its page was mapped); model
       run fault.fault_by_line
   * - e
     - West credits held across a reset would let the sender overrun the
       ingress FIFO, and a page-table read outstanding at reset would return
       with the ID of a new walk and give it the wrong line.
     - high
     - The plan's rule stands: the west sender is reset with the RMU and
       restarts at zero credits, and the memory discards outstanding reads
       before ``rst_n`` is released. The credit case is argued, not modelled.
     - test=reset; model run fault.reset_discards_reads

The models also settled one rule that neither review had raised. A fill that
left the walker before a block step can wait in the fill router and the
slice's fill buffer. If it reached S1 after the release, the entry it carries,
read before the page tables changed, would be used. The walker now
acknowledges a block only once every walk of the key that had sent its fill
has retired (model run fault.block_ack_after_retire; test=shootdown, a walk
live at the block with its fill before or after).
