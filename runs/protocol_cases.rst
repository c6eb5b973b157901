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
