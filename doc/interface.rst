Aweigh-DIR interface
====================

Aweigh-DIR is one slice of the coherence directory of a 256-core processor. It
tracks which cores hold each line of its share of the address space, grants
read and ownership permission, sends invalidations and recalls to the mesh, and
orders the reads and writes that it sends to the memory side. It carries no
line data. Data moves on the tile's data network, and the slice only decides
when the memory side's copy may be used or must be written.

This note is the contract of the slice at its ports and at the ports of its
partitions. The testbench and the reference model are written from it.

Cores and lines
---------------

A core number has 8 bits. Bits [7:4] are the segment and bits [3:0] the core
within the segment. A line address has 42 bits (48-bit physical addresses, 64
byte lines).

.. list-table::
   :header-rows: 1

   * - line bits
     - use
   * - [5:0]
     - slice number, not checked by the slice. INV, RECALL, responses and
       fabric requests carry the bits of the request that they serve, and
       those for an evicted line carry the bits of the request that evicted it
   * - [7:6]
     - bank
   * - [14:8]
     - set
   * - [41:15]
     - tag (27 bits)

Core clock domain ports
-----------------------

Every port below is timed on ``core_clk`` unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - a request flit is on ``reqN_flit`` this cycle
   * - ``req0_flit``, ``req1_flit``
     - in
     - 96
     - request flit
   * - ``req0_credit``, ``req1_credit``
     - out
     - 1
     - one buffer place freed (one pulse per flit)
   * - ``ack0_valid`` to ``ack3_valid``
     - in
     - 1
     - an ack flit is on ``ackN_flit``
   * - ``ack0_flit`` to ``ack3_flit``
     - in
     - 16
     - ack flit
   * - ``ack0_credit`` to ``ack3_credit``
     - out
     - 1
     - one ack buffer place freed
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - a response flit is on ``rspN_flit``
   * - ``rsp0_flit``, ``rsp1_flit``
     - out
     - 96
     - response flit
   * - ``rsp0_credit``, ``rsp1_credit``
     - in
     - 1
     - the router freed one place of that channel
   * - ``inv_valid``
     - out
     - 1
     - an invalidation flit is on ``inv_flit``
   * - ``inv_flit``
     - out
     - 96
     - invalidation flit
   * - ``inv_credit``
     - in
     - 1
     - the router freed one place
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.05 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, both domains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 182
     - scan chains; see the plan for their order

Fabric clock domain ports
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mem_req_valid``
     - out
     - 1
     - a fabric request is on ``mem_req_data``
   * - ``mem_req_ready``
     - in
     - 1
     - the memory side takes it this cycle
   * - ``mem_req_data``
     - out
     - 96
     - fabric request
   * - ``mem_rsp_valid``
     - in
     - 1
     - a fabric response is on ``mem_rsp_data``
   * - ``mem_rsp_ready``
     - out
     - 1
     - the slice takes it this cycle
   * - ``mem_rsp_data``
     - in
     - 96
     - fabric response
   * - ``fabric_clk``
     - in
     - 1
     - fabric clock, 800 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric domain reset, active low, asynchronous

The fabric pair is a plain valid/ready handshake: a transfer happens in a cycle
with valid and ready both high, and a valid flit is held unchanged until it is
taken. The memory side answers every request with exactly one response and
handles the requests of one line in the order it takes them.

Flit formats
------------

Unused bits are sent as zero and ignored on receipt.

Request flit (``reqN_flit``)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [95:93]
     - op: 0 RDS (read shared), 1 RDX (read for ownership), 2 WB (writeback of
       an owned line), 3 EVS (clean eviction notice), 4 CFG_RD, 5 CFG_WR;
       6 FLUSH_OPEN (see Resets), which is never answered; 7 is answered ERR
   * - [92:85]
     - requesting core
   * - [84:43]
     - line address (not used by CFG_RD and CFG_WR)
   * - [42:11]
     - data: the line's version for WB, the value for CFG_WR
   * - [10:8]
     - configuration target: 0 to 3 bank, 4 tracker
   * - [7:4]
     - configuration register
   * - [3:0]
     - zero

Response flit (``rspN_flit``)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [95:92]
     - type: 0 GNT_S, 1 GNT_X, 2 WB_ACK, 3 EVS_ACK, 4 RETRY, 5 CFG_ACK, 6 ERR
   * - [91:84]
     - destination core
   * - [83:42]
     - line address (zero for CFG_ACK)
   * - [41:10]
     - data: the version from the fabric READ for every reader that the
       final update of a miss grants, the register value for CFG_ACK, else
       zero
   * - [9:0]
     - zero

A response leaves on ``rsp0`` when bit 4 of its destination core (the low bit
of the segment) is 0, and on ``rsp1`` otherwise, so the responses to one core
keep their order.

Invalidation flit (``inv_flit``)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [95:94]
     - type: 0 INV (sent to sharers), 1 RECALL_S (owner keeps a shared copy),
       2 RECALL_I (owner gives the line up), 3 FLUSH (every core drops every
       line of this slice)
   * - [93:90]
     - segment
   * - [89:74]
     - core mask within the segment
   * - [73:32]
     - line address (zero for FLUSH)
   * - [31]
     - epoch
   * - [30:25]
     - transaction number
   * - [24:0]
     - zero

Ack flit (``ackN_flit``)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15]
     - epoch, copied from the invalidation
   * - [14:9]
     - transaction number, copied from the invalidation
   * - [8:4]
     - count: how many cores this flit answers for (0 to 16; the mesh may
       combine the acks of one segment)
   * - [3]
     - writeback flag: one of the counted cores has a writeback of this line
       in flight
   * - [2:0]
     - zero

Fabric request (``mem_req_data``)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [95:94]
     - op: 0 READ, 1 WRITE
   * - [93]
     - epoch
   * - [92:87]
     - transaction number
   * - [86:45]
     - line address
   * - [44:13]
     - version to write (WRITE only)
   * - [12:0]
     - zero

Fabric response (``mem_rsp_data``)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [95:94]
     - op of the request that it answers
   * - [93]
     - epoch, copied from the request
   * - [92:87]
     - transaction number, copied from the request
   * - [86:45]
     - line address
   * - [44:13]
     - the memory's version of the line (READ only)
   * - [12]
     - error
   * - [11:0]
     - zero

Credits
-------

Each mesh link is credit based and a flit is never refused. A sender holds one
credit for each free place in the receiver and sends only while it holds one.

- Ingress (``req0``, ``req1``, ``ack0`` to ``ack3``): the slice returns a credit
  pulse for each flit that leaves its buffer. The request channels have 16
  places each and the ack channels 2.
- Egress (``rsp0``, ``rsp1``, ``inv``): the slice spends one credit for each flit
  that it sends and gains one for each ``credit`` pulse.
- After a core reset the slice holds no egress credits, and it grants its
  ingress buffer sizes (16 pulses on each request channel and 2 on each ack
  channel, one pulse a cycle) only once its own reset has ended and every bank
  has swept its sets.
- The slice's core logic leaves reset three ``core_clk`` edges after
  ``core_rst_n`` rises (two synchronizer stages and a register), and an egress
  credit pulse before then is lost. After a core reset the router therefore
  holds no credits of the slice's egress channels, and it sends its first
  egress credit pulse only after the slice's first ingress credit pulse.

A flit that arrives without a credit is a protocol error of the sender; the
testbench asserts that the slice never sends one.

Directory state
---------------

Every line that some core may hold has one entry in its set for each segment
that holds it. An entry holds the tag, a state, the segment and the 16-bit
presence vector of that segment, and a link to the line's next entry. A line
owned by a core has one entry, in the owner's segment, with only the owner's
bit set.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - SHARED
     - the listed cores may hold read-only copies; the memory side's copy is
       current
   * - OWNED
     - the one listed core may hold the line modified
   * - BUSY
     - a transaction on the line is open; no request completes on it until
       the transaction's final update

Presence bits may list a core that has already dropped its copy (a superset).
Every listed core answers every invalidation, so a stale bit costs one ack and
is never wrong.

Requests
--------

A request is handled in one pass of its bank when it needs no other core's
action and no fabric access. Otherwise it opens a transaction, which ends with
a final update pass in the bank. The slice answers every request that it takes
exactly once. FLUSH_OPEN and the requests that the ingress drops after a core
reset (see Resets) are not taken.

.. list-table::
   :header-rows: 1

   * - request
     - line state
     - outcome
   * - RDS
     - absent
     - miss: an entry is allocated busy, a fabric READ is sent, then GNT_S
       with the fabric's version
   * - RDS
     - SHARED
     - GNT_S in one pass; the requester's bit is set, in a new entry if its
       segment has none
   * - RDS
     - OWNED by another core
     - recall: RECALL_S to the owner, then GNT_S; the owner stays listed
   * - RDS or RDX
     - OWNED by the requester
     - GNT_X in one pass, no change
   * - RDX
     - absent
     - miss: fabric READ, then GNT_X with the fabric's version
   * - RDX
     - SHARED, the requester alone
     - GNT_X in one pass
   * - RDX
     - SHARED with other sharers
     - INV to every other listed core, then GNT_X
   * - RDX
     - OWNED by another core
     - RECALL_I to the owner, then GNT_X
   * - WB
     - not busy
     - a fabric WRITE is sent with the request's version. If the requester is
       listed as owner, its entry is marked busy, and once the write has
       completed a final update frees the entry and answers WB_ACK, or after
       a fabric error response writes it back as owned and answers ERR, so
       the writer stays listed while its data is not in memory. A writeback
       from a core that is not listed is written to memory all the same,
       leaves the entries unchanged and is answered once the write has
       completed.
   * - WB
     - BUSY
     - matched to the open transaction, taking no tracker entry and never
       answered RETRY: its fabric WRITE is sent before any fabric READ of that
       transaction, the transaction ends only after the write completes, and
       the writer is answered when the transaction ends. WB_ACK goes ahead of
       the final update (or EVDONE) in the crossbar's tracker queue, and ERR,
       after a fabric error response (see below), goes behind it, so a WB
       that the writer sends again after ERR finds the line no longer busy.
   * - EVS
     - not busy
     - the requester's bit is cleared (its entry freed when empty), then
       EVS_ACK in one pass
   * - EVS
     - BUSY or absent
     - EVS_ACK in one pass, no change
   * - any
     - BUSY
     - the request waits in the tracker behind the line's transaction, in
       arrival order, and is replayed when that transaction ends
   * - RDS or RDX that needs a new entry
     - every way of the set is disabled or holds the line
     - RETRY in one pass, no change; a tracker pass that meets this ends
       with DONE
   * - any that needs a tracker entry (every outcome that opens or waits,
       except a WB on a busy line)
     - the crossbar had none to give
     - RETRY in one pass, no change; the core sends the request again later
   * - RDS or RDX that would wait behind a busy line or for the bank
     - no more than five of the bank's tracker entries free (see Spare entries)
     - RETRY in one pass, no change

A transaction ends when the count of expected acks has reached zero, every
writeback that an ack flagged has been matched, and every fabric access of the
transaction has completed.

RETRY keeps no order and no bound. A request sent again after RETRY is decided
like a new one.

Fabric error responses. A fabric response with its error bit set completes its
access but puts the transaction in error, and TRK_STATUS[0] is set. When the
transaction ends, after its other accesses, its requester gets ERR, and so
does a matched writer in place of WB_ACK. A final update in error writes the
line back without the busy state and without the requester. A writer that gets
ERR still holds the line's data, so its entry must stay listed as owner until
a later write of that data completes:

- A plain WB in error ends with its final update, which writes the writer's
  entry back as owned and answers ERR (see Requests).
- An eviction in error ends with an EVDONE pass that writes the victim's
  entries back without the busy state instead of freeing them, so a matched
  writer stays the owner. The pass then decides the request that waits for the
  eviction, which is the eviction's requester, as any EVDONE does. That
  request is not answered ERR, and it may evict another victim.
- A recall in error keeps the recalled owner listed through the rule above,
  because the requester is the only core that its final update removes.

A fabric reset is handled differently (see Resets).

Invalidations. The invalidation set is the merged presence of the line less the
requester. The tracker sends one flit a cycle for each segment with a listed
core, carrying that segment's 16-bit mask, and expects one ack for each set bit.
An owner receives RECALL_S or RECALL_I, every other listed core INV.

Allocation and victims. A request that needs an entry takes a free way that is
not disabled. When no such way is free, victim choice takes the pseudo-LRU way
among those that are not busy, not disabled and not the requested line's, and
the victim's whole chain is evicted through the bank's eviction entry (number
16b+15 for bank b). The pseudo-LRU is the binary tree of 15 bits over the 16
ways, updated on every hit and allocation so that each node on the way's path
points away from it. The pseudo-LRU way among a group of ways is found by
walking the tree from its root and following each node's pointer, except that
the walk takes the other half wherever the half pointed to holds no way of the
group. The request then waits in its own entry for that eviction.
The eviction's final update frees the victim's entries and then decides the
waiting request in the same pass as if it had just arrived, so a line that
another request allocated meanwhile is never allocated twice. If every
candidate way is busy, or the eviction entry is taken, the request waits in its
own entry until a transaction of that bank ends, and is then replayed. A set
in which every way is disabled or holds the requested line has no candidate
that could ever come free, so such a request is answered RETRY instead.

Requests waiting for the bank. The requests waiting for one bank form one list
in the order in which the tracker took their WAIT messages. Only the head of
the list is replayed. A replay that is told to wait again, or that finds its
line busy, stays at the head, and any other outcome takes the request off the
list, so a later waiter is never decided before an older one. A head that
waits behind a busy line is replayed from the head once that line's
transaction has ended, and at once if its wait reaches the tracker after that
end. A head whose replay evicts a victim keeps the head until the EVDONE pass
has decided it. Any request that waits for its eviction holds back the waiters
of its line in the bank's list that it must go ahead of: every one behind an
RDX, and the RDX behind an RDS. Waiters of other lines, and readers behind a
reader, are replayed meanwhile. The hold lasts until the tracker takes the
outcome of the EVDONE pass. If that pass defers the request behind its line or
tells it to wait again, the request takes the place in the bank's list of the
oldest waiter that it held, and stays there as a head whose replay finds its
line busy does. That waiter and every request after it stay behind it. The
list is replayed when the tracker takes
the DONE of one of that bank's final updates or the message of its EVDONE
pass, when it sends the end of one of its writebacks, and when it takes the
outcome of a waiter's replay that does not wait again.

While requests of a set wait for the bank or for an eviction, every RDS or RDX
of that set whose line is not busy waits for the bank too, behind them, so that
a new request never takes a way ahead of an older one. This holds for new
requests and for requests replayed from a busy line's waiting list, not for the
waiters' own replays or the request that an EVDONE pass decides. A read of a
busy line waits behind that line's transaction in every case. It is newer than
every request in the bank's list, and moves behind them when the transaction
ends, so it can never be decided ahead of an older request of its line. Each bank keeps a count of these
requests for every set in that set's replacement word, raised by each WAIT or
EVICT outcome, and by a head's replay that finds its line busy, and lowered by
each replay of a request that waited for the bank and by each EVDONE pass. A
WAY_DISABLE write replays nothing: every waiter has either a busy candidate way
or an older waiter ahead of it, and the end of that transaction or the older
waiter's outcome replays the list.

Waiters of a line whose transaction ends. A final update or EVDONE pass that
ends a transaction whose line still has waiting requests moves them to the end
of the bank's list, in their order, and raises the set's count by their number
in its own write. A waiter that already heads the bank's list stays there.
Every later RDS or RDX of the set therefore waits for the bank behind them, and
the line's waiters are decided oldest first, each by its replay at the head of
the list. A queued writeback transaction on the line, which the bank already
holds busy, is the exception: it takes the line next and keeps its waiting
list.

Grouped grants. When a read transaction (a miss or a recall for RDS) ends, its
final update also grants up to three more waiting RDS requests for that line,
the oldest ones whatever their segments, in one write, with entries added for
new segments where free ways allow. Only readers older than every waiting RDX
of the line and every RDX that waits for the bank are granted, so that no
reader passes an older RDX of its channel, even one whose replay was deferred
behind this line and not yet taken by the tracker. The readers named join the
bank's list in their place when the update is sent. One that finds no free way
is counted in the set's count by the update and is replayed from the bank's
list, ahead of the waiters that the update moves, and one that heads the
bank's list is decided by its own replay instead. The waiters that the update
does not grant move to the bank's list as above. A final update that ends in
error grants no waiting reader.

Deferred requests. The bank keeps, for each request that it defers behind a
busy line, the set, the way of the line's busy entry and the core until the
request's next pass. A request deferred just before its line's final pass may
reach the tracker after the tracker has taken the line's waiters for that
pass. The pass counts every request of its line that it neither moves nor
grants in the set's count and marks it as a waiter of the bank. The tracker
puts such a late request at the end of the bank's list, behind the moved
waiters, so a newer request of the set waits behind it. A request that its
EVDONE pass deferred is counted alike, and keeps the place that it took in
the bank's list.

Spare entries. While no more than five of a bank's 15 tracker entries are
free, a request that would only wait (behind a busy line or for the bank) is
answered RETRY instead, so that the last entries go to requests that open a
transaction.

End of a transaction. A transaction stays open until the tracker takes the
DONE message of its final update. Requests waiting for the bank are replayed
then, and the eviction entry is freed when the tracker takes the message of
the EVDONE pass. The banks' messages reach the tracker in the order that each
bank sent them.

Ordering
--------

Requests for one line keep their order within one request channel. The order
between the two channels is free. A bank handles its passes in the order that
the crossbar issues them. A pass reads its set one cycle after it enters the
bank and writes it six cycles after, so the crossbar never issues a pass to a
bank one or five cycles after another, and never issues one whose set equals
that of a pass it issued to that bank in the four cycles before. With passes
every two cycles these are the last two passes. Every pass therefore sees the
writes of all earlier passes to its set.

Responses to one core keep their order. Between the two response channels, a
grant (GNT_S or GNT_X) leaves the slice only after every WB_ACK and every ERR
answering a WB that entered the other channel's queue before it has left. With
WB_ACK queued ahead of the final update, a writer's WB_ACK therefore always
leaves ahead of the grants that its write allows. Other responses are not held.

Where requests meet:

- Two requests for one line from different channels: the order is free; the
  second sees the first's outcome, either completed or as a busy line.
- A writeback and a read or write of the same line: if the writeback of the
  listed owner reaches the bank first, the line is busy until the write has
  completed, and the other request waits behind the writeback and is replayed
  after its final update. A request that misses behind a writeback from a core
  that is not listed waits behind it in the tracker, so its fabric READ
  follows the WRITE. If the other request reaches the bank first, the
  writeback is matched to its transaction.
- Two requests of one line on one channel, the first waiting for the bank or
  for an eviction: the second finds the set's count raised and waits behind
  the first.
- An eviction notice and an invalidation of the same core: the notice never
  changes the ack count, and the core answers the invalidation as well.
- A grant and an invalidation for one core: a core with a request pending
  acks an INV at once and uses the data of a later GNT_S once, without caching
  it. It holds a RECALL_S or RECALL_I until its pending grant has arrived.
- Two requests that both need the bank's eviction entry: the first takes it,
  the second waits for the bank and is replayed.
- Fabric responses may return in any order for different lines.

Core-side rules
---------------

These are the rules of the cores' caches that the slice relies on. The
testbench's core models keep them.

- A core sends all its requests on one channel, ``req0`` when bit 4 of its
  number is 0 and ``req1`` otherwise, the same rule as for its responses.
- A core sends WB only for a line that it owns, and then holds the line's data
  until WB_ACK arrives. It sends no other request for that line until then.
- A core answers INV with an ack (writeback flag clear) whatever it holds.
- A core answers RECALL_S or RECALL_I, once any pending grant for the line has
  arrived: if it owns the line it sends a WB request and an ack with the
  writeback flag set (keeping a shared copy for RECALL_S); if it has a WB of
  the line not yet acknowledged it acks with the flag set; otherwise it acks
  with the flag clear.
- A core answers FLUSH in this order. It drops every copy of this slice's
  lines, and drops unanswered every invalidation of this slice that it still
  holds. It sends FLUSH_OPEN on its request channel, then WB for each owned
  line of this slice and again each WB of this slice that has not been
  answered. It sends one ack once every one of those WBs has been answered.
  It also sends again every other request of this slice that has not been
  answered (RDS, RDX, EVS, CFG_RD, CFG_WR). Every answer that left the slice
  before its core reset arrives ahead of the FLUSH (see Resets), so at the
  FLUSH each unanswered request is known to be lost.
- A core that receives RETRY sends the same request again later, and so does
  a core whose RDS or RDX is answered ERR. A core whose
  WB is answered ERR, which only a fabric error response causes, still owns
  the line and sends the WB again later. It drops a shared copy that it kept
  for RECALL_S, because the directory lists it as owner again and the final
  update of the WB sent again frees its entry.

Under these rules a WB never meets a busy line whose transaction already holds
a matched writeback or has issued its final update, so the tracker never
answers RETRY itself.

Configuration registers
-----------------------

A CFG_RD or CFG_WR request names a target and a register. Each is answered with
one CFG_ACK carrying the register's value (after the write, for CFG_WR). An
unknown register, and every register of the targets 5 to 7, reads as zero and
ignores writes. Every CFG_WR to TRK_COUNTS clears all three of its counts,
whatever its data.

.. list-table::
   :header-rows: 1

   * - target
     - register
     - bits
     - access
     - meaning
   * - bank 0 to 3
     - 0 WAY_DISABLE
     - [15:0]
     - RW
     - a set bit stops allocation into that way at once; entries already in
       the way keep matching until they leave; reset value 0
   * - bank 0 to 3
     - 1 BANK_STATUS
     - [0]
     - RW1C
     - fatal: an uncorrectable entry was found (sticky)
   * -
     -
     - [7:1]
     - RO
     - set of the first uncorrectable entry
   * -
     -
     - [11:8]
     - RO
     - way of the first uncorrectable entry
   * -
     -
     - [12]
     - RO
     - the first uncorrectable word was the replacement word
   * -
     -
     - [23:16]
     - RW1C: a write with bit 0 or any bit of [23:16] set clears the whole
       count, and other writes leave it
     - corrected single-bit errors, saturating at 255
   * - bank 0 to 3
     - 2 INJECT
     - [0]
     - RW
     - armed: the next write pass that writes way [7:4] flips bit [13:8] of
       the stored word, and also bit [13:8]+1 (mod 64) if [1] is set; the bit
       clears after that write
   * -
     -
     - [1]
     - RW
     - double-bit error
   * -
     -
     - [7:4]
     - RW
     - way
   * -
     -
     - [13:8]
     - RW
     - bit of the 64-bit word
   * - tracker (4)
     - 0 TRK_STATUS
     - [0]
     - RW1C
     - fabric error: a fabric reset caught a fabric access, or a fabric
       response had its error bit set (sticky)
   * -
     -
     - [1]
     - RO
     - kept free (reads 0)
   * -
     -
     - [2]
     - RO
     - flush in progress
   * -
     -
     - [3]
     - RO
     - current epoch
   * - tracker (4)
     - 1 TRK_COUNTS
     - [7:0]
     - any write clears
     - ack flits dropped because of an old epoch, saturating
   * -
     -
     - [15:8]
     - any write clears
     - ack flits dropped because their count would take a counter below zero or
       named an entry with no expected acks, saturating
   * -
     -
     - [23:16]
     - any write clears
     - fabric responses dropped because of an old epoch, saturating

ECC. Each 64-bit SRAM word holds 57 data bits and 7 check bits of a SEC-DED
code. A single-bit error is corrected on read, counted in BANK_STATUS, and the
corrected entry is written back in the pass's own write. An uncorrectable entry
sets the fatal bit (with its set and way if the bit was clear), is treated as
empty and is written as empty. An uncorrectable replacement word is rewritten
with a fresh pseudo-LRU tree, no chained flags and a waiter count of zero, and
sets the fatal bit with BANK_STATUS[12] set in place of a way. The replays of
that set's waiters then leave the count at zero, so a new request of the set
may be decided ahead of them.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` may each be asserted at any time, alone or
together, for at least four cycles of their own clock.

Core reset. Every register of the core domain returns to its reset value. The
SRAMs keep their contents, so after the reset each bank writes all 128 sets as
empty, with valid check bits and a fresh replacement word, before it takes a
request. No ingress credit is granted before every bank has finished, and no
egress flit is sent before the router has granted credits again.

Epoch. Every transaction number that leaves the slice (invalidations, fabric
requests) carries the epoch bit. A core reset during which the fabric reset was
not seen toggles the epoch; a reset of both domains clears it. Acks and fabric
responses of the other epoch are dropped and counted in TRK_COUNTS.

The fabric half of the bridge sees a core reset through two synchronizer stages
and a register, at the third or fourth ``fabric_clk`` edge after ``core_rst_n``
falls. Until then it can still hand a request of the old epoch to the memory
side and take the response to it. The reset of the bridge FIFO then drops that
response, and it is not counted in TRK_COUNTS[23:16].

Flush after a core reset. Other tiles' cores keep their caches through this
slice's core reset, but the directory has forgotten them. A fabric reset that
overlaps the core reset does not reset the cores either, and the slice cannot
tell such a pair from the reset at power-on. So every core reset is followed by
a flush:

1. Once the sweep is done, the slice grants its ingress credits and then waits
   a quiet time of 1,024 core cycles. Within the quiet time the mesh and the
   cores must deliver every flit that the slice sent before the reset, every
   flit that a core sent to the slice before it, and the acks of the
   invalidations among them that a core answers at once, while the slice
   takes request flits at the pace of step 3.
2. The tracker then sends FLUSH to all 16 segments (mask 0xFFFF, transaction
   63) and waits for 256 acks. TRK_STATUS[2] shows the flush.
3. The ingress keeps one bit for each core, cleared by the core reset. A
   FLUSH_OPEN sets its core's bit once the first FLUSH flit has left the
   slice, and an earlier one is ignored. A request from a core whose bit is
   clear is dropped without an answer, and its credit is returned. In the
   quiet time this holds for the first 64 drops on each request channel.
   After them the credit of a dropped flit is returned only every 32 cycles,
   and the credits held back are returned once the first FLUSH flit has left,
   so the cores, which cannot know of the reset, lose few requests.
4. Until the 256 acks are in, every RDS and RDX is answered RETRY, EVS is
   acknowledged without change, and each WB is written to memory as from a core
   that is not listed.

Acks that arrive before the FLUSH leaves name no transaction that expects acks,
so they are dropped and counted in TRK_COUNTS. At power-on the cores hold
nothing and send FLUSH_OPEN and the ack at once.

The requests and WBs that the slice held at the reset are lost with it, with
their fabric WRITEs, caught or not, and so are the requests that the ingress
drops. Their cores send them again after FLUSH_OPEN (see Core-side rules), so
each is answered once and the flush ends only after memory holds the cores'
data. A grant that was on the mesh at the reset reaches its core ahead of the
FLUSH, which then drops the line. A WB whose write completed but whose WB_ACK
the reset lost is sent again and written again with the same version, and no
core can hold a newer one, since no grant of the line left the slice after the
write (see Ordering).

Fabric reset. The fabric bridge synchronizes each domain's reset into the
other. Both halves of each bridge FIFO stay in reset while either reset is
seen, and leave it only after both sides have seen the release. Meanwhile
``mem_req_valid`` and ``mem_rsp_ready`` stay low and the mesh links keep
working. The tracker holds all its fabric request credits while the bridge is
in reset, so the bridge returns no credit for a request that it took before the
reset. New requests that need the fabric during the reset wait in the tracker
until the bridge is out of reset. The memory side is reset by the same
``fabric_rst_n`` and sends no response for a request that it took before the
reset, so an access sent again is answered once. The reset is seen in the
first core cycle in which the synchronized fabric reset is high, and a reset
that falls and rises again before the bridge has left reset is one reset.

A fabric access of an open transaction that has not been answered when the
fabric reset is seen, whether it was sent or still waits in the tracker, is
caught by the reset, and TRK_STATUS[0] is set. What happens next depends on
the access:

- A caught WRITE is kept and sent again, with the same version, once the
  bridge is out of reset. It completes only when the write sent again has been
  answered, and a reset that comes meanwhile catches it once more. Its
  transaction goes on, so a plain WB is answered WB_ACK after the write sent
  again, and a request that misses on its line before then waits behind it
  (see Ordering). A matched writer gets WB_ACK behind the final update or
  EVDONE. A transaction that had no READ caught ends as if there had been no
  reset, so the requester of a recall is granted. A WB is never answered ERR
  because of a fabric reset.
- A caught READ is not sent again, and its transaction ends in error once its
  other fabric accesses have completed. The final update writes the line back
  without the busy state and without the requester, and the requester gets
  ERR. A matched writer of that transaction still gets WB_ACK.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - hit latency without contention
     - the router samples ``rspN_valid`` 10 cycles after the slice sampled
       ``reqN_valid``
   * - sustained requests per cycle, workload below
     - at least 1.6
   * - a bank's pass rate
     - one request every two cycles

Sustained workload. The directory is warmed first: 1,024 read lines, spread
evenly over the four banks and their sets, are read by cores of four segments
each, and 256 write lines are each taken by RDX. Then both request channels
send a request in every cycle that they hold a credit, for 4,000 cycles, drawn
from this mix: 85% RDS to a read line by a core already listed (a hit), 10% RDS
to a read line by a core not yet listed in one of its segments (a hit that sets
a bit), and 5% RDX to a write line by another core (a recall transaction). The
figure is requests answered in the measured window over its cycles, with the
router granting credits without delay.

Partition ports
---------------

Every partition port is registered inside the partition, next to its pin.
``core_rst_n`` of a partition is the top's synchronized core reset.

Bank (``dir_bank``), hub to bank. One pass may be issued every two cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan
   * - ``in_valid``
     - in
     - 1
     - a pass starts
   * - ``in_kind``
     - in
     - 3
     - 0 CORE, 1 UPDATE, 2 REPLAY, 3 EVDONE, 4 CFG_RD, 5 CFG_WR
   * - ``in_op``
     - in
     - 3
     - request op (CORE, REPLAY, EVDONE); the transaction's op (UPDATE)
   * - ``in_core``
     - in
     - 8
     - requester
   * - ``in_line``
     - in
     - 42
     - line address
   * - ``in_txn``, ``in_has_txn``
     - in
     - 6, 1
     - the tracker entry reserved for a CORE pass (``in_has_txn`` clear when
       none was free), or held by a tracker pass
   * - ``in_data``
     - in
     - 32
     - WB version; version for the grants of an UPDATE; CFG_WR value
   * - ``in_victim_tag``
     - in
     - 27
     - tag of the evicted line (EVDONE); for an UPDATE, [15:0] marks the
       bank's entries of the line's waiters that the pass moves to the bank's
       list (see Waiters of a line whose transaction ends)
   * - ``in_grants``
     - in
     - 2
     - how many more readers an UPDATE grants (0 to 3)
   * - ``in_grant_cores``
     - in
     - 24
     - those readers, the first at [7:0]; for an EVDONE, [15:0] marks the
       bank's entries of the waiters that the pass moves
   * - ``in_error``
     - in
     - 1
     - the UPDATE or EVDONE ends in error (UPDATE: ERR, requester not added;
       EVDONE: the victim is kept, not freed)
   * - ``in_cfg_reg``
     - in
     - 4
     - register of a CFG pass
   * - ``ready``
     - out
     - 1
     - the sweep after reset is done
   * - ``rsp_valid``
     - out
     - 1
     - a response record
   * - ``rsp_type``
     - out
     - 4
     - response type
   * - ``rsp_count``
     - out
     - 3
     - destinations, 1 to 4
   * - ``rsp_cores``
     - out
     - 32
     - destination i at [8i+7:8i]
   * - ``rsp_line``, ``rsp_data``
     - out
     - 42, 32
     - response fields
   * - ``msg_valid``, ``msg_beat``
     - out
     - 1, 1
     - a tracker message, beat 0 then beat 1 in the next cycle
   * - ``msg_kind``
     - out
     - 4
     - MISS, INVAL, WB, WB_MATCH, DEFER, EVICT, WAIT, DONE (beat 0)
   * - ``msg_txn``, ``msg_has_txn``
     - out
     - 6, 1
     - the request's entry (beat 0)
   * - ``msg_op``, ``msg_core``, ``msg_line``, ``msg_data``
     - out
     - 3, 8, 42, 32
     - the request (beat 0)
   * - ``msg_victim_tag``
     - out
     - 27
     - EVICT: the victim's tag, whose line the eviction entry holds (beat 0)
   * - ``msg_recall``
     - out
     - 1
     - the invalidation set is an owner; for WB, the writer is listed as
       owner (beat 0)
   * - ``msg_granted``
     - out
     - 4
     - DONE after an UPDATE: which grantees were granted, bit 0 the
       requester (beat 0)
   * - ``msg_set``
     - out
     - 128
     - invalidation set, cores 0 to 127 in beat 0 and 128 to 255 in beat 1
   * - ``rel_valid``
     - out
     - 1
     - a CORE or CFG pass ended without a tracker message
   * - ``rel_entry``, ``rel_txn``
     - out
     - 1, 6
     - the pass gives back its reserved entry

Every pass ends with either one tracker message or one ``rel_valid`` pulse.
Tracker passes (UPDATE, REPLAY, EVDONE) always end with a message: DONE when the
request completed in the bank, otherwise the message of its new outcome. The
response record of a pass and its message or release come in the same cycle or
later, never earlier than the pass's decision.

Tracker (``dir_tracker``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 80, 80
     - scan
   * - ``msg_valid``, ``msg_beat`` and the ``msg_*`` fields
     - in
     - 4 of each
     - the four banks' messages, bank b in slice b, in the order and with the
       back-to-back beats that the bank sent, possibly held in the top's
       one-message relay of that bank
   * - ``msg_credit``
     - out
     - 4
     - one place of bank b's message queue freed
   * - ``treq_valid``
     - out
     - 1
     - a tracker request to the crossbar
   * - ``treq_kind``
     - out
     - 3
     - 1 UPDATE, 2 REPLAY, 3 EVDONE, 6 RSP (a response of its own)
   * - ``treq_op``, ``treq_core``, ``treq_line``, ``treq_txn``, ``treq_data``
     - out
     - 3, 8, 42, 6, 32
     - as the bank's ``in_*`` fields; for RSP, ``treq_op`` holds the response
       type's low 3 bits and ``treq_data`` its data
   * - ``treq_victim_tag``, ``treq_grants``, ``treq_grant_cores``, ``treq_error``
     - out
     - 27, 2, 24, 1
     - as the bank's ``in_*`` fields
   * - ``treq_credit``
     - in
     - 1
     - one place of the crossbar's tracker queue (4 places) freed
   * - ``free_valid``, ``free_mask``
     - out
     - 1, 64
     - these transaction numbers are free again
   * - ``ack_valid``, ``ack_flit``
     - in
     - 4, 64
     - the four ack channels, taken every cycle
   * - ``inv_valid``, ``inv_flit``
     - out
     - 1, 96
     - invalidation flits to the egress
   * - ``inv_credit``
     - in
     - 1
     - one place of the egress invalidation queue (4 places) freed
   * - ``freq_valid``, ``freq_data``
     - out
     - 1, 96
     - fabric requests to the bridge
   * - ``freq_credit``
     - in
     - 1
     - one place of the bridge's request FIFO (4 places) freed
   * - ``frsp_valid``, ``frsp_data``
     - in
     - 1, 96
     - fabric responses from the bridge, taken every cycle
   * - ``fabric_down``
     - in
     - 1
     - the bridge is in reset
   * - ``epoch``
     - in
     - 1
     - the current epoch
   * - ``flush_start``
     - in
     - 1
     - one pulse: a core reset has just ended
   * - ``banks_ready``
     - in
     - 1
     - every bank has finished its sweep
   * - ``flush_active``
     - out
     - 1
     - the flush runs; the crossbar reserves entries only for WB meanwhile
   * - ``cfg_valid``, ``cfg_write``, ``cfg_reg``, ``cfg_data``, ``cfg_core``
     - in
     - 1, 1, 4, 32, 8
     - a configuration access of the tracker; answered by a ``treq`` RSP

The crossbar issues a CORE pass to bank b only while it holds a response place
on the requester's response channel, a place in bank b's message path (the
tracker's four-place queue and the top's one-message relay), and, if
one is free, an entry of bank b's pool (numbers 16b to 16b+14), which it passes
as ``in_txn`` with ``in_has_txn`` set. It issues a tracker request only while it
holds a response place for each core that the request may answer (the requester
and the ``treq_grants`` readers) and a place in the target bank's message queue.
During a flush it reserves pool entries only for WB.
