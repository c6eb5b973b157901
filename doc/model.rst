Protocol and pipeline models
============================

We check the protocol of doc/interface.rst before the RTL with two Murphi
models, run by rumur. ``make -f model/model.mk model`` builds and runs both,
three variants of the message model and three of the pipeline model, with 4
threads by default (``MODEL_THREADS``), and fails on any error, deadlock, cover
never reached or run past fifteen minutes.
``make -f model/model.mk model-faults`` puts each fault below back into its
model by its switch and fails unless the model finds it with an error trace.
``make -f model/model.mk model-open`` does the same for the open cases, whose
counterexamples must still show.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time (4 threads)
     - result
   * - ``model/protocol.m`` (one set slot, one spare pool entry, 4 new
       requests)
     - 11,632,688
     - 118 s
     - no error
   * - ``protocol_errors`` (one fabric WRITE error, 3 new requests)
     - 7,814,378
     - 71 s
     - no error
   * - ``protocol_reset`` (one core reset, 3 new requests)
     - 14,695,312
     - 158 s
     - no error
   * - ``protocol_slots`` (two set slots, 3 new requests)
     - 4,032,654
     - 39 s
     - no error
   * - ``model/pipeline.m`` (one set slot, two message credits, no spare
       pool entry, 3 new requests)
     - 23,741,021
     - 208 s
     - no error
   * - ``pipeline_pool`` (four pool entries, one spare, 4 new requests, RDX
       on line 0 only)
     - 18,361,536
     - 171 s
     - no error
   * - ``pipeline_pool_full`` (four pool entries, none spare, 4 new requests,
       RDX on line 0 only)
     - 18,894,026
     - 186 s
     - no error
   * - ``pipeline_credits`` (three message credits)
     - 27,568,333
     - 254 s
     - no error

The figures are those of ``make model MODEL_THREADS=4`` with a request sent
back by its EVDONE pass in the place of the oldest waiter that it held, on a
shared machine, 21 minutes in all. The largest run, ``pipeline_credits``, peaks
near 5 GB. ``make model-faults`` took 23 minutes for the thirty faults (31
runs, fault 11 being in both models), and ``make model-open`` has no open case
to run. RDX on both lines in ``pipeline_pool`` passed 55 million states and 9
GB before it was stopped, so the variant keeps RDX to line 0.

Message model
-------------

``protocol.m`` holds three cores in two segments (cores 0 and 1 in segment 0,
core 2 in segment 1) and two lines of one set in a bank of two ways, so a line
shared by both segments fills the set and the other line must evict it. It
contains:

- the directory entries of the set, one for each segment that holds a line,
  with presence bits and the states SHARED, OWNED and the three busy states;
- the bank's pool of two entries, the last free one spare (see Spare entries
  below), and its eviction entry, with waiters in arrival order, replay, the
  bank wait list, grouped grants and writeback matching;
- the cores' caches with the core-side rules, including the held recall and
  the read that is used once after an INV;
- the request channels (one for each segment, in order), the response channel
  of each core (in order), one invalidation slot and one ack slot for each core
  and line (unordered against everything else), the bank-to-tracker message
  queue and the crossbar's tracker queue (in order);
- the fabric request FIFO and a memory side with one version per line, whose
  responses return in any order;
- in the variant ``protocol_errors``, one WRITE answered with the error bit,
  ERR to the requester and the matched writer, and a writer kept listed until
  its write completes;
- in the variant ``protocol_reset``, one core reset of the slice at any time,
  alone or with a fabric reset inside it, the slice's response queue of each
  channel with the writeback fence, the quiet window, FLUSH, the FLUSH_OPEN
  gate at the ingress, the epoch of invalidations and acks, and the cores'
  FLUSH rules;
- the bank's count of waiters for the set, head-of-list replay and new reads
  held behind the waiters;
- the tracker's shared invalidation sets (``SET_POOL``), one slot or two
  (``SET_SLOTS``, two in the variant ``protocol_slots``). An INVAL or EVICT
  message waits at the head of the message queue until a slot is free, and the
  bank's later messages wait behind it. Its set is sent by a rule of its own
  once the transaction is open and no other transaction of its line is open or
  updating, and that rule frees the slot. A set with no core takes no slot,
  and a core reset empties every slot;
- other banks' sets, which take any free slot while this bank's head message
  carries a set, or while one of its own sets waits in a slot already marked
  free (only fault 11 does that), and leave at any time.

A core reset clears everything inside the slice, including the two response
queues, but what is on the mesh stays there and is delivered. The cores know
nothing of the reset until FLUSH. The quiet window stands for the mesh's
delivery bound. The tracker sends FLUSH only when every response that was on
the mesh at the reset has reached its core, every ack has reached the slice and
every invalidation has been answered, except a recall that its core holds for
a grant. Until then the slice drops every request at the ingress and every
ack. An invalidation or ack of before a reset of the cores alone carries the
old epoch and is dropped whenever it arrives. After a reset of both domains
the epoch is the same, so only the quiet window keeps such acks away from new
transactions.

On FLUSH a core drops its copies and the invalidations that it holds, sends
FLUSH_OPEN, a WB for each owned line, again every WB not answered, and then
again every RDS, RDX and EVS not answered. It acks once its WBs are answered.
A request sent again carries no knowledge that a real core lacks. In
particular a WB whose write completed before the reset lost its answer is sent
again, and the writeback fence makes that safe. A matched writer's WB_ACK
enters the tracker's queue ahead of the final pass, and a grant leaves its
response queue only after every WB answer that entered the other channel's
queue before it. Only ``protocol_reset`` keeps the response queues apart from
the mesh, since without a reset they behave as one queue.

A message that a state does not expect stops the run with an assertion. The
checks are single writer or many readers, cached data equal to the last write,
memory current whenever no core owns the line or has a writeback in flight,
every grant carrying the last write, responses to a core arriving in the order
of its requests and answering exactly one request each, and no deadlock. A
core that waits for ever for an answer after a reset is a deadlock. A cover
makes sure that the run reaches the pool full with a set message at the head
of the queue and another message behind it.

``SET_POOL`` set false gives back a set for each transaction, sent as its
message is taken, as in ``model-pool-0``.

Pipeline model
--------------

``pipeline.m`` is one bank, cycle by cycle in issue slots of two cycles. A pass
reads its set when it is issued, decides three cycles later on the data that it
read and writes five cycles after the read. The crossbar issues at most one
pass a slot, the tracker's queue first, and never to a set that a pass issued
in either of the two previous slots used. Three lines (two in set 0, one in
set 1), three cores and two ways per set are modeled, with the same entries,
pool, eviction entry, deferral, replay, bank waits, grouped grants and
writeback matching as the message model, with three pool entries, the waiter
count in each set, read and written with it, and two places between bank
and tracker, from which the tracker takes a message some slots after its pass.
The crossbar issues a pass only with one of two message credits. A credit comes
back when the tracker takes the pass's message, or when the pass writes
without one. The set rule lets no more than two passes be in flight, so the
credits alone never cost a pass. The bank has no stall and no bypass.

The tracker keeps one set slot, as in the message model. Two INVALs of lines 0
and 1 can be open at once, so one can wait at the head for the other's slot.
Covers make sure that the run reaches a set message waiting for the slot, and,
with two credits, every credit spent meanwhile.

When a final update or EVDONE pass ends a transaction, the tracker gives the
pass the line's waiters as they were when it queued the pass, and the readers
that an update names. The pass adds to the set's count, in its own write, every
one of them that it does not grant, and marks each as a request that the bank
told to wait. The bank also keeps, for each request that it defers behind a
busy line, that line until the request's next pass. The final pass counts and
marks every request so kept for its line that is neither among the waiters
given with it nor named (``LATE_DEFER_COUNTED``). Such a request is one whose
DEFER reaches the tracker after the pass was queued, and the tracker holds it
until the DONE. When the tracker takes the DONE, the named readers that the
update found no way for go to the end of the bank's waiting list, in their
order (``NAMED_READER_PARKED``), then the line's other waiters, then the late
DEFERs. A new RDS or RDX of the set then waits behind them all, and the list's
head-only replays decide them oldest first. A read of a busy line is deferred
behind the line even while its set has waiters for the bank
(``BUSY_LINE_FIRST``). The final update of a read grants the oldest two waiting
RDS of the line (the model has two other cores), whatever their segments, but
none that is newer than a waiting RDX of the line, a head of the bank's list
among them (``GRANT_STOPS_AT_WRITER``), and none that is newer than an RDX in
the bank's list, whatever its line (``GRANT_STOPS_AT_BANK_WRITER``, as in
fd1ed18). Such an RDX may be a head whose replay was deferred behind this line
while its DEFER has not yet reached the tracker.

For ``GRANT_STOPS_AT_BANK_WRITER`` the tracker keeps, for each RDS deferred
behind its line, the RDX that were in the bank's list when the RDS joined the
line's waiters. An RDX that leaves the list is taken off every record, so an
RDX that joins the list later counts as newer, as the RTL's age order has it.
The grant stops at the first waiting reader with such an RDX. The list can
change while the final pass is queued, so the tracker gives the pass the
position of that stop, as it gives the number of waiters, and the check of the
grouped grant demands no grant beyond it.

A replay from the head of the bank's list that finds its line busy keeps the
head. The bank adds one to the set's count again in that pass's write, so the
entry stays counted and marked, and the tracker keeps it at the head while it
also waits behind the line's transaction. Nothing further is replayed from the
list until then. The final pass of that transaction does not grant the head,
and the DONE or EVDONE that ends the transaction replays it from the head,
ahead of the line's other waiters. If the head's DEFER reaches the tracker
after the final pass was queued, the head is replayed at once, unless an
eviction holds it, and its replay, being marked, is not held by the count.
``HEAD_KEEPS_PLACE`` false gives the moved waiters alone (fault 21).

A request that waits for its eviction holds back the waiters of its line in the
bank's list that it must go ahead of (``EVICT_HOLDS_LINE``): all of them if it
is an RDX, the RDX among them if it is an RDS. It does so whether it evicted at
its core pass, at a replay from the head of the list or at an EVDONE pass.
Readers of the line behind an RDS, and waiters of other lines, go on. The hold
lasts until the tracker takes the outcome of the EVDONE pass
(``EVICT_HOLD_TO_OUTCOME``), so no held waiter reaches the bank between the
pass and its outcome. A held waiter at the front of the list stops the replays
behind it, as a waiter that waits again does.

If that outcome defers the request behind its line or tells it to wait again,
and the request is not already in the bank's list, it takes the place of the
oldest waiter that it held (``hold_first`` in the tracker). Every waiter queued
ahead of that one stays older than the request, and every other waiter, that
one included, becomes newer. A request that held no waiter goes to the end of
the list as a new waiter does. There it is kept as a deferred head is. The
line's final pass neither grants nor moves it and counts it from the bank's
record, and the DONE replays it ahead of the waiters that it held, which the
pass moves behind it. This holds also when the tracker takes the DEFER after
the final pass was queued, and the request is then replayed as soon as it heads
the list. With ``HEAD_KEEPS_PLACE`` false the list keeps no deferred head, so a
deferred request stays behind its line alone and is moved at the DONE like any
other waiter. The RTL moves the victim's waiters to the list when it sends the
EVDONE pass, before its outcome, so a reader of the victim that lands behind a
held waiter also becomes newer than the request.

Up to 52f14db the request went ahead of only the waiters that it held and
behind every other one (``REQUEUE_BEHIND_UNHELD``, fault 30). The two rules
differ only when a waiter that the request did not hold is behind one that it
held. The old rule then gives the RTL's age matrix a cycle, and none of the
requests in it is replayed again. The model keeps the bank's waiters in one
list, which cannot hold a cycle, so with the switch it asserts that no such
waiter is there.

A head replay that evicts keeps the head (``EVICT_HEAD_HOLDS``), and when the
tracker takes the EVICT it replays the next waiter, unless the hold keeps it.
Once the EVDONE pass has been sent, the head stops the list again until its
decision reaches the tracker, and it leaves the list then unless it waits
again. An EVDONE pass lowers the count and does not raise it again for a
DEFER, so a head that it defers behind its line is counted by the final pass
of that line, from the bank's record, like a late DEFER, and stays at the head.
A waiter replayed past an evicting head and deferred behind its own line keeps
its place behind the head in the same way.

Four more covers make sure that the run reaches a deferred head behind an open
transaction, a head's DEFER after its line's transaction ended, a deferred head
RDX with a younger RDX of its channel behind it, and a final update queued with
a reader that only an older RDX of the bank's list holds back (hit in 376
states of the pipeline model and 1,828 of ``pipeline_pool``). Six covers show
the rules above reached: a late DEFER waiting to join the list behind a waiter
that its line's final pass moves, an update's DONE on its way with a named
reader that found no way, an evicting head with a waiter behind it, a waiter
replayed past an evicting head, an RDS that evicted at its core pass holding a
younger RDX of its line and channel in the bank's list, and such an RDS sent
back to the list by its EVDONE pass ahead of that RDX. A seventh cover, met in
``pipeline_pool_full`` (176 times) and left out of the other runs by their
configuration, shows a request sent back while a waiter that it did not hold is
behind one that it held.

Its checks are that every pass reads a set only after every earlier pass to
that set has written it, that the places between bank and tracker never
overflow, that no line ever has two entries in one segment, that no two owners
or an owner and a reader exist, that no RDX takes its line ahead of an older
RDX of its channel that waits for the bank or an eviction, that no read is
granted while an older RDX of its line and channel is unanswered (readers of
one channel may pass each other, and a grouped grant is checked against an RDX
that waits for the bank as against any other, ``CHECK_BANK_WRITERS``), that no
RDX is granted while an older RDS of its line and channel is unanswered, also
one that evicted at its core pass and one that its EVDONE pass deferred behind
its line (``CHECK_CORE_EVICTS``), that the final update of a read grants each
of the oldest readers that waited when it was queued, have no older RDX in the
bank's list and find an entry of their segment or a free way, and no deadlock.

A transaction may end in any slot, also while a request of its line is still
on a request channel, in a pass, or in the places as a DEFER. Up to the commit
that kept the head, the model allowed an end only once no such request was
left, which hid fault 21.

Spare entries
-------------

When no more than ``SPARE_ENTRIES`` of the bank's pool entries are free, a new
request takes its entry as a spare one. If it would be deferred behind a busy
line or told to wait for the bank, it is answered RETRY and the entry is given
back. Outcomes that open a transaction, and those of one pass, are unchanged.
The RTL keeps five of its fifteen entries spare. The message model keeps one of
its two and ``pipeline_pool`` one of its four. The pipeline model and
``pipeline_credits`` keep none of their three: with one spare, the pipeline
model never reaches three of its covers (a deferred head with a younger RDX
behind it, a grouped grant stopped by an RDX of the bank's list, a late DEFER
behind moved waiters). ``pipeline_pool_full`` keeps none of its four spare, as
in a pool of fifteen with ten free, and faults 23 and 30 run in it. A core
sends a refused request again only once an entry that is not spare is free, so
a request that only waits is not refused over and over while the pool stays
low, and a spare count that left no entry for a waiter would show as a
deadlock. Covers show a request refused for its spare entry in
``pipeline_pool`` and a read of a busy line that meets only the spare entry
free in the message model.

The rule is for throughput under a backlog, and the models pass without it as
well. Without it the message model has 17,289,818 states, and ``pipeline_pool``
becomes ``pipeline_pool_full``. Only that variant can move a reader of an
eviction's victim behind a waiter that the eviction holds, which the RTL's
pool, with ten entries that are not spare, can also do.

What the models leave out
-------------------------

- Configuration passes, way disable, ECC, and fabric resets other than one
  inside a core reset. Core resets, FLUSH and the epoch are only in
  ``protocol_reset``, fabric errors only in ``protocol_errors``.
- More than one core reset a run. No FLUSH_OPEN of an earlier flush can then
  arrive late, so the rule that ignores a FLUSH_OPEN before FLUSH has left is
  in the model but never used, and the epoch never comes back to a value that
  an old ack carries.
- The delivery bound QUIET as a number of cycles. The quiet window ends on the
  state of the mesh, which is what the bound must guarantee.
- The slice's response queues, and with them the grant's hold behind older WB
  answers, outside ``protocol_reset``. The WB_ACK ahead of the final pass is
  in every variant of the message model. On the mesh each core has a
  response channel of its own.
- In the message model, the moved waiters, the kept head, the late DEFERs,
  the parked named readers and the eviction's hold. Its transactions
  replay their waiters when the tracker takes the DONE. Its only line that an
  RDX may ask for never waits for its bank, so it cannot show the order either
  way.
- In the pipeline model, the named readers' place in the bank's list while
  the update is on its way. The RTL puts them in the list, in their age order,
  when the update is sent; the model adds those that found no way when the
  tracker takes the DONE, at the end of the list ahead of the moved waiters.
- In the pipeline model, the moment at which a waiter goes on once an eviction
  no longer holds it. The RTL replays a waiter that a bank event has made ready
  as soon as the hold ends or the evicting head's EVICT arrives. The model
  replays a held waiter at the next bank event, the EVDONE outcome at the
  latest, and the waiter behind an evicting head when the tracker takes the
  EVICT, also if no bank event came since it joined the list. A held waiter
  still reaches the bank after the tracker has taken the EVDONE outcome.
- Credits, beyond a place in each queue and the pipeline model's two message
  credits, three in ``pipeline_credits`` (the RTL has five), and the combining
  of acks (every ack counts one core).
- In the set pool, the copy of a set a cycle after its pop, slot numbers, and
  the sender's flits, invalidation credits and turns at the payload read port.
  A set is sent in one step. Other banks' sets hold no line of this bank and
  are never held.
- A set that waits behind another transaction of its line. The rule is in both
  models, but no run reaches it (see The set pool below).
- The pseudo-LRU tree (any non-busy way of another line is a victim) and the
  chain links (a line's chain is every entry with its tag).
- In the pipeline model, issue gaps of an odd number of cycles. The model
  issues in fixed slots of two cycles, while doc/interface.rst now also allows
  a gap of three cycles (it forbids one and five).
- In the pipeline model, acks and fabric accesses. An open transaction may end
  in any slot once a recalled owner's writeback has been matched, and
  invalidated sharers drop their copies when the transaction's set is sent.
- A pass held back for lack of a credit while a set message waits. Within
  three new requests a burst, the pipeline model spends its last credit only
  when nothing is left to issue, and the message model's queue never holds
  more than two messages behind a waiting set message (it has four places).

To keep each run within a few minutes, both models let the cores start at most
a fixed number of new requests between two points where the slice is quiet (4
in the message model, 3 in ``protocol_errors``, ``protocol_reset``,
``protocol_slots`` and the pipeline model). Resent requests and the writebacks
that recalls and FLUSH cause are not counted. With 4, the pipeline model had
explored more than 17 million states after 5 minutes with 2 threads. The second
line of the message model and the set-1 line of the pipeline model are only
read, by core 2. A core resends a refused request only when the crossbar has an
entry to give that is not spare, or, for a WB, when the line is busy, because a
resend into a full pool only repeats the RETRY. For the same reason a core
resends a refused RDS or RDX only after the flush. An owner writes the line
once, as soon as it is granted, with two data values, so a copy that stayed
stale across two changes of ownership would not be caught.

Decisions
---------

The specification leaves these cases open. The models follow the reading
below, and each needs a sentence in doc/interface.rst.

- A core sends its requests on the request channel of its segment's low bit,
  the same rule as for responses.
- A WB that meets a busy line needs no pool entry. The writer and its version
  are kept in the transaction's entry, which can hold one, because a line has
  one owner. See fault 3.
- WB_ACK for a matched WB is sent when its transaction ends, which is after the
  writer's ack, not when the write completes. See fault 1. It goes ahead of
  the final pass in the tracker's queue, so that it leaves the slice before
  the grant that follows the write (fault 12). ERR for a matched WB follows the
  final pass, so that the writer finds the line no longer busy when it sends
  the WB again.
- A core sends no request for a line while its WB of that line awaits WB_ACK.
  See fault 2.
- The set rule counts time, not passes. A set is blocked for the two issue
  slots after a pass to it, and an empty slot counts as one. See fault 4.
  doc/interface.rst now states the rule in cycles (four cycles), which is the
  same for passes two cycles apart.
- A miss that reaches the tracker while a WB transaction of its line is open
  sends its fabric READ only after that transaction has ended.
- An RDS that recalls an owner in another segment gets its entry at the recall
  pass, marked busy, and evicts a victim for it if no way is free. An RDS to a
  SHARED line from a segment with no entry and no free way also goes through
  eviction. An RDX never needs a new entry, because its final update rewrites
  one of the line's own ways.
- A transaction stays open for writeback matching until the tracker takes the
  DONE message of its final update. The line's waiters move to the bank's
  list and the list's head is replayed at that moment, and the eviction entry
  is freed when the tracker takes the message of the EVDONE pass. The message
  queue keeps its order, so a DEFER or WAIT decided before a final update
  always reaches the tracker before that update's DONE.
- The waiters that a final pass moves are those of its line when the tracker
  queues the pass, less a head of the bank's list that waits behind the line.
  A DEFER that reaches the tracker after that was counted by the pass from the
  bank's record, and joins the list behind the moved waiters at the DONE. A
  head's DEFER is replayed at once instead, and its replay is marked and
  passes the hold.
- A grouped grant passes over a head of the bank's list that waits behind the
  line. That reader is decided by its own replay from the head, at the DONE of
  the final update, not by the update.
- A grouped grant stops at a reader that is newer than an RDX in the bank's
  list, whatever the RDX's line. The tracker cannot tell whether that RDX's
  replay was deferred behind the line, because the DEFER may still be on its
  way. A reader passed over is decided by its own replay. See fault 24.
- A WB transaction ends with an UPDATE pass that sends WB_ACK or ERR, and
  frees the writer's entry, or gives it back as owned after ERR, when the
  writer was listed.
- Grouped grants take the oldest waiting RDS requests, whatever their
  segments, and pass over a waiting RDX or WB.
- During the flush an ack is dropped if it arrives before FLUSH has left or
  carries the old epoch. An ack after that for a transaction that expects
  none is an error in the model, as below.
- A grant that follows no fabric read carries, in the model, the memory's
  version at the granting pass, which stands for the copy that the data network
  delivers.
- An ack for an entry with no expected acks, which the slice drops and counts,
  is an error in the model. It never occurred.

Faults found
------------

Each fault has a switch in its model. ``make model-faults`` sets it, with any
other switch that its run needs, and checks that the model fails.

.. list-table::
   :header-rows: 1

   * - fault
     - switch
     - model result
   * - 1. WB_ACK sent at write completion
     - ``WB_ACK_AT_WRITE``
     - deadlock
   * - 2. request sent before WB_ACK
     - ``REQUEST_DURING_WB``
     - request from the listed owner, or deadlock (which comes first depends
       on the threads)
   * - 3. matched WB takes a pool entry
     - ``WB_MATCH_NEEDS_ENTRY``
     - deadlock
   * - 4. set rule over the last two passes, however old
     - ``SET_RULE_BY_SLOT``
     - deadlock
   * - 5. write seven cycles after the read
     - ``WRITE_AGE``
     - read before write
   * - 6. a plain WB frees its writer, an eviction in error frees its victim
       (L1, L2)
     - ``WB_UNLISTS_WRITER`` in ``protocol_errors``
     - writeback matched after the fabric read (the writer, unlisted by its
       ERR, sends the WB again into a miss that has read memory)
   * - 7. no FLUSH after a core reset with a fabric reset inside (L3)
     - ``FLUSH_AFTER_EVERY_RESET`` in ``protocol_reset``
     - deadlock (no FLUSH comes, so no core opens its gate or sends again
       what the reset lost)
   * - 8. a WB not answered is not sent again on FLUSH (L4)
     - ``RESEND_ON_FLUSH`` in ``protocol_reset``
     - deadlock (a core waits to ack FLUSH for a WB that the reset lost)
   * - 9. every bank waiter replayed at once, a replay that waits again at
       the back (L9)
     - ``REPLAY_ALL_WAITERS``
     - deadlock
   * - 10. new reads not held behind a set's waiters (L9)
     - ``HOLD_NEW_READS``
     - RDS granted ahead of an older RDX of its channel, RDX granted ahead of
       an older RDS of its channel, or RDX taken ahead of an older RDX that
       waits for the bank (which comes first depends on the threads)
   * - 11. a set slot freed when its transaction opens, before its flits are
       sent
     - ``FREE_SLOT_AT_OPEN``, in both models
     - grant carries a stale version or a second owner (message model, which
       comes first depends on the threads), second owner or a reader beside
       an owner (pipeline model, the same)
   * - 12. a matched writer's WB_ACK behind the final pass
     - ``WB_ACK_FIRST`` in ``protocol_reset``
     - a shared line has a current memory copy (failed)
   * - 13. a grant leaves ahead of an older WB answer of the other channel
     - ``GRANT_FENCE`` in ``protocol_reset``
     - a shared line has a current memory copy (failed)
   * - 14. FLUSH as soon as the slice is reset, with no quiet window
     - ``QUIET_WINDOW`` in ``protocol_reset``
     - second RETRY, or a response that the core does not expect
   * - 15. requests taken after a core reset before the core's FLUSH_OPEN
     - ``OPEN_GATE`` in ``protocol_reset``
     - second RETRY
   * - 16. held invalidations kept across FLUSH
     - ``DROP_HELD_INVALIDATIONS`` in ``protocol_reset``
     - ack for a transaction with no expected acks
   * - 17. RDS, RDX and EVS not answered are not sent again on FLUSH
     - ``RESEND_REQUESTS_ON_FLUSH`` in ``protocol_reset``
     - deadlock
   * - 18. waiters replayed when the tracker takes the final pass's DONE
       (defect 4)
     - ``MOVE_WAITERS``
     - RDS or RDX granted ahead of an older RDX of its channel (which comes
       first depends on the threads)
   * - 19. moved waiters not counted in the set's count
     - ``COUNT_MOVED_WAITERS``
     - RDX taken ahead of an older RDX that waits for the bank, or RDS or RDX
       granted ahead of an older RDX of its channel (which comes first depends
       on the threads)
   * - 20. grouped grant of one reader a segment, none in the requester's
       (defect 5)
     - ``GRANT_BY_SEGMENT``
     - a waiting reader left out of the grouped grant
   * - 21. a head replay deferred behind a busy line leaves the bank's list
       (moved waiters alone)
     - ``HEAD_KEEPS_PLACE``
     - RDX granted ahead of an older RDS of its channel
   * - 22. a grouped grant passes a waiting RDX of the line
     - ``GRANT_STOPS_AT_WRITER``
     - RDS granted ahead of an older RDX of its channel
   * - 23. a read of a busy line held behind the set's waiters for the bank
       (``older_line_waiter``)
     - ``BUSY_LINE_FIRST`` in ``pipeline_pool_full``
     - RDX taken ahead of an older RDX that waits for the bank
   * - 24. a grouped grant passes an older RDX of the bank's list whose DEFER
       has not reached the tracker (``grant_behind_deferred_head``)
     - ``GRANT_STOPS_AT_BANK_WRITER``
     - RDS granted ahead of an older RDX of its channel
   * - 25. a DEFER taken after its line's final pass was queued is not
       counted and is replayed at once (``deferred_during_final_pass``)
     - ``LATE_DEFER_COUNTED`` in ``pipeline_credits``
     - RDS or RDX granted ahead of an older RDX of its channel (which comes
       first depends on the threads)
   * - 26. a named reader that the update finds no way for is not counted
       and is handed on at the release, after the moved waiters
     - ``NAMED_READER_PARKED``
     - RDX granted ahead of an older RDS of its channel
   * - 27. no request holds the bank's list for its eviction, and a head
       replay that evicts leaves the list at its EVICT
     - ``EVICT_HEAD_HOLDS``, with ``EVICT_HOLDS_LINE`` false
     - RDX granted ahead of an older RDS of its channel
   * - 28. only a head of the bank's list holds it for its eviction
       (``rdx_behind_evicting_read``)
     - ``EVICT_HOLDS_LINE``
     - RDX granted ahead of an older RDS of its channel
   * - 29. the eviction's hold ends when the tracker sends the EVDONE pass, and
       a request that the pass defers joins the bank's list behind the waiters
       that it held (``rdx_behind_evdone_deferral``)
     - ``EVICT_HOLD_TO_OUTCOME``
     - RDX granted ahead of an older RDS of its channel
   * - 30. a request that its EVDONE pass defers goes ahead of only the
       waiters that it held (``evdone_deferral_victim_reader``)
     - ``REQUEUE_BEHIND_UNHELD`` in ``pipeline_pool_full``
     - a waiter that the request did not hold is behind one that it held (a
       cycle of the RTL's age matrix)

Fault 1. Core 2 owns line 0 and sends WB. Core 1's RDS reaches the bank first,
so RECALL_S goes to core 2. The WB is matched, its write completes and WB_ACK
reaches core 2 before the recall does. Core 2 then sends RDS for the line,
which is deferred behind the recall. When the recall arrives, core 2 holds it
because it has a request pending. The transaction waits for core 2's ack and
core 2's RDS waits for the transaction. Directed test: a recall flit delayed
in the mesh past the WB_ACK of a matched WB, then a read of the same line by
the old owner.

Fault 2. Core 1 owns line 0 and sends WB and then RDS on the same channel.
The pool is full, so the WB is answered RETRY, and the RDS takes the entry
freed meanwhile. It finds core 1 still listed as owner and is answered GNT_X,
while core 1's data is waiting to be resent as a WB. The RETRY flit also does
not say which of the two requests it answers. Directed test: a WB answered
RETRY with the pool full, followed by a read of that line from the same core,
which the testbench's core model must not send.

Fault 3. Core 1 owns line 0, and core 0's RDS of the line waits in one pool
entry behind core 1's own transaction. Core 1's WB is answered RETRY. Core 2's
RDS then takes the other entry and recalls core 1, which acks with the
writeback flag set. The transaction waits for the WB, and the WB waits for a
pool entry that only the transaction's end can free. Directed test: fill the
pool with readers deferred behind a recall, then send the owner's WB.

Fault 4. Cores send reads to both sets, and the last two passes issued go to
set 1 and set 0. Every request and final update still waiting is for one of
these two sets, so none is issued again. Read literally, the rule never ages
without a new pass. Directed test: passes to two sets, then only requests for
those sets with the crossbar otherwise idle, and a lone request to the set of
the previous pass. The cycle-based wording now in doc/interface.rst closes
this fault.

Fault 5 is not in the specification. It shows that the read-before-write check
fails when the write comes later than the set rule covers.

Fault 11. In the message model, core 0 owns line 0 and core 1 sends RDX. The
INVAL that recalls core 0 is taken and its slot freed at once. Another bank's
set takes the slot and overwrites it, so the transaction sends no recall, ends
with no ack and grants core 1 while core 0 still owns the line. In the
pipeline model, core 1 shares line 0 and core 2 shares line 1. Core 0 sends
RDX for line 0 and core 1 for line 1. The second INVAL overwrites the slot that
the first freed, so the first transaction invalidates core 2's copy of line 0,
which it does not hold, and core 0 owns line 0 while core 1 still shares it.

Faults 12 and 13. A core owns line 0 and another core's RDX recalls it. The WB
is matched and written, and the final update grants the new owner, which
writes a newer version. The old owner's WB_ACK is still inside the slice when
the core reset clears it, behind the grant in the queue of the channel that
both cores share (fault 12), or in its own channel's queue while the grant has
left on the other channel (fault 13). The new owner's version reaches memory,
and the old owner then sends its unanswered WB again on FLUSH, which puts the
older version back. With both rules a core whose WB is unanswered at FLUSH
knows that no grant of the line left after the write, so the WB sent again
writes the newest version.

Faults 14 and 15. A request answered RETRY before the reset, or sent before the
reset and taken by the slice after it, is also sent again on FLUSH, so the core
gets two answers for one request. Without the quiet window the old answer
reaches the core after FLUSH, and without the gate the slice answers the old
request during the flush. With a grant in place of the RETRY the core would own
a line that the directory has forgotten.

Fault 16. Core 0 holds a recall because its own RDX waits for a grant, and a
reset of both domains keeps the epoch at 0. After the flush core 0 is granted
its RDX sent again, answers the old recall, and the ack reaches the tracker as
a current one.

Faults 18 and 19 are defect 4 of the slice. Core 0's RDX waits behind a busy
line, the final update makes the line free and a newer RDX of the same channel
is decided before core 0's replay. Fault 20 is defect 5. A read's final update
grants only the first waiting reader of the other segment, and the check finds
a waiting reader of the requester's segment that had a way.

Fault 21: cores 0 and 1 of segment 0 and core 2 share line 0, whose two
entries fill set 0. Core 0's RDS of line 1 evicts line 0, and core 1's RDS of
line 1 waits for the bank. The EVDONE pass opens core 0's miss and the list
replays core 1, whose replay is deferred behind the miss. Without the kept
head the DEFER takes core 1 off the list uncounted. The bank keeps no record
of a waiter's replay, so the miss's final update, queued before the tracker
took the DEFER, does not count core 1 either. Core 0, granted by that update,
sends RDX of line 1, which nothing holds back, and it is granted in one pass
ahead of core 1's older RDS, both on channel 0. With the kept head, core 1
stays at the head and counted, and core 0's RDX waits for the bank behind it.

Fault 22: core 2's RDS misses on line 0, and core 0's RDX and then core 1's RDS
of the line are deferred behind it, all on channel 0. The final update grants
core 1, ahead of core 0's RDX. Fault 23 is the bench's ``older_line_waiter`` and
shows only in ``pipeline_pool``; the base pipeline model is too small for it.
Core 2's writeback makes line 0 busy, core 0's RDX of line 0 is deferred behind
it, core 2's RDS of line 1 waits for the bank, and core 1's RDX of line 0,
held behind that waiter, is replayed ahead of core 0's moved RDX.

Fault 24 was the open case ``CHECK_BANK_WRITERS`` until fd1ed18 and is the
bench's ``grant_behind_deferred_head``. The base pipeline model finds it, in
11,054,736 states in the ``make model-faults`` run. Cores 0 and 2 share line 0,
which fills set 0 with both segments. Core 2's RDS of line 1 evicts line 0,
and core 0's RDX of line 1 waits for the bank. The EVDONE opens core 2's miss
and replays core 0 from the head. Core 1's RDS of line 1 is deferred behind
the miss, and so is core 0's replay, but the miss ends before the tracker
takes that DEFER. The final update then grants core 1 ahead of core 0's RDX,
both on channel 0. With the rule, core 1 is newer than core 0, which still
heads the bank's list, so the update grants core 2 alone.

Fault 25 is the bench's ``deferred_during_final_pass`` and shows in
``pipeline_credits``. Core 2's RDX of line 0 misses, and core 0's RDX of the
line is deferred behind the miss. The miss's final update is queued before the
tracker takes that DEFER, so core 0 is not among the waiters given with it. The
third credit lets core 1's RDX of line 0 into the bank before core 0's replay.
Without the rule nothing is counted, so core 1 recalls line 0 from core 2, core
0's replay, sent at once, is deferred behind that recall, and core 1 is granted
first, both on channel 0. With the rule the update counts core 0 from the
bank's record, and core 1 waits for the bank behind it. With two credits the
DEFER and the final pass's DONE hold both, so no later request reaches the bank
before the tracker has taken the DEFER, and the base model passes without the
rule.

Faults 26 and 27 start alike. Core 0 holds line 1, whose entry fills one way of
set 0. Core 2's RDS of line 0 misses into the other way, and core 0's RDS of
line 0 is deferred behind the miss. Core 1's RDX of line 0 follows on channel
0, and in both traces it invalidates core 2's copy and is granted ahead of
core 0's older RDS. In fault 26 the final update names core 0 but finds no
entry of segment 0 and no free way. Without the rule core 0 is not counted,
so core 1's RDX is not held, and core 0, handed on at the DONE, is deferred
behind it. With the rule the update counts core 0, and core 1 waits for the
bank behind it. In fault 27 core 0's DEFER comes late, so the update counts
it and the tracker parks it, and core 1's RDX waits for the bank behind it.
Core 0's replay from the head evicts line 1. Without either rule it leaves the
list at its EVICT, nothing holds core 1, and core 1 is replayed at once. The
line hold alone keeps core 1 until the tracker has taken core 0's EVDONE
outcome, and an outcome that defers core 0 sends it back to the list ahead of
core 1, whether or not core 0 kept the head. ``EVICT_HEAD_HOLDS`` false alone
therefore passes (23,716,357 states).

Fault 28 is the bench's ``rdx_behind_evicting_read``. Core 1 owns line 0 and
core 2 shares line 1, which fill set 0. Core 0's RDS of line 1 evicts line 0 at
its core pass and waits for the eviction outside the bank's list, and core 1's
RDX of line 1 waits for the bank. Core 2's miss of line 2, in set 1, ends, and
its DONE replays core 1, which invalidates core 2's copy and is granted ahead
of core 0's older RDS, both on channel 0. With the line hold core 1 is
replayed only after core 0's EVDONE pass, which grants core 0 the line.

Fault 29 was the open case ``CHECK_EVDONE_DEFERS`` and is the bench's
``rdx_behind_evdone_deferral``. Cores 0 and 1 share line 0 and core 2 owns line
1, which fill set 0. Core 0's RDS of line 1 evicts line 0 at its core pass,
core 1's RDX of line 1 waits for the bank, held by the eviction, and core 2
writes line 1 back, which makes it busy. The EVDONE pass defers core 0 behind
the writeback, and the writeback's final update is queued before the tracker
takes that DEFER. Without the rule the hold has ended with the sending of the
EVDONE pass. Core 0 waits to join the list at the DONE, and the EVDONE's
outcome replays core 1 from the head. Core 1 misses on line 1, which the
update freed, and is granted ahead of core 0's older RDS, both on channel 0.
With the rule core 1 is still held when the tracker takes the DEFER, core 0
goes into the list ahead of it and is counted by the update, and core 1 is
replayed only after core 0. The same holds for a DEFER in time when core 1's
RDX comes after the writeback and is deferred behind it at its core pass,
ahead of core 0. Core 0 then heads the list, and the DONE moves core 1 behind
it.

Fault 30 is the bench's ``evdone_deferral_victim_reader`` and shows only
without a spare entry. Core 1 owns line 0 and core 0 shares line 1, both in
segment 0, which fill set 0. Core 2's RDS of line 0 evicts line 1 at its core
pass, and core 0's RDX of line 0 waits for the bank, held by the eviction. Core
1 writes line 0 back, which makes it busy, and then sends RDS of line 1, which
is deferred behind the eviction. The EVDONE pass frees line 1, defers core 2
behind the writeback and moves core 1 to the bank's list behind core 0. Put
ahead of core 0 only, core 2 is younger than core 1, core 1 than core 0 and
core 0 than core 2, so the RTL replays none of the three, and the model stops
at its assertion. With the rule core 2 takes core 0's place, ahead of core 1
as well, and ``pipeline_pool_full`` passes. With one entry spare core 1's RDS
is answered RETRY, so ``pipeline_pool`` cannot reach the case.

Faults 6 to 10 are the rules before the fixes of review rows L1 to L4 and L9
(doc/design_review.rst). Each counterexample is the old rule's, found on the
present models. Fault 9 ends in deadlock rather than an order failure,
because without the replay of the next waiter at a waiter's outcome a read
held behind the set's waiters can be parked after the last bank event. Fault 10
gives the order failure. The message model cannot show L9: its only line that
an RDX may ask for never waits for its bank.

Open cases
----------

An open case has a switch that turns on a behaviour which the interface
allows and the fixes do not yet cover, or a check that the rules do not yet
pass, and ``make model-open`` checks that the model still finds it. No case is
open now, and ``make model-open`` prints "no open case". The last one, a
request sent back by its EVDONE pass behind a waiter that it did not hold, is
closed by 52f14db. ``make model`` now checks the new place in
``pipeline_pool_full``, and the old rule is fault 30.

``pipeline_credits`` runs three message credits, the bench's
``deferred_during_final_pass``, and passes with the late DEFERs counted (fault
25 without them). ``CHECK_BANK_WRITERS`` is on by default, with fault 24 as its
trace, and so is ``CHECK_CORE_EVICTS``, with faults 28 and 29. A grant on the
mesh at a core reset and a WB sent again after its write completed are faults
12 to 17 of ``protocol_reset``, and the RDX overtaken behind a busy line is
faults 18, 19 and 21.

The set pool
------------

The tracker change in doc/plan.rst (Tracker set pool and message lanes) keeps
eight invalidation sets for all banks in place of one a transaction. Its
deadlock argument for a full pool has two parts. A slot is freed by the sender
alone, and a set held behind another transaction of its line keeps its slot
until that transaction, a writeback, ends. The models check the first part.
With one slot, with two, with a WRITE error and with a core reset, no run finds
a deadlock or a failed check, and the pool is seen full with messages waiting
behind a set message. In the message model, up to two messages wait behind
it. The eviction of line 1 and the recall of line 0 by a replayed waiter can
each hold a set, so the bank's own sets also wait for each other. A run with
two slots and four new requests a burst found no error either, but it took
447 s, so ``make model`` runs two slots with three requests.

No run reaches a held set. An invariant that no set waits behind another
transaction of its line, added to copies of both models and of each variant,
held in every state. The bank sends INVAL or EVICT only for a line that it does
not hold busy. Every transaction that holds a line busy ends with a bank pass
whose DONE reaches the tracker ahead of any later message of that bank. The
only transaction left on a line that the bank does not hold busy is a
writeback whose writer is not listed. In these models that comes only from the
FLUSH after a core reset, and the slice refuses RDS and RDX until every FLUSH
WB has been answered. The second part of the argument is therefore not checked.

Read against the RTL, the second part has a gap. The writeback in front does
need a bank message place. Its WB_ACK comes from its final UPDATE pass, which
the crossbar issues only with a message credit of that bank, and the held
transaction is released only when the tracker takes that pass's DONE from the
same queue (``dir_tracker`` keeps a transaction whose UPDATE was sent as the
head of its line until then). The pool can then lock up as follows:

1. Every slot holds a set of bank b whose transaction waits behind a
   writeback of bank b.
2. Another INVAL of bank b reaches the head of its queue and waits for a slot.
3. The writebacks' DONE messages queue behind it. Once bank b's five credits
   are spent, their UPDATE passes are not issued at all.
4. No writeback ends, so no held set is sent and no slot is freed.

The smallest fix keeps the hold but lets a held transaction send its set as an
open one does. The hold then delays only its fabric READ and its final update,
every slot is freed by the sender alone, and the argument needs no second
part. The acks of a held transaction must then be counted as for an open one.
The models cannot show the fix, because they never hold a set. Without the
pool, the message model already sends a set as soon as its message is taken.
Before the RTL keeps the hold as proposed, a directed test should show whether
a set message can meet a writeback of its line, for example after a core reset
or a fabric error.

