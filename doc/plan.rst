Aweigh-DIR plan
===============

Aweigh-DIR is one slice of the segmented sparse coherence directory of a
256-core server processor. The chip groups its cores into 16 segments of 16 and
has 64 slices, one for each four-core tile. A slice tracks 8,192 directory
entries in four banks of 16 ways by 128 sets, keeps up to 64 open transactions,
sends segment-multicast invalidations into the mesh and orders its reads and
writes to the memory side. We harden it in ASAP7 at 1.05 GHz as three levels.

The contract at the ports, the flit formats, the protocol and the registers are
in doc/interface.rst. This note covers the structure, the clocks, the pipeline,
the floorplan and the budgets that the implementation is held to.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - memories
     - own cells, estimate
   * - ``aweigh_dir`` (top)
     - one
     - none
     - 30,000
   * - ``dir_bank``
     - ``u_bank0`` to ``u_bank3``
     - 16 way SRAMs and one replacement SRAM (``fakeram7_128x64``)
     - 56,000
   * - ``dir_tracker``
     - ``u_tracker``
     - two payload SRAMs (``fakeregfile_64x64``, two-port)
     - 50,000

That gives 70 SRAM macros. The bank keeps one layout for all four copies,
placed R0 or mirrored about the x axis (MX), never rotated. Every SRAM sits
behind a wrapper (``sram_128x64``, ``sram_64x64_2p``), every clock gate behind
``clock_gate`` (the kit's ICG with its SE pin on ``scan_en``) and every
synchronizer behind ``sync_cell``. The kit ships no simulation model that
matches the SRAM views, so the project keeps its own in models/.

The bank's way count ``WAYS`` (``dir_pkg``) is 16 as planned. The requirements
accept 6 to 16, and the value is set from the first synthesis; see "Sizes from
the first synthesis" below.

Sizes from the first synthesis
------------------------------

The first synthesis (runs/first_synthesis.rst) gave the bank 37,122 cells with
16 ways, a third under its estimate of 56,000. Sixteen is the most ways the
requirements accept, so ``WAYS`` stays 16 and the planned size of the bank is
corrected to about 37,000 cells (45,000 after placement and repair). The
tracker came to 94,273 cells, nearly twice its estimate, because its 64
invalidation sets (16,384 flops), its four message queues, the ack counters
and the entry state hold 29,536 flops. Its planned size is corrected to about
95,000 cells. The top's own logic came to 39,739 cells, with 11,658 flops in
the ingress buffers, egress queues, hub registers and bridge FIFOs, so its
planned size is corrected to about 40,000 cells. The mends of the function
defects (runs/function_defects.rst) then raised the bank to 40,762 cells, the
tracker to 107,635 and the top's own logic to 48,336 in ``route-26``, so the
planned sizes are about 41,000, 108,000 and 48,000 cells, and the slice has
about 319,000 synthesized cells and 70 SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - first synthesis
     - corrected plan
   * - ``dir_bank`` (each)
     - 56,000
     - 37,122
     - 37,000
   * - ``dir_tracker``
     - 50,000
     - 94,273
     - 95,000
   * - ``aweigh_dir`` (own)
     - 30,000
     - 39,739
     - 40,000

Addresses and the entry
-----------------------

We assume 48-bit physical addresses and 64-byte lines, so a line address has 42
bits. Bits [5:0] choose the slice, [7:6] the bank, [14:8] the set, and [41:15]
are the 27-bit tag.

A directory entry is one 64-bit SRAM word: 57 data bits and 7 check bits of a
SEC-DED code.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [26:0]
     - tag
   * - [29:27]
     - state: 0 invalid, 1 shared, 2 owned, 4 busy (new), 5 busy (shared),
       6 busy (owned)
   * - [33:30]
     - segment
   * - [49:34]
     - presence of the segment's 16 cores
   * - [50]
     - link valid
   * - [54:51]
     - way of the line's next entry
   * - [56:55]
     - free, written as zero
   * - [63:57]
     - check bits

A line shared across segments keeps one entry for each segment, all in its set,
each with the full tag, linked in ascending way order. Tag match finds every
entry of a line in one read, so the links serve as a check and as the chained
flags of victim choice, not as a walk. The replacement word of a set holds the
pseudo-LRU tree (15 bits) and one chained flag for each way under the same
code.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup / hold uncertainty
   * - core
     - ``core_clk``
     - 952 ps (1.05 GHz)
     - 30 / 8 ps
   * - fabric
     - ``fabric_clk``
     - 1,250 ps (800 MHz), asynchronous to core
     - 40 / 8 ps
   * - scan shift, both ports
     - as above
     - 8,000 ps (125 MHz)
     - as above

The modes are ``func`` and ``shift``. Timing is signed off at SS (0.63 V,
100 C) with 5% OCV, and hold also at FF. The SRAM views are typical only, so
they get a 10% derate, and every figure that rests on them is an estimate.

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each
domain samples its own reset through a two-stage ``sync_cell`` and resets every
other flop synchronously from it, because the ASAP7 scan flop has no reset pin.
The partitions take the synchronized core reset on their ``core_rst_n`` port and
register it before fan-out. What a reset of either domain alone does is
specified in doc/interface.rst (section Resets): the sweep, the credits, the
epoch, the flush and the fabric bridge's joint reset.

Scan is full scan in chains of at most 400 flops, one clock domain to a chain,
stitched by location after placement. Each level's chains stop at 390 flops so
that the flops of a late change can join them. ``scan_en`` gets a buffer tree.
The top's ``scan_in`` and ``scan_out`` are 182 bits: 16 chains for each bank, 80
for the tracker, 36 for the top's core domain and 2 for its fabric domain, in
that order. The counts come from synthesis (5,030 flops in a bank, 29,930 in
the tracker and 13,517 in the top) with room for the late changes, and every
script reads them from ``dir_pkg``.

Pipeline
--------

A bank takes a pass every two cycles: a read of all ways and the replacement
word, then one write of all touched ways five cycles after the read. The write
slot falls on even offsets from the pass's input register and the reads on odd
ones, so a single-port SRAM serves both.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 1
     - ingress
     - flit registered at the port
   * - 2
     - ingress
     - virtual queue for its bank, bank arbitration with the set rule
   * - 3
     - crossbar
     - hub register at the inner corner
   * - 4
     - bank
     - input register beside the pins
   * - 5
     - bank
     - SRAM read
   * - 6
     - bank
     - read data registered beside each macro
   * - 7
     - bank
     - ECC correction and tag match, way by way
   * - 8
     - bank
     - chain merge into the 256-bit sharer view, hit or miss, allocation,
       victim choice, response
   * - 9
     - crossbar
     - hub register
   * - 10
     - egress
     - response flit registered at the port

A hit without contention is answered in ten cycles, one under the target of 11,
so no stage may be added on this path. Cycle 9 of the bank (ECC encoding and
the drive down the spine) ends in the write at cycle 10, which is why the
write comes five cycles after the read. Two younger passes read before that
write, so the crossbar never issues to a bank a pass whose set equals that of
either of the last two passes it issued there. The bank never holds a pass and
has no bypass.

Throughput budget
-----------------

Every pass counts. A request that completes in the bank takes one pass, a
transaction two (its first pass and its final update), and a miss that evicts
three. Four banks give 2.0 passes a cycle. The sustained workload of
doc/interface.rst has 5% transactions, so it needs 1.05 passes a request, and
1.6 requests a cycle need 1.68 passes a cycle, 84% of the banks' capacity. The
set rule and bank collisions take the rest of the margin. A bank's message path
must never cost it a pass, so each bank lane holds five message credits: the
tracker's four-place queue covers one pass every two cycles exactly, and a
one-message relay in the top absorbs the cycles in which the tracker is busy
with another bank. Without the relay the workload reached only 1.52 requests a
cycle (runs/throughput.rst).

Tracker
-------

The tracker holds 64 transactions. Numbers 16b to 16b+14 are bank b's pool and
16b+15 its eviction entry, so an eviction never waits for a pool entry and the
crossbar's count never includes it. Line addresses for matching sit in flops
(a 64 by 42-bit compare), and the payload in the two ``fakeregfile_64x64``
SRAMs, 128 bits a transaction. Each transaction keeps its 256-bit invalidation
set in flops until its flits are sent. The four-channel ack decrement and the
completion detect stay in one cycle.

Tracker set pool and message lanes
----------------------------------

This is a proposal, reviewed once (doc/design_review.rst, rows P1 to P4) and
revised after that review. No RTL has changed yet. The sign-off's four
timing audits of the tracker trace every port on its own, twice in each mode,
and a whole run of the tracker needs about 13 hours (signoff-tracker-6). Trial
layouts showed that the time of one trace follows the tracker's ports rather
than its cells or flops (runs/tracker_ports.rst). The change has three parts:
a shared pool of invalidation sets, message lanes that spread each message's
header over both beats, and tracker pins cut to the bits that the tracker
reads or drives. The pool saves a third of the flops, which shortens the scan
pins and the other checks. Together the three save 545 of 1,826 ports, leaving 1,281.

Set pool
~~~~~~~~

Today each of the 64 transactions has its own 256-bit set (16,384 flops),
although a set is dead once its flits are sent. We keep eight sets instead.

- Each place of a bank's four-place message queue takes the set of the message
  that it holds, straight from the two beats, as the store does now.
- A message that carries a set (INVAL, EVICT, with an entry) is taken from the
  head of its queue only while a slot is free. Its set is copied into the slot
  in the cycle after, from the place that it left. The place is written again
  no earlier than three cycles after its pop, so the copy is safe.
- The transaction keeps the slot number beside its pending segments. The slot
  is free again in the cycle after its last flit reads its mask, or at once
  when the message opens nothing that sends. FLUSH takes no slot.
- A transaction that is held behind a writeback on its line sends its
  invalidations and counts their acks at once, as any other does. Only its
  completion and its fabric accesses wait for the writeback to end. So no slot
  ever waits for a WB_ACK, which needs a credit of the crossbar's tracker
  queue (P1). Change B counts such a transaction as one that sent
  invalidations.

While no slot is free, the message stays at the head of its bank's queue and
the bank's later messages stay behind it. The tracker returns no credit for
that bank, so once the bank's five message credits are spent the crossbar
issues it no pass. Heads of the other banks are still taken. Neither the bank
nor the hub changes for this.

The size comes from what the invalidation channel can drain. The sender works
through one set at a time: it picks the entry, reads the line from the payload
memory and then sends one flit a cycle for each listed segment, so a set takes
at least five cycles and the channel drains at most 0.2 sets a cycle. The
sustained workload opens 0.085 recalls a cycle (5% of 1.7 requests), each one
flit, which keeps the sender about 43% busy. With that load the chance that
more than eight sets wait at once is roughly 0.43 to the eighth power, about
0.1%. In the present RTL the bench's workload runs never had more than six sets
live, counting those still in the queues (three seeds). Eight slots cost 2,048
flops and a 3-bit slot number.

Message lanes
~~~~~~~~~~~~~

Each bank's lane to the tracker keeps its valid, beat and two-beat rhythm, so
a bank still sends one message every two cycles and the message path never
costs a pass. The header now rides over both beats beside the set halves, and
a lane carries 176 bits a beat in place of 256:

.. list-table::
   :header-rows: 1

   * - beat
     - ``msg_word`` [175:128]
     - ``msg_word`` [127:0]
   * - 0
     - header [94:47]
     - set, cores 0 to 127
   * - 1
     - header [46:0], bit 175 zero
     - set, cores 128 to 255

The 95-bit header is kind, entry [3:0], has entry, op, core, line, data and
the recall flag, high bits first. EVICT carries the victim's tag in data
[26:0] and DONE its grantees in data [3:0], because neither message uses the
request's data. The entry's bank bits [5:4] are dropped, since the lane gives
the bank. The relay in the hub packs the beats and holds the second beat's
47 header bits for one cycle. An empty relay still passes a message straight
through, so no latency is added.

We also weighed merging the four lanes into fewer in the hub. A merged lane is
busy with one bank while another bank's message arrives, so a relay then holds
a message while the tracker's queue still has room, and the five credits of
each bank no longer bound what the relay must hold. Each relay would need a
place for every credit, five messages of 382 bits, which is about 6,100 flops
more in the top, to keep the message path from costing passes. Two banks on one lane of single-beat messages would give
the same pin count as the packed lanes, with a cycle more on every message.

Tracker pins
~~~~~~~~~~~~

The top drives constant zeros and drops unread bits outside the tracker, so
these pins go:

.. list-table::
   :header-rows: 1

   * - port
     - now
     - proposed
   * - ``msg_*`` (four lanes)
     - 1,032
     - 708 (``msg_valid``, ``msg_beat``, ``msg_word`` [174:0]; kinds fit in
       three bits, so bit 175 is zero in both beats)
   * - ``treq_victim_tag``
     - 27
     - 0 (EVDONE carries the victim's tag in ``treq_data``, which it does
       not otherwise use)
   * - ``free_mask``
     - 64
     - 60 (the eviction entries are never freed this way)
   * - ``ack_flit``
     - 64
     - 52 (bits [15:3] of each flit)
   * - ``cfg_data``
     - 32
     - 2 (the status clear and the clear of change B's bit)
   * - ``frsp_data``
     - 96
     - 42 (op, epoch, entry, version, error)
   * - ``inv_flit``
     - 96
     - 71 (bits [95:25])
   * - ``freq_data``
     - 96
     - 83 (bits [95:13])
   * - ``scan_in``, ``scan_out``
     - 80 each
     - 52 each

The pool takes the tracker from 30,111 to about 19,100 flops, so 52 chains of
at most 390 flops leave room for late changes. The slice's scan ports drop
from 182 to 154 bits.

Throughput
~~~~~~~~~~

Hits send no message and see no change. While the pool is full, a bank whose
queue head waits for a slot gets no pass at all, hits included, and its pass
at the head of the crossbar's tracker queue holds back the final updates,
replays and EVDONEs of every bank (P2). Sets then leave at 0.2 a cycle. The
review's rough count gave 3 to 12 cycles of loss for bursts of eight recalls to
each bank and about 140 for fifteen. The directed run ``recall_burst`` measures
it. A transaction's messages keep the
same lane rate and credits, so only a full pool can slow a bank. In a trial of
the pool in the present top, the workload reached 1.70 to 1.74 requests a
cycle on five seeds, as today, with the pool never full and at most five slots
in use. Hit latency stays 10 cycles.

Deadlock
~~~~~~~~

- Pool full. A slot is freed by the sender alone, which needs only
  invalidation credits and a turn at the payload read port. The router always
  returns invalidation credits, and the read port serves the sender first (a
  fixed priority of invalidations, then fabric, then crossbar requests). A
  held transaction sends as soon as it opens, so no slot depends on a
  writeback, its WB_ACK or the crossbar's tracker queue. In the first version
  of this proposal a held set kept its slot, and eight of them could block a
  bank's queue head and, through the in-order tracker queue of the crossbar,
  the WB_ACKs that would free them (P1). This is argued, not yet proved: the
  protocol model must check it.
- Lanes full. The lanes keep today's credits and rhythm, and nothing new waits
  on a lane.
- A FLUSH in progress. FLUSH takes no slot, and requests that need an entry are
  refused meanwhile apart from WB, which carries no set, so the flush's 16
  flits wait only for invalidation credits.

Resets
~~~~~~

- A core reset alone clears the free slots with everything else in the core
  domain: the queues, the relays and the crossbar's credits. The sets that it
  drops belong to transactions that the flush replaces, and acks of the old
  epoch are dropped as now.
- A fabric reset alone touches no set. A set held behind a writeback whose
  WRITE the reset caught keeps its slot until the WRITE sent again is
  answered, which the bridge's return from reset bounds.

Size and sign-off time
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - now (route-13)
     - proposed (trial B)
   * - ports
     - 1,826
     - 1,315
   * - synthesized cells
     - 94,355
     - 78,030
   * - flops
     - 30,111
     - 19,117
   * - placed cells
     - 127,247
     - 98,889
   * - core area (um2, 55%)
     - 33,324
     - 24,472
   * - audit trace rate (ports a minute, func)
     - 4.85
     - 7.40
   * - whole run (hours)
     - 13.2
     - 5.3 to 6.6

The rates come from the audits of runs ``signoff-tracker-6`` and ``so-b``
(runs/tracker_ports.rst). The upper figure counts from the end of the audit's
set-up, as today's 13 hours were counted, and the lower from the first traced
port. The whole run drops from about 13 hours to between 5.3 and 6.6, so
the proposal alone misses five hours by up to a third. A trace of trial B took
about half the time of one of trial A, whose netlist is within 7% of B's but
which keeps 1,826 ports, so the audits grow faster than the port count. The
revision after the review cuts 35 more (the victim tag, ``free_mask`` and
bit 175 of each lane) and keeps one ``cfg_data`` bit more, so 1,281 ports
remain. By the 2.7th power that the audits followed between trials A and B,
that is about 6% less audit time than trial B, so the revised change is still
predicted above five hours, and it is measured on its own layout before
anything more is cut. Beyond that the lanes would
have to narrow further, which needs a second relay place for each bank. The
audit sessions also need patience 7 at this length, against 2 today.

Documents and models
~~~~~~~~~~~~~~~~~~~~

doc/interface.rst changes in its tracker port table (the lanes, ``ack_flit``,
``cfg_data``, ``frsp_data``, ``inv_flit``, ``freq_data`` and scan widths) and
in the slice's ``scan_in`` and ``scan_out`` width. Its text on credits,
message order and the relay stands. This plan's Tracker section, its scan
counts, the floorplan's tracker width and the partition pin tables follow, and
signoff/dir_tracker.toml drops the unread-input entries whose pins go.

The Murphi models need these changes before the RTL:

- ``protocol.m``: a pool of one or two sets; an INVAL or EVICT message is taken
  from the queue only with a free slot and otherwise stays at its head; the
  invalidations go out in a rule of their own once the transaction is open,
  and that rule frees the slot; a held transaction keeps its slot. The run
  must still find no deadlock, which checks the argument above.
- ``pipeline.m``: the crossbar's message credits (today one place a queue), so
  that a bank whose tracker queue is blocked gets no pass while the set rule
  and write order still hold.

Partition budgets
-----------------

Every partition port is registered inside, within a few microns of its pin.
The partitions' own constraints give 60% of the period to the outside and 40%
to the inside, so an input or output delay of 571 ps at the partition pins.
The top's paths between a hub register and a partition register then have
381 ps for the wire across the channel, less the clock skew between the levels,
which the top's trunk balances to the partitions' insertion delay.

Power and IR drop
-----------------

The limit of 3% static drop a rail is shared between the levels, because their
drops add: 0.5% inside a partition and 2.5% in the top. The macros are counted
at 2.5 mW for each 128x64 and 2 mW for each 64x64. A bank's 17 macros alone
draw 42.5 mW, about 1.85 W/mm2 over a bank of 23,000 um2, so the top's feeds
are modelled as the chip grid's via stacks no more than about 40 um apart on
each rail, and an IR trial over one bank comes before the floorplan is fixed.

The grid of each partition ends in M5 and M6 straps, and its pins are the M6
straps. The top runs M7 straps over the partitions and M8 and M9 above, fed at
the via stacks, which are sign-off's ``power.sources``. Each rail has five M8
and five M9 straps between via stacks (8 um apart), since with one strap a
stack the banks' current ran up to 20 um along M7 and M8 and the top dropped
over 6% (runs/signoff_pass.rst).

Late changes
------------

Both late changes are functional ECOs on the frozen, routed databases. Change A
makes victim choice prefer unchained lines in each bank's allocation path
(about 80 gates); change B adds a sticky status bit, set by an ack for a
transaction that is not outstanding, in the tracker (about 40 gates and two
flops). So victim choice sits in its own small module with about 100 ps of
slack, the floorplan leaves placement room beside the allocation logic and the
tracker's status register, TRK_STATUS bit 1 is kept free, and the scan chains
leave room for the new flops.

RTL freeze
----------

The RTL is frozen as of commit c519d43, the last change to ``rtl/`` (the
matched writer's answer after a fabric reset, which the bench run
``fabric_reset_resend`` called for). From here on a change to ``rtl/`` needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit message and in its run record. Two such changes followed, both
called for by failing bench runs: the replay of requests that wait for their
bank in arrival order (018b6dc, ``park_order``) and the second send of a fabric
WRITE that a fabric reset catches, which changed the interface (df9eea9,
``wb_err_owner``). The late changes A and B are made as
ECOs on the routed databases and then carried into the RTL, which equivalence
compares with the changed netlists.

Floorplan
---------

The floorplan, its sizes and their derivation are in doc/floorplan.rst. In
short, a bank is 107.1 by 205.2 um at 56% with its SRAMs in two columns facing
a central spine, the tracker is 169.8 by 205.2 um at 55%, and the top is the
L of quadrant side 272.16 um, with banks 0 and 1 mirrored in the north-west
arm, the tracker and banks 2 and 3 along the south edge, and 64.8 um of top
logic under the notch.
