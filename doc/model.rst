Protocol and pipeline models
============================

We check the protocol of doc/interface.rst before the RTL with two Murphi
models, run by rumur. ``make -f model/model.mk model`` builds and runs both, and
two variants of the message model, with 4 threads and fails on any error,
deadlock or run past five minutes. ``make -f model/model.mk model-faults`` puts
each fault below back into its model by one switch and fails unless the model
finds it. ``make -f model/model.mk model-open`` does the same for the open cases,
whose counterexamples must still show.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time (4 threads)
     - result
   * - ``model/protocol.m``
     - 15,815,486
     - 187 s
     - no error
   * - ``protocol_errors`` (one fabric WRITE error, 3 new requests)
     - 10,311,146
     - 117 s
     - no error
   * - ``protocol_reset`` (one core reset, 2 new requests)
     - 2,628,062
     - 36 s
     - no error
   * - ``model/pipeline.m``
     - 20,351,081
     - 191 s
     - no error

The figures are those of run ``protocol-model-1`` (runs/protocol_cases.rst).

Message model
-------------

``protocol.m`` holds three cores in two segments (cores 0 and 1 in segment 0,
core 2 in segment 1) and two lines of one set in a bank of two ways, so a line
shared by both segments fills the set and the other line must evict it. It
contains:

- the directory entries of the set, one for each segment that holds a line,
  with presence bits and the states SHARED, OWNED and the three busy states;
- the bank's pool of two entries and its eviction entry, with waiters in
  arrival order, replay, the bank wait list, grouped grants and writeback
  matching;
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
  alone or with a fabric reset inside it, the FLUSH after it and the cores'
  FLUSH rules;
- the bank's count of waiters for the set, head-of-list replay and new reads
  held behind the waiters.

At a core reset the model drops the invalidations, acks and responses on the
mesh with everything inside the slice. A core forgets a request that the slice
held, as the bench's cores do, and sends again on FLUSH a WB that the slice
held, unless its write had completed; both use knowledge that a real core does
not have (see the open cases).

A message that a state does not expect stops the run with an assertion. The
checks are single writer or many readers, cached data equal to the last write,
memory current whenever no core owns the line or has a writeback in flight,
every grant carrying the last write, responses to a core arriving in the order
of its requests, no core waiting to ack FLUSH for a WB that the reset lost,
and no deadlock.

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
count in each set, read and written with it, and a relay of two messages
between bank and tracker, which takes a message some slots after its pass.
The bank has no stall and no bypass.

Its checks are that every pass reads a set only after every earlier pass to
that set has written it, that no line ever has two entries in one segment, that
no two owners or an owner and a reader exist, that no RDX takes its line or
joins its waiting list ahead of an older RDX of its channel that waits for the
bank or an eviction, and no deadlock.

What the models leave out
-------------------------

- Configuration passes, way disable, ECC, fabric resets and the epoch. Core
  resets and FLUSH are only in ``protocol_reset``, fabric errors only in
  ``protocol_errors``.
- Credits, beyond a place in each queue, and the combining of acks (every ack
  counts one core).
- The pseudo-LRU tree (any non-busy way of another line is a victim) and the
  chain links (a line's chain is every entry with its tag).
- In the pipeline model, issue gaps of an odd number of cycles. The model
  issues in fixed slots of two cycles, while doc/interface.rst now also allows
  a gap of three cycles (it forbids one and five).
- In the pipeline model, acks and fabric accesses. An open transaction may end
  in any slot once a recalled owner's writeback has been matched, and
  invalidated sharers drop their copies when the transaction opens.

To stay under five minutes, both models let the cores start at most a fixed
number of new requests between two points where the slice is quiet (4 in the
message model, 3 in ``protocol_errors`` and the pipeline model, 2 in
``protocol_reset``). Resent requests and the writebacks
that recalls cause are not counted. With 4, the pipeline model had explored more
than 17 million states after 5 minutes with 2 threads. The second
line of the message model and the set-1 line of the pipeline model are only
read, by core 2. A core resends a refused request only when the crossbar has
an entry to give, or, for a WB, when the line is busy, because a resend into a
full pool only repeats the RETRY. An owner writes the line once, as soon as it
is granted, with two data values, so a copy that stayed stale across two
changes of ownership would not be caught.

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
  writer's ack, not when the write completes. It follows the final update in
  the tracker's queue, so that a writer answered ERR finds the line no longer
  busy when it sends the WB again. See fault 1.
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
- A transaction stays open for deferral and writeback matching until the
  tracker takes the DONE message of its final update. The bank's wait list is
  replayed at that moment, and the eviction entry is freed when the tracker
  takes the message of the EVDONE pass. The message queue keeps its order, so
  a DEFER or WAIT decided before a final update always reaches the tracker
  before that update's DONE.
- A WB transaction ends with an UPDATE pass that sends WB_ACK or ERR, and
  frees the writer's entry, or gives it back as owned after ERR, when the
  writer was listed.
- Grouped grants take the oldest waiting RDS requests and pass over a waiting
  RDX or WB.
- A grant that follows no fabric read carries, in the model, the memory's
  version at the granting pass, which stands for the copy that the data network
  delivers.
- An ack for an entry with no expected acks, which the slice drops and counts,
  is an error in the model. It never occurred.

Faults found
------------

Each fault has a switch in its model. ``make model-faults`` sets it and checks
that the model fails.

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
     - request from the listed owner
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
     - writeback matched after the fabric read (the writer, unlisted by its ERR, sends the WB again into a miss that has read memory)
   * - 7. no FLUSH after a core reset with a fabric reset inside (L3)
     - ``FLUSH_AFTER_EVERY_RESET`` in ``protocol_reset``
     - deadlock (a WB that the reset lost is never sent again, since no FLUSH comes)
   * - 8. a WB lost in a core reset is not sent again (L4)
     - ``RESEND_ON_FLUSH`` in ``protocol_reset``
     - a core waits to ack FLUSH for a WB that the reset lost
   * - 9. every bank waiter replayed at once, a replay that waits again at
       the back (L9)
     - ``REPLAY_ALL_WAITERS``
     - deadlock
   * - 10. new reads not held behind a set's waiters (L9)
     - ``HOLD_NEW_READS``
     - RDX taken ahead of an older RDX that waits for the bank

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

Faults 6 to 10 are the rules before the fixes of review rows L1 to L4 and L9
(doc/design_review.rst). Each counterexample is the old rule's, found on the
present models. Fault 9 ends in deadlock rather than an order failure,
because without the replay of the next waiter at a waiter's outcome a read
held behind the set's waiters can be parked after the last bank event. Fault 10
gives the order failure. The message model cannot show L9: its only line that
an RDX may ask for never waits for its bank.

Open cases
----------

Each open case has a switch that turns on a behaviour which the interface
allows and the fixes do not yet cover. ``make model-open`` checks that the
model still finds it.

.. list-table::
   :header-rows: 1

   * - case
     - switch
     - model result
   * - an RDX that waits behind a busy line is overtaken by a new RDX of its
       line between the final update and its replay
     - ``ORDER_BEHIND_BUSY_LINE`` (pipeline)
     - RDX granted ahead of an older RDX of its channel
   * - a grant on the mesh at a core reset reaches its core after the FLUSH,
       and the core owns a line that the directory has forgotten
     - ``RESPONSES_SURVIVE_RESET`` (``protocol_reset``)
     - grant carries a stale version
   * - a WB whose write completed but whose answer the reset lost is sent
       again on FLUSH and overwrites a newer owner's version
     - ``RESEND_WRITTEN_WB`` (``protocol_reset``)
     - a shared line has a current memory copy (failed)
