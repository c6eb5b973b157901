
Run ``bench-cases-1``: eight directed runs in tb/tb_tests.sv, one for each
open row of the review after the RTL freeze (doc/design_review.rst, rows L1 to
L4, L9 and L10) and for the two cases left open in runs/weaknesses.rst. Each
run builds its case at the top level's ports and checks the outcome that the
row's fix asks for. We ran them on the RTL of f2612a9, which this work leaves
unchanged, with the bench of a7693f8, in four-state simulation and in
Verilator, seed 1. All eight fail in both simulators. The eleven earlier runs
still pass. Cycles and log lines are from four-state simulation unless
Verilator is named.

Every failing run stays in the bench and is listed in tb/misses.list with its
row and the failure that it must show. ``make sim-all`` and ``make sim-RUN``
report such a run as MISS while it fails as listed. A listed run that passes is
reported FIXED and fails the target, and so does one that fails for another
reason, fails on the bench's own set-up (a ``bench:`` message) or leaves no
verdict. ``make check-sim-verdict`` feeds the verdict script eight made-up
logs, and the six bad ones fail.

.. list-table::
   :header-rows: 1
   :widths: 18 5 32 25 20

   * - run
     - row
     - drives
     - checks
     - present RTL
   * - ``l1_write_error_owner``
     - L1
     - the owner of a line writes it back and the fabric answers the WRITE
       with the error bit, while another core's RDX waits behind the WB, and
       on a second line is sent in the cycle of the writer's ERR
     - no grant while memory lacks the newest version, no second owner
     - fails at cycle 328, and at 334 in Verilator
   * - ``l2_evict_write_error``
     - L2
     - a miss into a set of 16 owned lines, whose victim's matched WRITE is
       answered with the error bit, and another core's read of the victim
       line in the cycle of the owner's ERR
     - as L1, and the miss is granted and the victim's version reaches memory
     - fails at cycle 560, and at 571 in Verilator
   * - ``l3_overlapping_resets``
     - L3
     - a core reset with a six-cycle fabric reset inside it, while a core
       owns a line and three share another, then an RDX of the owned line as
       soon as credits come back and one of the shared line
     - no grant while another core owns or shares the line, and 16 FLUSH
       flits with 256 acks
     - fails at cycle 432, and at 431 in Verilator
   * - ``l4_caught_write_core_reset``
     - L4
     - a WB whose WRITE a fabric reset catches, after which the memory side
       takes nothing, and a core reset alone while the WRITE waits to be sent
       again
     - the flush ends within 3,000 cycles, the writer gets its answer and
       memory holds its version
     - hangs, fails at cycle 3,327, and at 3,330 in Verilator
   * - ``l4_plain_wb_core_reset``
     - L4
     - a WB whose WRITE the memory side takes and holds, then a core reset
       alone
     - as above
     - hangs, fails at cycle 3,279, and at 3,282 in Verilator
   * - ``l9_new_request_overtakes``
     - L9
     - A's RDX waits for its bank (full set, eviction entry taken), the
       eviction's acks are let go, and B's RDX of the same line follows on
       req0 0 to 32 cycles later, one case every two cycles
     - A is granted first
     - fails at cycle 3,075 (delays 10 to 26), and at 3,115 in Verilator
       (the same delays)
   * - ``l9_replay_waits_again``
     - L9
     - A and B wait for their bank, a miss on another set ends and wakes
       both, and the eviction's acks are let go 10 to 30 cycles after that
       miss's READ
     - A is granted first
     - fails at cycle 6,146 (delays 20 to 23), and at 6,145 in Verilator
       (the same delays)
   * - ``l10_no_candidate_way``
     - L10
     - every way of bank 1 disabled, an RDS into a set that holds three
       lines, then the ways enabled again with no other transaction in the
       bank
     - an answer within 1,000 cycles (RETRY is the fix), a grant within 1,000
       cycles of the ways coming back
     - hangs, fails at cycle 1,245, and at 1,243 in Verilator

Bench changes
-------------

The fabric model can answer the next WRITE with the error bit whatever its
line (``write_error_next``), which the eviction of L2 needs because the victim
is the slice's choice. The cores can keep to the interface's rule for a WB
lost in a core reset (``writeback_rule``). By default they still send such a
WB again at once, as every earlier run assumes, although no core rule asks
for it. The L4 runs set them to wait for the answer, and ``+resend_on_flush``
makes them send the WB again when the FLUSH arrives, the rule that the review
proposes. Runs that show more than one case go on after the first failure
(``fail_grace``), so a log holds every failing case and the verdict is the
first.

Where the interface allows the fault
------------------------------------

Four of the cases follow from the interface as written, so their runs check
the outcome of the proposed fix, not the text:

- L1 and L2: a final update in error writes the line back without the
  requester, and a WB from a core that is not listed leaves the entries
  unchanged, so the writer that still owns the line is not listed.
- L3: a fabric reset seen during a core reset counts as a reset of both
  domains, which the interface assumes resets the cores. The bench's cores
  stand for other tiles and keep their lines.
- L4: a core acks FLUSH only once its WBs are answered, and no rule makes it
  send a lost WB again.
- L10: a request that finds no candidate way waits until a transaction of
  its bank ends.

The two L9 runs break a rule that the interface does state: requests for one
line keep their order within one request channel.

Results
-------

L1. The WRITE of core 54's version 00100001 is answered with the error bit,
core 54 gets ERR at cycle 295, and core 86's RDX, which had waited behind the
WB, misses and is granted memory's 40000001. The second line fails the same
way at cycle 998, with the RDX sent in the cycle of the ERR.

.. code-block:: text

   239 fabric takes WRITE of line 0 entry 17 data 00100001
   240 req0 RDX from core 86 line 0 data 00000000
   280 fabric answers WRITE of line 0 entry 17 with data 00000000, memory holds 40000001
   295 ERR to core 54 line 0 data 00000000
   301 fabric takes READ of line 0 entry 16 data 00000000
   ERROR cycle 328: grant to core 86 on line 0 while memory holds version 40000001, last written 00100001
   ERROR cycle 329: two owners of line 0: core 86 is granted it while core 54 holds version 00100001, which memory lacks

L2. Core 7 owns the victim line 0, its matched WRITE is answered with the
error bit, and it gets ERR at cycle 447. The eviction's requester, core 8, is
granted its own line. Core 248's RDS of line 0 misses, since the eviction
freed the victim's entry, and gets memory's 40000001. Core 7's WB sent again
later is written as from an unlisted core.

.. code-block:: text

   447 ERR to core 7 line 0 data 00000000
   499 GNT_S to core 8 line 16 data 40000081
   534 fabric takes READ of line 0 entry 49 data 00000000
   ERROR cycle 560: grant to core 248 on line 0 while memory holds version 40000001, last written 00100001
   868 fabric takes WRITE of line 0 entry 48 data 00100001

L3. No FLUSH comes, the directory is empty after the sweep, and both RDX are
granted from memory while core 37 holds line 0 modified and three cores share
line 1. The second RDX waits for the answer to the first, so that the owned
line fails first in every seed; sent together, Verilator's seed 2 failed
first on the shared line.

.. code-block:: text

   233 core reset
   249 end of the core reset
   384 req1 RDX from core 101 line 0 data 00000000
   ERROR cycle 432: grant to core 101 on line 0 while core 37 owns it
   ERROR cycle 491: GNT_X to core 149 on line 1 while core 12 shares it
   0 FLUSH flits and 0 flush acks by 2000 cycles after the reset

L4. In both runs the slice sends the 16 FLUSH flits and takes 255 acks. Core
54's WB was lost in the core reset, so it never acks and the flush never ends.
Under the interface the slice then answers every RDS and RDX with RETRY for
good; the runs send none, so this part was not seen. In the caught case memory
still holds 40000001. In the plain case the memory side writes 00100001 at
cycle 285, but its answer is of the old epoch and dropped.

.. code-block:: text

   250 fabric takes WRITE of line 0 entry 16 data 00100001
   271 fabric reset
   299 the slice offers the caught WRITE again, data 00100001
   320 core reset, memory holds 40000001
   ERROR cycle 3327: the flush has not ended 3000 cycles after the core reset: 16 FLUSH flits, 255 of 256 acks, core 54 waits for the answer to its WB of line 0 (memory holds 40000001, the WB wrote 00100001)

L9, new request. B's RDX reaches the bank after the EVDONE pass has freed the
eviction entry and before A's replay, takes the entry and is served first. We
traced one case with a monitor outside the repository that prints bank 2's
passes and messages from the hierarchy: the EVDONE pass came 13 cycles after
the acks were let go and A's REPLAY 18 cycles after that. B's CORE pass
reaches the bank four cycles after the router sends it, so it falls between
the two for delays 10 to 26, the window that the run finds.

.. code-block:: text

   2848 req0 RDX from core 36 line 106 data 00000000
   2898 req0 RDX from core 68 line 106 data 00000000
   2983 GNT_X to core 68 line 106 data 40000351
   3071 GNT_X to core 36 line 106 data 00000000
   ERROR cycle 3075: core 68 was granted line 106 before core 36, whose RDX came first on req0 (core 68 sent it 10 cycles after the eviction's acks)

L9, replay that waits again. The case of runs/weaknesses.rst: A's replay finds
the eviction entry still taken and waits again, the EVDONE pass frees it, and
B's replay, six cycles behind A's, takes it. In the same kind of trace, with a
delay of 20, A's REPLAY pass came at cycle 544 and was told WAIT, the EVDONE
pass at 550, and B's REPLAY at 556 was told EVICT.

.. code-block:: text

   5886 req0 RDX from core 36 line 206 data 00000000
   5916 req0 RDX from core 68 line 206 data 00000000
   6063 GNT_X to core 68 line 206 data 40000671
   6142 GNT_X to core 36 line 206 data 00000000
   ERROR cycle 6146: core 68 was granted line 206 before core 36, whose RDX came first on req0 (the eviction's acks came 20 cycles after the other miss's READ)

L10. The RDS takes a pool entry and its bank answers WAIT (seen in the trace
of bank 1). Three hits in the disabled ways go through, and the write that
enables the ways again replays nothing, so the request is never answered.

.. code-block:: text

   245 req1 RDS from core 64 line 3 data 00000000
   ERROR cycle 1245: no answer within 1000 cycles to the RDS of core 64 on line 3, whose set has no way enabled
   0 RETRY to core 64 while its set had no way enabled
   ERROR cycle 2289: core 64 not granted line 3 within 1000 cycles of the ways being enabled again

Controls
--------

Each run was also seen to pass where its case does not arise, in four-state
simulation on edited copies of the bench that were not kept:
=======
Open protocol cases L1 to L4, L9 and L10
========================================

The review of the changes after the RTL freeze left six rows open
(doc/design_review.rst). Eight directed runs build them at the top level's
ports (``l1_write_error_owner`` to ``l10_no_candidate_way`` in
tb/tb_tests.sv). All eight failed on the RTL of cbd0527 in both simulators,
seed 1, and were listed in tb/misses.list:

.. code-block:: text

   MISS l1_write_error_owner (L1): grant to core 86 on line 0 while memory holds version 40000001, last written 00100001
   MISS l2_evict_write_error (L2): grant to core 248 on line 0 while memory holds version 40000001, last written 00100001
   MISS l3_overlapping_resets (L3): grant to core 101 on line 0 while core 37 owns it
   MISS l4_caught_write_core_reset (L4): the flush has not ended 3000 cycles after the core reset: 16 FLUSH flits, 255 of 256 acks, ...
   MISS l4_plain_wb_core_reset (L4): the flush has not ended 3000 cycles after the core reset: 16 FLUSH flits, 255 of 256 acks, ...
   MISS l9_new_request_overtakes (L9): core 68 was granted line 106 before core 36, whose RDX came first on req0 ...
   MISS l9_replay_waits_again (L9): core 68 was granted line 206 before core 36, whose RDX came first on req0 ...
   MISS l10_no_candidate_way (L10): no answer within 1000 cycles to the RDS of core 64 on line 3, whose set has no way enabled

We wrote each fix into the interface first (1ed7b22), then into the RTL, the
bench's cores where the fix is a core rule, and the models. The list of
misses is now empty.

Causes
------

L1 and L2. The bank freed a listed owner's entry at its WB pass, and an
eviction's EVDONE freed its victim whatever its WRITE's answer. After an error
response the writer still holds the only copy of the data but is no longer
listed, so a read of the line is granted memory's older version.

L3. The reset block left out the FLUSH when it had seen the fabric reset
during the core reset, taking the pair for a reset of the whole chip. Other
tiles' cores keep their lines through it.

L4. A core reset loses the WBs that the slice holds, caught WRITEs included.
Their writers ack FLUSH only once those WBs are answered, so the flush never
ends.

L9. Two races. A new request of the set reaches the bank between the bank
event that frees a way and the replay of an older waiter, and takes the way.
And the bank waiters were all replayed at once, so when the oldest waited
again a later one could take the eviction entry that came free between the two
replays.

L10. A read whose set had every way disabled waited for a bank event, and no
event could help it.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 6 14 22 30 28

   * - case
     - commits
     - interface
     - RTL and bench
     - models
   * - L1
     - 1ed7b22, 01208d7, 203f632, eff1f21
     - Requests (WB, not busy); Fabric error responses; Ordering; Core-side
       rules
     - bank: a listed owner's WB marks its entry busy, ``msg_recall`` tells
       the tracker; the final UPDATE of op WB frees it (WB_ACK) or gives it
       back as owned (ERR). Tracker: one flag per entry (64 flops) picks that
       end. Bench: ``wb_err_owner``'s third case recalls the writer instead of
       missing; a writer answered ERR drops its RECALL_S copy
     - message model variant ``protocol_errors``; fault
       ``WB_UNLISTS_WRITER``. The pipeline model keeps the writer's entry
       busy too
   * - L2
     - 1ed7b22, 01208d7
     - Fabric error responses
     - the EVDONE carries ``in_error`` and writes the victim back without the
       busy state; the waiting request is decided as before
     - as L1
   * - L3
     - 1ed7b22, 014cf4b
     - Flush after a core reset; ``flush_start``
     - ``top_reset``: ``flush_start`` after every core reset. Bench: the cores
       expect a FLUSH at power-on and after each core reset, and a run starts
       after it (``wait_ready``)
     - variant ``protocol_reset``; fault ``FLUSH_AFTER_EVERY_RESET``
   * - L4
     - 1ed7b22, a65762f
     - Core-side rules; Flush after a core reset
     - no RTL change. Bench: the cores send again on FLUSH every WB that the
       reset lost (default ``RESEND_ON_FLUSH``); ``+keep_waiting`` gives the
       old rule
     - variant ``protocol_reset``; fault ``RESEND_ON_FLUSH``
   * - L9
     - 1ed7b22, b63b1a9, adb7152, 30e459d
     - Requests waiting for the bank; Ordering; ECC
     - tracker: only the oldest bank waiter is replayed, and a waiter's
       outcome other than WAIT is a bank event. Bank: a count in four spare
       bits of each set's replacement word, raised by WAIT and EVICT, lowered
       by a waiter's replay (a 16-bit mark) and by EVDONE; while it is not
       zero every read of the set is told WAIT
     - pipeline model (and message model) with the new order; faults
       ``REPLAY_ALL_WAITERS``, ``HOLD_NEW_READS``
   * - L10
     - 1ed7b22, 646ee42
     - Requests; Allocation and victims
     - bank: a read that needs a way in a set whose ways are all disabled or
       its own is answered RETRY (DONE for a tracker pass)
     - none, the models leave out way disable

Each L9 half was taken out once to see that its run needs it: with the bank's
count forced to zero ``l9_new_request_overtakes`` fails as before, and with the
tracker's replay mask of cbd0527 ``l9_replay_waits_again`` fails as before.
The L4 runs with ``+keep_waiting`` still hang at 255 of 256 acks.

Bench runs
----------

Run ``protocol-sim-1`` is the four-state simulator on 30e459d and later, seeds
1 to 5, and run ``protocol-sim-2`` is Verilator on 30e459d, seed 1. Both read
19 passed, no listed miss. Both were repeated on ee383ea, after the bench's
change of eff1f21 (seed 1, 19 passed in each).

.. list-table::
   :header-rows: 1

   * - check
     - before (cbd0527)
     - after
   * - the eight directed runs, both simulators
     - listed misses (above)
     - pass
   * - the other eleven runs, both simulators
     - pass
     - pass
   * - workload requests per cycle, four-state, seed 1
     - 1.76
     - 1.76
   * - workload requests per cycle, Verilator, seed 1
     - not recorded
     - 1.73
   * - hit latency
     - 10 cycles
     - 10 cycles

Synthesis alone (run ``protocol-synth-1``, estimates at 952 ps, compared with
the builds of ``route-13``): the bank of 30e459d, the final bank RTL, has
38,001 cells and 5,036 registers, +5 ps (36,976, 5,014 and +2 ps; 37,875 cells
and +2 ps at adb7152); the tracker of b63b1a9, the final tracker RTL, has
95,489 cells and 30,175 registers, -33 ps (94,357, 30,111 and -66 ps). The
estimates carry no layout, and nothing was laid out, so the timing at
1.05 GHz rests on these estimates alone; the top was not synthesized.

Models
------

Run ``protocol-model-1`` is ``make model``, ``make model-faults`` and ``make
model-open`` on the models of this record, 4 threads:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``protocol`` (message model)
     - 15,815,486 states in 187 s, no error (15,765,736 in 176 s before)
   * - ``pipeline``
     - 20,351,081 states in 191 s, no error (7,584,038 in 70 s before, with
       two pool entries and no relay)
   * - ``protocol_errors``
     - 10,311,146 states in 117 s, no error
   * - ``protocol_reset``
     - 2,628,062 states in 36 s, no error
   * - faults 1 to 5
     - found, as before
   * - ``WB_UNLISTS_WRITER`` (L1, L2)
     - found: writeback matched after the fabric read
   * - ``FLUSH_AFTER_EVERY_RESET`` (L3)
     - found: deadlock, a WB lost in the reset is never sent again
   * - ``RESEND_ON_FLUSH`` (L4)
     - found: a core waits to ack FLUSH for a WB that the reset lost
   * - ``REPLAY_ALL_WAITERS`` (L9)
     - found: deadlock
   * - ``HOLD_NEW_READS`` (L9)
     - found: RDX taken ahead of an older RDX that waits for the bank
   * - open cases ``ORDER_BEHIND_BUSY_LINE``, ``RESPONSES_SURVIVE_RESET``,
       ``RESEND_WRITTEN_WB``
     - found (runs/weaknesses.rst)

The message model with one WRITE error first found a second owner under the
new rule: an owner that kept a shared copy for RECALL_S, whose matched WRITE
failed, sent its WB again as a plain WB whose final update unlisted the copy.
The core rules now drop that copy (eff1f21).

Not settled
-----------

- The message model cannot show L9, and the pipeline model needed three pool
  entries and the message relay before the old rules failed. The old replay
  order (fault 9) ends in deadlock there, not in an order failure.
- The reference model (tb/tb_refmodel.sv) was read against the new text and
  needs no change: its response types already allow RETRY for a read and ERR
  for a WB, and its listing keeps a writer as owner until another core is
  granted, which is a superset of the new rule. It holds no waiting order and
  no FLUSH; the tests and the cores check those.
- ``wb_err_owner``'s third case and the cores' FLUSH and ERR handling were
  changed here, on the bench's side, to follow the new text. The verification
  engineer should read them.
- What the fixes leave open is in runs/weaknesses.rst.
