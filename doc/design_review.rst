Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan added cases S1 to S6. Every finding below was fixed in the plan or the
specification, and each names the test or run that covers it.

Every bench run of the first table passes on the RTL of 49a0a81 in Verilator
and in four-state simulation. Both models pass ``make model``, and each of the
faults they found is put back by a switch and caught (``make model-faults``).
The placed timing of the bank (+45.2 ps, run ``place-2``), the IR trial (0.26%
and 0.27%, run ``trial-ir``), the top's global route (no overflow after the
fix in run ``route-2``) and the tracker's utilization (55.0%) are recorded in
runs/. Sign-off's ir check has run on the bank only (passed); the top's is
open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A miss into a full set needs an eviction and a place for the waiting
       request, but only one tracker entry was reserved. With the tracker
       nearly full the bank would stall, block the updates that free entries,
       and all four banks would deadlock. A set whose ways are all busy had no
       victim.
     - high
     - No bank decision waits. Each bank owns an eviction entry outside the
       crossbar's count. A request waits in its own entry, behind the eviction
       or for the bank when no victim or eviction entry is free.
     - pipeline model (deadlock); bench run ``fill``
   * - R2
     - A writeback of a modified line and another core's read meet in one
       bank. The read recalls the owner, the writeback queues behind it, and
       the reader gets stale memory data or both wait on each other.
     - high
     - A writeback that finds its line busy is matched to the open
       transaction. Its fabric WRITE goes before that transaction's READ, and
       the transaction ends only after the write completes.
     - message model (data, deadlock); bench run ``directed``
   * - R3
     - The banks' 2.0 passes a cycle are also spent on updates and replays. At
       10% evicting misses, 1.6 requests a cycle need 2.08 passes.
     - high
     - The budget counts every pass, and the specification defines the
       sustained workload with 5% transactions.
     - bench run ``workload`` (FIGURE requests_per_cycle)
   * - R4
     - The bank held a request for a set conflict after the arbiter had sent
       the next one into the slot, which was lost.
     - medium
     - The set rule sits in the crossbar, which knows the last two sets
       issued to each bank. The bank never holds.
     - pipeline model; bench run ``directed`` (back-to-back requests to one
       set)
   * - R5
     - A write's final update granted four waiting readers with one response
       place reserved.
     - medium
     - A tracker request reserves a response place for each core that it
       answers, four at most.
     - bench run ``directed`` (grouped grant with the response channel short
       of credits)
   * - R6
     - After a core reset alone the SRAMs keep busy entries and random words,
       and acks and fabric responses from before the reset complete reused
       transaction numbers.
     - high
     - Each bank sweeps its sets before any credit is granted. Transaction
       numbers carry an epoch bit; old-epoch acks and responses are dropped and
       counted.
     - bench run ``core_reset``, also in four-state simulation, where the
       bench fails on any unknown output after reset
   * - R7
     - The fabric bridge saw only its own side's reset, read stale slots after
       a core reset and let the Gray pointer jump.
     - high
     - Each domain's reset is synchronized into the other, and both halves of
       each bridge FIFO leave reset only after both sides saw the release.
     - bench runs ``fabric_reset`` and ``core_reset``; sign-off crossings
   * - R8
     - A credit link cannot refuse a flit. During a fabric reset the router
       still held credits, and after a core reset the router could send a
       cycle before the slice was ready.
     - high
     - Senders start from zero credits. A receiver grants its buffer size once
       its reset and sweep are over. The mesh links keep working during a
       fabric reset.
     - bench runs ``core_reset`` and ``fabric_reset``; the bench's assertion
       that no flit arrives without a credit
   * - R9
     - A way taken out of use on a double error or a way-disable write dropped
       its other entries from tag match, and a write was granted while their
       sharers kept copies.
     - medium
     - A way-disable mask stops allocation only. An uncorrectable entry sets a
       sticky fatal status with its set and way and is written as empty.
     - bench run ``config``
   * - R10
     - With the write three cycles after the read, the write cycle needed about
       1,013 ps against 952, before the victim-choice change after freeze.
     - medium
     - The write comes five cycles after the read, and victim choice keeps
       about 100 ps of slack.
     - placed timing of ``dir_bank`` at SS
   * - R11
     - A bank's macros draw about 1.85 W/mm2. With feeds 50 um apart the top's
       grid drops 3 to 4%.
     - medium
     - The 3% is shared as 0.5% in a partition and 2.5% in the top, with feeds
       no more than about 40 um apart, and an IR trial of one bank first.
     - IR trial of ``dir_bank``; sign-off ir at every level
   * - R12
     - The strip under the notch carried about 1,200 horizontal wires, 93% of
       its tracks at 50 um.
     - medium
     - Tracker messages travel in two halves, and the strip is sized from the
       wire count at 60% track use.
     - global route of ``aweigh_dir``: overflow and congestion at the strip
   * - R13
     - The tracker's 19,000 scan flops did not fit 12,000 um2 at 55%.
     - medium
     - The tracker is planned at about 20,000 um2 at 55%.
     - tracker floorplan and placement: utilization from the project's script
   * - S1
     - A writeback could not enter while the tracker was full of requests
       waiting for it, so the slice hung.
     - high
     - The crossbar issues a request even with no free entry. One that needs
       an entry is answered RETRY, and a writeback to a busy line needs none.
     - bench runs ``fill``, ``directed`` and ``cases_resets`` (case
       ``fabric_reset_resend``); the last found writebacks sent again after
       ERR meeting their transactions still open, so a matched writer's
       answer now follows the final update (runs/deadlock.rst)
   * - S2
     - A miss waiting for an eviction left its line unmarked. Another request
       allocated the line, and the eviction's update allocated it again.
     - high
     - The eviction's final update decides the waiting request afresh, after
       tag match in the set it reads, and requests waiting for an eviction are
       not matched by address in the tracker.
     - pipeline model; bench run ``directed``
   * - S3
     - A request waiting for the eviction entry waited for a transaction on its
       own set that might never come, and a deferred request could reach the
       tracker after its transaction had ended.
     - medium
     - A request that waits for the bank is replayed when any transaction of
       that bank ends or its eviction entry is freed. A deferred request that
       reaches the tracker after its line's final pass has taken the waiters
       waits at the end of the bank's list, counted by that pass (6cd50b8).
     - pipeline model; bench run ``random``
   * - S4
     - An invalidation overtook a delayed write grant, and the core dropped
       its copy and acked, leaving two owners.
     - high
     - Invalidations are marked INV (sharer) or RECALL (owner). A core with a
       request pending holds a recall until its grant arrives, and uses the
       data of a grant that follows an INV once.
     - message model; bench run ``directed``
   * - S5
     - An eviction notice and the same core's ack were both counted, so a
       write was granted while a sharer kept its copy.
     - high
     - Every listed core acks every invalidation, flagging a writeback in
       flight. A notice never changes the ack count.
     - message model; bench run ``directed``
   * - S6
     - A core reset alone emptied the directory while other tiles kept lines,
       some modified, so a later read fetched stale data.
     - high
     - After a core reset alone the slice flushes every core's lines of this
       slice before it accepts a read or write, and writebacks from unlisted
       cores go to memory.
     - bench run ``core_reset``

Review of the changes after the RTL freeze
------------------------------------------

Two changes after the RTL freeze altered the specification: requests that wait
for their bank are replayed in arrival order (018b6dc), and a fabric WRITE
caught by a fabric reset is sent again instead of answering ERR (df9eea9). A
reviewer who had no part in them read only the interface, the plan and the
change, and worked cases through them. No simulation was run for the review.
Rows L5 to L8 and L11 were fixed in the text. Rows L1 to L4, L9 and L10 were
fixed later in the text, the RTL and the models, each with a directed case that
failed before its fix (runs/protocol_cases.rst). The cases run in the grouped
bench runs ``cases_resets``, ``cases_errors`` and ``cases_order``, and each
still runs alone by its own name. What they leave open stands in
runs/weaknesses.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A plain WB whose WRITE gets a fabric error response is answered ERR
       after the bank has freed the writer's entry, so a miss that waited
       behind it is granted memory's older version while the writer still
       owns the line.
     - high
     - a listed owner's WB keeps its entry busy until the WRITE completes;
       its final update frees it with WB_ACK or, after an error response,
       writes it back as owned with ERR, and the writer drops a copy kept for
       RECALL_S (Requests, Core rules; 1ed7b22, 01208d7, eff1f21)
     - run ``cases_errors``, cases ``l1_write_error_owner`` and
       ``wb_err_owner`` (third part rewritten, 203f632); message model
       variant ``protocol_errors``, fault ``WB_UNLISTS_WRITER``
   * - L2
     - An EVDONE whose matched WRITE gets an error response is both in error
       and freeing its victim, and the text names no requester for it.
     - medium
     - an eviction in error keeps its victim, not busy, so the matched writer
       stays owner; the EVDONE decides the waiting request, the eviction's
       requester, which is not answered ERR (Fabric error responses;
       1ed7b22, 01208d7)
     - run ``cases_errors``, case ``l2_evict_write_error``; variant
       ``protocol_errors``, fault ``WB_UNLISTS_WRITER``
   * - L3
     - A fabric reset that overlaps a core reset counts as a reset of both
       domains, so no FLUSH is sent while other tiles' cores may still hold
       lines. This predates both changes.
     - high
     - a FLUSH follows every core reset, power-on included (Flush after a
       core reset; 1ed7b22, 014cf4b); the epoch rule is unchanged, see
       runs/weaknesses.rst
     - run ``cases_resets``, case ``l3_overlapping_resets``; every run and
       every case starts after a FLUSH; variant ``protocol_reset``, fault
       ``FLUSH_AFTER_EVERY_RESET``
   * - L4
     - A core reset alone while a caught WRITE waits to be sent again loses
       it, and its writer, which acks FLUSH only once its WBs are answered,
       waits for a WB_ACK that never comes. The second change makes this
       window as long as the fabric reset, and a core reset during any plain
       WB has the same shape.
     - high
     - a core answering FLUSH sends again every WB that the reset lost (Core
       rules; 1ed7b22); the bench's cores do so by default (a65762f). A WB
       whose write completed but whose answer was lost is sent again too; a
       grant leaves only after the WB answers ahead of it and the FLUSH
       follows a quiet time, so no core holds a newer version (Ordering,
       Flush after a core reset; 3d0dcec, 660e4a9, 769c6e1)
     - run ``cases_resets``, cases ``l4_caught_write_core_reset`` and
       ``l4_plain_wb_core_reset``; run ``core_reset``; variant
       ``protocol_reset``, faults ``RESEND_ON_FLUSH``, ``WB_ACK_FIRST``,
       ``GRANT_FENCE``, ``QUIET_WINDOW``, ``OPEN_GATE``; cases
       ``flush_wb_after_newer_owner`` and ``read_held_at_core_reset``
   * - L5
     - Nothing said that the memory side drops the requests it took before a
       fabric reset, so a WRITE sent again could be answered twice.
     - medium
     - the interface states it (Fabric reset)
     - bench model of the fabric; runs ``cases_resets`` (case
       ``fabric_reset_resend``) and ``cases_errors`` (case ``wb_err_owner``)
   * - L6
     - Grouped grants of a read transaction that ends in error were undefined.
     - medium
     - such an update grants no waiting reader, and its waiters move to the
       bank's list (Grouped grants)
     - none
   * - L7
     - No core rule covered ERR on RDS or RDX.
     - low
     - the core sends the request again (Core rules)
     - none (the bench's cores do not send it again)
   * - L8
     - The instant at which a fabric reset is seen was undefined.
     - low
     - defined as the first core cycle of the synchronized reset; a second
       pulse within one bridge reset is the same reset
     - run ``cases_resets``, case ``fabric_reset_resend`` (two resets)
   * - L9
     - A new request of the same line can reach the bank between a bank event
       and the replay of an older waiter, and is served first.
     - medium
     - only the head of a bank's waiting list is replayed, and a set's count
       of requests waiting for the bank or an eviction holds every new read
       of the set behind them (Requests waiting for the bank; 1ed7b22,
       b63b1a9, adb7152, 30e459d); the waiters of a line whose transaction
       ends move to the bank's list, and a head that finds its line busy
       keeps the head (11c4634, 6c6fa3f); a read of a busy line waits behind
       the line even while its set has waiters for the bank, and a grouped
       grant grants no reader newer than a waiting RDX of the line (ab1b57d)
       or of the bank's list (fd1ed18); a request deferred just before its
       line's final update is counted by that update and waits at the end of
       the bank's list, a named reader that finds no free way waits ahead of
       the moved waiters, a head whose replay evicts keeps the head
       (6cd50b8), a request waiting for its eviction holds back the
       waiters of its line that it must go ahead of (7de999e) until the
       outcome of its EVDONE pass, and one that this pass defers takes the
       place of the oldest waiter that it held (b3c7226, 52f14db)
     - run ``cases_order``, cases ``l9_new_request_overtakes``,
       ``l9_replay_waits_again``, ``park_order``,
       ``deferred_read_behind_eviction``, ``waiter_before_new_rdx``,
       ``head_replay_behind_update``, ``older_line_waiter``,
       ``grant_behind_older_rdx``, ``grant_behind_deferred_head``,
       ``deferred_during_final_pass``, ``named_reader_full_set``,
       ``evdone_deferral_granted``, ``rdx_behind_evicting_read``,
       ``rdx_behind_evdone_deferral`` (24 timings),
       ``evdone_deferral_victim_reader``, ``grant_past_freed_waiter`` and
       ``high_entry_waiter_replayed``; pipeline
       model, faults ``REPLAY_ALL_WAITERS``, ``HOLD_NEW_READS``,
       ``MOVE_WAITERS``, ``COUNT_MOVED_WAITERS``, ``HEAD_KEEPS_PLACE``,
       ``GRANT_STOPS_AT_WRITER``, ``BUSY_LINE_FIRST``,
       ``GRANT_STOPS_AT_BANK_WRITER``, ``LATE_DEFER_COUNTED``,
       ``NAMED_READER_PARKED``, ``EVICT_HEAD_HOLDS``, ``EVICT_HOLDS_LINE``,
       ``EVICT_HOLD_TO_OUTCOME`` and ``REQUEUE_BEHIND_UNHELD``
   * - L10
     - With ways disabled, a request whose set holds no candidate way at all
       waits for its bank forever, and a WAY_DISABLE write replays nothing.
       This predates both changes.
     - low
     - a read whose set has every way disabled or its own is answered RETRY,
       and a WAY_DISABLE write replays nothing (Allocation and victims;
       1ed7b22, 646ee42)
     - run ``cases_order``, case ``l10_no_candidate_way`` (the models leave
       out way disable)
   * - L11
     - "Arrival order" and the events that replay the bank's waiters were not
       defined.
     - low
     - defined as the order in which the tracker takes the WAIT messages, and
       the three events are named (Allocation and victims)
     - run ``cases_order``, case ``park_order``

Review of the tracker set pool
------------------------------

The proposal "Tracker set pool and message lanes" in doc/plan.rst and its
measurements in runs/tracker_ports.rst were read by a reviewer who had no part
in them, with the interface, the rest of the plan and the present RTL of the
tracker, crossbar, relays and bank. The proposal has no RTL yet, so each case
was traced by hand through its text and through the present modules that it
keeps. No simulation or Murphi run was made. The bursts of P2 were also counted
in a rough cycle model of the message path, made for this review and not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - A pool full of held sets deadlocks the slice. A set held behind a
       writeback from a core that is not listed is freed only after that
       writeback's WB_ACK leaves the tracker, which needs a credit of the
       crossbar's tracker queue. That queue is served in order, and its head
       can be a pass for the bank whose queue head waits for a slot. The
       plan's Deadlock and Resets bullets miss this link. A held set needs
       such a writeback on a line listed for other cores, which we found only
       after an uncorrectable entry dropped the owner, or after a grant that
       outlived a core reset, which the quiet time before FLUSH now rules out.
     - high
     - A held INVAL or EVICT sends its flits and counts its acks at once, and
       only its completion and fabric accesses wait behind the writeback, so
       no slot waits for the crossbar. Change B must then count such a
       transaction as one that sent invalidations.
     - to be written: run ``pool_held_sets``, which builds the trace below.
       The message model opens an INVAL without looking for such a writeback
       and loses no entries, so the proposed pool of one set cannot reach
       this case as it stands
   * - P2
     - While the pool is full, more stops than the plan says. A bank whose
       head waits for a slot gets no pass at all, hits included, and a pass
       for that bank at the head of the crossbar's tracker queue holds back
       the final updates, replays, EVDONEs and own answers of every bank.
       Sets then leave at 0.2 a cycle, against the 0.5 opening messages a
       cycle that the tracker takes today. The sustained workload never fills
       the pool.
     - medium
     - State the cost in the plan's Throughput section and measure it; no
       change is needed for the 1.6 requests a cycle.
     - to be written: ``recall_burst``, 15 RDX recalls to each bank within
       30 cycles, reporting the cycles that each lane spends without credit
   * - P3
     - Cutting ``cfg_data`` to bit 0 removes the clear of change B, which
       makes TRK_STATUS[1] a sticky RW1C bit cleared by bit 1 of the written
       value (``access_clear_stray`` takes ``cfg_data[1]``). A CFG_WR of 0x2
       to TRK_STATUS then leaves the bit set, and an ECO cannot add the pin.
     - medium
     - Keep ``cfg_data[1:0]`` (1,316 ports).
     - run ``stray_ack`` of change B, step "a write of 1 clears it", on the
       new pins
   * - P4
     - The Deadlock bullet says that the payload read port is shared round
       robin. ``trk_payload`` grants it in fixed order (invalidations, fabric,
       crossbar requests), so the sender is never kept waiting. The argument
       stands.
     - low
     - Correct the text.
     - none

Trace of P1
~~~~~~~~~~~

Eight lines A0 to A7, four in bank 0 and four in bank 2, are each listed
SHARED by core 3, while core 20 still holds each one modified, because its
owner entry was found uncorrectable and written empty before core 3 read the
line. A directed run can build this with INJECT.

#. ``fabric_rst_n`` falls, so no fabric request leaves the tracker.
#. Core 20 sends WB for A0 to A7. Each pass finds the line SHARED without
   the writer and sends WB with the recall flag clear. The tracker opens eight
   KIND_WB entries with ``writer_listed`` clear, and the bank leaves the lines
   not busy.
#. Core 40 sends RDX for A0 to A7. Each pass finds the line SHARED by core 3
   and not busy, and sends INVAL. In the tracker the open writeback of the
   line is the root, so each INVAL becomes HELD and keeps slots 0 to 7.
#. In bank 1, RDX of line B (shared by core 5) sends INVAL, which waits at
   the head of bank 1's queue. Four later misses of bank 1 fill its three
   other places and its relay, so the crossbar's message credits of bank 1
   reach zero.
#. Transaction 17 of bank 1, whose flits left before the pool filled, gets
   its last ack. The tracker sends its UPDATE, which reaches the head of the
   crossbar's tracker queue and waits for a message credit of bank 1. Three
   UPDATEs of bank 3 fill the queue behind it, and the tracker's four
   credits are spent.
#. The bridge leaves reset, and the eight WRITEs are sent and answered. Each
   writeback is complete, but its WB_ACK (``JOB_WB_END``) needs a credit, so
   none is built, no writeback reaches RELEASE and no held INVAL opens.

No slot, credit or timer frees any of these, and every bank stops once its
tracker passes stop. The same loop follows a fabric reset that catches the
WRITEs, so the plan's "which the bridge's return from reset bounds" does not
hold.

Trace of P2
~~~~~~~~~~~

Cores send RDX to lines owned in another segment, 15 to each bank, so that
every bank issues a recall pass every two cycles. The tracker takes one
opening message every two cycles. The sender spends five cycles on a set of
one segment, and a slot is held for at least seven cycles, from the pop until
the cycle after its flit reads the mask. About 20 cycles after the first
message, eight sets wait, and from then on the tracker takes a set only when
the sender frees a slot. Each bank's four places and relay fill, its message
credits reach zero, and the crossbar issues that bank neither recalls nor
hits. In the rough count the last message was taken after about 270 cycles
against about 130 today, and each lane spent about 90 cycles more without
credit. With eight recalls to each bank the lanes spent 3 to 12 cycles more.
A burst in one bank added nothing, because its 15 entries fit the eight slots
and five places while the sender runs.

Cases that held
~~~~~~~~~~~~~~~

- Sustained workload. The 0.085 recalls a cycle keep the sender 43% busy and
  about one slot in use, so no pass is lost. The packed lanes keep the
  two-beat rhythm and the credits, so neither passes nor hit latency change.
- Evictions. Each bank has one eviction entry, so four EVICT sets at most,
  which never fill the pool alone.
- Flush. The core reset before it frees every slot, and during the flush
  only WBs get entries, which carry no set. FLUSH takes no slot, and its
  entry (63, bank 3's eviction entry) cannot be wanted by a miss meanwhile.
- Invalidation credits withheld. Only open sets wait, and they drain once the
  credits return. Acks and fabric responses are taken every cycle and do not
  pass through a bank's queue.
- DONE and EVDONE behind a waiting head. A bank's DONE always precedes its
  later INVAL or EVICT in the same queue, so no set is held behind a final
  update, and a writeback from a core that is not listed ends without a DONE.
- Reuse of a place. A place popped in cycle p is written again at the end of
  p+3 at the earliest (credit in p+1, relay in p+2, tracker port register in
  p+3), and its set is copied in p+1.
- Core reset. The top and the partitions leave reset on the same edge, so no
  half-sent message, held header bits or slot outlives it. The credits
  restart at five (crossbar) and four (relay) with empty queues and every
  slot free, and acks of the old epoch are dropped.
- Lane format. The 95 header bits are kind 4, entry 4, has entry 1, op 3,
  core 8, line 42, data 32 and recall 1, so beat 0 carries the line down to
  bit 14. Only RDS and RDX evict, and their data is zero and reaches only a
  later pass's ``in_data``, which no response carries. The tracker never
  reads DONE's data, and it ignores ``msg_txn[5:4]`` today. The bank holds
  its header through beat 1. A held message's header can be rewritten only in
  the cycle of its second beat, after that beat reads it, because the credits
  keep a new first beat out of the cycle in which the held one leaves.
- Pins. ``ack_flit[2:0]`` and the line and zero bits of ``frsp_data`` are
  not read, ``inv_flit[24:0]`` is written as zero and not stored by the
  egress, and ``freq_data[12:0]`` is zero. In shift mode their flops, where
  synthesis keeps them, carry scan data that nothing reads. Fifty-two chains of 390 hold 19,117 flops
  with 1,163 to spare. ``msg_word[175]`` is also zero in beat 0 (kind bit 3,
  with eight kinds), so four more pins could go.

Not checked
~~~~~~~~~~~

- The proposal's RTL, its simulation and the changed models, none of which
  exist yet. In the tracker's queue the second beat's header bits must be
  registered in their own beat, because in the cycle of assembly the port
  register can already hold the next message's first beat, as in the first
  trial's fault.
- Fairness between banks for a freed slot. The message round robin also
  advances on messages without a set, and no starvation trace was built.
- Timing and area of the copy of 256 bits from 16 places into a slot, the
  sign-off time predictions, scan stitching and equivalence.
