Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan added cases S1 to S6. Every finding below was fixed in the plan or the
specification, and each names the test or run that covers it.

Every bench run named here passes on the RTL of commit 49a0a81 in Verilator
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
     - bench runs ``fill``, ``directed`` and ``fabric_reset_resend``; the
       last found writebacks sent again after ERR meeting their transactions
       still open, so a matched writer's answer now follows the final update
       (runs/deadlock.rst)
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
       finds no open transaction is replayed at once.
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
