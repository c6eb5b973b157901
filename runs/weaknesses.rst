Order of waiting requests and writebacks after ERR
==================================================

Two weaknesses were found by reading the RTL during the mutant work
(runs/mutants.rst). Two directed runs now test them, ``park_order`` and
``wb_err_owner`` in tb/tb_tests.sv. Both end in BENCH FAIL on the RTL of
c519d43 in the simulator, seed 1, and both stay in the bench as listed misses
(``signoff/pending``). A line watch in the bench prints every request, grant,
recall, INV and fabric access on the lines that a run names, and checks each
GNT_X on them: it carries the newest written version, and no other core holds
the line modified or holds a version that memory lacks.

Requests waiting for their bank
-------------------------------

``park_order`` sends RDX from different cores on request channel 0, 30 cycles
or more apart, and reads the tracker entry of each from the transaction
number of the recall or fabric READ ahead of its grant.

.. list-table::
   :header-rows: 1

   * - case
     - arrival (cores)
     - entries taken
     - granted
     - result
   * - waiters behind a busy line, entries in arrival order
     - 1, 33, 65, 97
     - 32, 33, 34, 35
     - 1, 33, 65, 97
     - pass
   * - waiters behind a busy line, entries reversed
     - 1, 34, 66, 98
     - 32, 35, 34, 33
     - 1, 34, 66, 98
     - pass
   * - waiters for their bank (full set, eviction entry taken)
     - 35, 67, 99
     - 35, 34, 33
     - 99, 67, 35
     - fail

.. code-block:: text

   2071 fabric takes READ of line 21 entry 33
   2102 GNT_X to core 99 line 21
   2131 RECALL_I to core 99 line 21 entry 34
   2189 GNT_X to core 67 line 21
   2218 RECALL_I to core 67 line 21 entry 35
   2271 GNT_X to core 35 line 21
   BENCH FAIL waiters on line 21 served out of arrival order: expected cores 35 67 99, seen 99 67 35 (entries in arrival order 35 34 33)

Requests behind a busy line keep their order through the tracker's per-bank
age matrix. Requests parked for their bank are all made ready by the bank's
next event and then picked by the 64-entry round robin of the request
builder, which goes by entry number. The interface keeps the order of
requests for one line within one request channel, so this is an RTL fault.

Writeback answered ERR
----------------------

``wb_err_owner`` lets core 54 own a line and write it back while the fabric
holds the WRITE, then resets the fabric. In its first case the writer sends
the WB again before another core asks, and the run passes. In its second case
core 86's RDX arrives in the cycle of the ERR.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 856
     - GNT_X to core 54, version 40000009; core 54 writes 00100003
   * - 882, 903
     - the fabric takes the WRITE of 00100003 and is reset; memory holds 40000009
   * - 917
     - ERR to core 54; core 86 sends RDX
   * - 974
     - GNT_X to core 86 with 40000009 (two owners)
   * - 1349
     - core 54's WB sent again is written: memory holds 00100003 while core 86 owns the line
   * - end
     - memory holds 00100004, core 86's write on top of the older version

.. code-block:: text

   BENCH FAIL grant to core 86 on line 1 while memory holds version 40000009, last written 00100003

The RTL does what the interface states: a transaction that a fabric reset ends
writes its line back without the requester, and a writeback from a core that
is not listed is written to memory and changes no entry. The hole is in the
interface, which has no rule that keeps such a writer listed until its WB is
written. The message model leaves fabric errors out (doc/model.rst), so it
could not show this.

Not settled
-----------

- Both runs were written from the interface, and the entry numbers of
  ``park_order`` are inferred at the ports. The run checks that the entries
  rise or fall with arrival as it intends, and fails with a ``bench:`` message
  when they do not.
- Only seed 1 was run. Both runs fail the same way in both simulators. The
  runs with a wrong expectation, which showed each new check failing once,
  were made in one simulator only.

Fix of the replay order
-----------------------

The tracker now records the order of the requests that wait for their bank in
the rows of its age matrix ``older``, which a parked entry never uses for a
waiting list. A request that starts to wait goes behind every waiter of its
bank, and a replay that finds the bank still full keeps its place. A woken
request is held back from the request builder while an older woken request
of its bank has not been replayed. The mask is a register of 64 flops, so the
round robin sees one more AND gate. Parked requests hold back nothing, so a
bank event still replays every request that it wakes. The three writes of
``older`` became one, which synthesis maps smaller than before.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``park_order``, seeds 1 to 3
     - fails (99, 67, 35)
     - passes (35, 67, 99)
   * - the other nine runs, seeds 1 to 3
     - pass
     - pass
   * - ``park_order`` with the new mask forced off
     -
     - fails as before
   * - synthesis alone (cells, registers, slack estimate)
     - 95,528, 29,983, -130 ps
     - 94,125, 30,047, +1 ps

A monitor bound into the bench outside the repository held every replay to
this rule over the 11 runs and 3 seeds and flagged each of five planted
faults. It is not part of the bench, so two of those faults (a replay that
goes to the back, a wait flag never cleared) are caught by no run of the
bench today.

One case stays open. When a bank event wakes request B while the replay of an
older request A is still in the bank, and A comes back to wait again, B can be
replayed first. For one line, B is then served first if a way frees between
the two passes. The ``random`` run sees this interleaving about a thousand
times a run, with no order check on it. Holding B back would leave it waiting
on A's next bank event. The pipeline model (``model/pipeline.m``) still puts a
replay that waits again at the back of the list and was not run again. Review
row L9 fixed this later (runs/protocol_cases.rst): only the oldest waiter is
replayed, and the outcome of a waiter's replay replays the next.

Fix of the writeback after a fabric reset
-----------------------------------------

The interface now keeps every fabric WRITE that a fabric reset catches, pending
or sent, and sends it again with the same version once the bridge is out of
reset. Its transaction goes on until that write has been answered, so the line
stays busy and a request that misses on it waits behind the write. A plain WB
is answered WB_ACK after the second write and a matched writer gets WB_ACK
behind the final update, so no WB is answered ERR because of a reset. A caught
READ still ends its transaction in error, after the transaction's writes. Only
a fabric error response now gives a writer ERR. The tracker keeps a second
error bit for each entry (64 flops) that only error responses set, and the
matched writer's answer reads it.

The bench follows the new text. ``wb_err_owner`` now fails on any ERR and
waits up to 300 cycles for the writer's WB_ACK (38 to 44 cycles seen). Its
second case sends the other core's RDX in the first cycle after the reset,
before the second write has completed, and the line watch's checks are
unchanged. ``fabric_reset`` and ``fabric_reset_resend`` now write in every
transaction, check the exact counts of grants, WB_ACK, ERR and resent WBs, and
add a second reset during the second writes and an eviction whose matched
write the reset catches. The core model fails a run on a WB answered ERR
without a fabric error response on its line.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``wb_err_owner``
     - fails (two owners, core 54's version lost)
     - passes
   * - ``fabric_reset_resend``, seeds 1 to 5
     - 120 ERR, 61 WBs sent again (new checks)
     - 60 grants, 60 WB_ACK, 0 ERR, 0 WBs sent again
   * - every run, seeds 1 to 3 (with the replay fix)
     -
     - pass
   * - synthesis alone (cells, registers)
     - 95,528, 29,983
     - 96,349, 30,047 (this fix alone)

Still open after this fix:

- A plain WB whose WRITE gets a fabric error response (not a reset) is still
  answered ERR after its writer was unlisted, which opens the same window. The
  bench sends no error response to a WRITE, so this is untested. Review row L1
  fixed this later, with the run ``l1_write_error_owner``
  (runs/protocol_cases.rst).
- A transaction with both a caught READ and a caught WRITE (a miss with a
  matched WB) is not reached by any run.
- The old second part of ``fabric_reset_resend`` (a recall held behind a plain
  WB whose new owner's WB is matched into it) cannot be reached under the new
  rule outside a flush, so no run aims at that path now.
- The runs with ``fork`` in ``wb_err_owner`` were made in one simulator only.

Left open by the fixes of L1 to L4, L9 and L10
----------------------------------------------

The fixes are in runs/protocol_cases.rst. These cases stayed open then. The
first six are closed by the mends of runs/function_defects.rst (the moved
waiters, the WB answer ahead of later grants, the quiet time and the open gate
after a core reset), and the last still holds. The text below is as it was
written.

- A waiter behind a busy line can still be overtaken (``ORDER_BEHIND_BUSY_LINE``,
  pipeline model). Between a transaction's final update and the replay of the
  line's waiters a new RDX of the line finds it free and is granted ahead of an
  older RDX of its channel. The set's count covers only requests that wait for
  the bank or an eviction. No bench run aims at it.
- A grant on the mesh at a core reset can reach its core after the FLUSH
  (``RESPONSES_SURVIVE_RESET``, ``protocol_reset``), and the core then holds a
  line that the directory has forgotten. The bench's router hands responses to
  the cores at once, so no run can reach it; the interface has no rule for it.
- A WB whose write completed but whose answer the core reset lost is sent
  again on FLUSH and can overwrite the version of a core that owned the line
  after it (``RESEND_WRITTEN_WB``, ``protocol_reset``). The L4 rule sends again
  every WB not answered, and a core cannot tell such a WB from one whose write
  never happened. The model's cores use knowledge that a core lacks to leave it
  out, and the bench's cores send again every WB that the slice had taken, so
  they could meet it, but no run does.
- A WB still in the mesh at a core reset reaches the slice after it. A core
  cannot tell it from a WB that the reset lost, so under the L4 rule it is sent
  twice and answered twice. The bench's cores send again only the WBs that the
  slice had taken.
- An RDS or RDX that the slice held at a core reset is never answered, and no
  core rule sends it again. The bench's cores forget such requests.
- The epoch rule is unchanged: a reset of both domains clears the epoch. Since
  L3 no longer assumes that such a reset resets the cores, acks of
  transactions from before it still come, and when the epoch was already 0
  they are taken as current and may end a new transaction of the same number
  early.
- While a set has waiters, every read of it waits, hits too, and one that finds
  no free pool entry is answered RETRY. The workload has no waiters and its
  figure is unchanged; other loads were not measured.

A matched writeback sent again on FLUSH
---------------------------------------

Closed by runs/function_defects.rst.

Found by a stress trial of the tracker set pool with two slots
(runs/tracker_ports.rst), in ``core_reset`` seed 1; seeds 2 to 6 pass, and the
RTL of f2612a9 passes seed 1::

   ERROR cycle 2372: grant to core 226 on line 16 carries version 0010000c, last written 0010001a

Core 103 wrote back version 0c, and the writeback was matched to the recall
that then granted core 185. The core reset came after that grant and before
core 103's WB_ACK, which waits behind the final update. During the flush core
103 sent its WB again, after core 185's WB of 1a, so memory ended with the
older version and a later read was granted it. The pool only changed the
timing. doc/interface.rst does not say whether a core whose WB awaits WB_ACK
sends it again on FLUSH, and the testbench's cores do. Either the core-side
rule must drop such a line on FLUSH, or the slice must order a flushed WB
behind a newer owner's. No run of the committed bench reaches this order, and
it is not fixed.

Grouped grants take one reader a segment
----------------------------------------

Closed by runs/function_defects.rst.

Found by reading the RTL for ``mutants-9`` (runs/mutants.rst), not by a run.
The tracker builds a grouped grant only from waiting RDS requests whose
segment differs from the requester's and from each other's (``build_used`` in
``trk_control.sv``), while the interface says that the final update grants the
oldest three waiting readers (Grouped grants). A waiting reader of a segment
already chosen is replayed after the update and granted one pass later, so
every reader is still granted, but not in the update that the text describes.
The bank's handling of a grantee that follows an earlier grantee of its own
segment (``grantee_follows``, ``grantee_shares`` in ``bank_decide.sv``) is
reached by no input that the tracker gives, so mutants there can survive any
bench. Either the text or the tracker should change, and neither is changed
here.

Left open by the third round of function mends
----------------------------------------------

The mends are in runs/function_defects.rst (third round). What they leave:

- The bank's list is replayed one request at a time, each replay waiting for
  the outcome of the one before, about 20 to 40 cycles apart under load. The
  late deferrals are now counted, so more sets wait for their bank, and while
  reads of a set come faster than the list drains, every new read of the set
  joins it. In ``fabric_reset``, whose traffic reads eight busy lines of bank
  0, the run's RETRYs went from 28 to 104 and a miss of an idle set took up to
  340 cycles to reach the fabric; the workload's measured window is unchanged
  (7,016 answers, 2 RETRYs).
- While no more than five of a bank's entries are free, a request that would
  only wait is answered RETRY. The workload run's RETRYs outside its measured
  window went from 930 to 1,946; ``random`` has 1,761.
- The ECO revision drains the backlog after a core reset in about three times
  the base's cycles (31,663 against 10,682 at seed 1), and 35,705 cycles
  inside ``cases_resets``, against the limit of 50,000.
- Outside a flush the bench's cores pick a request channel at random, which the
  core-side rules do not allow. The order cases and ``backlog_after_core_reset``
  set each core's channel.
- A deferral record that a final pass leaves in place, because a queued
  writeback transaction keeps the line's waiters, can be counted by a later
  final pass of the same way. The core-side rules keep a WB from meeting a
  line whose final pass is built, and no run reaches it.
- A request that its EVDONE pass defers now heads the bank's list in the
  place of the oldest waiter that it held (fourth round), so every waiter of
  the bank from that place on waits for the deferred request's line, as it
  waits behind any head replay deferred behind its line. Reads of other lines
  of the bank behind it are replayed later than before.
- Bank entries 10 to 14 wait only at an EVDONE or replay pass, since a core
  pass that finds no more than five entries free answers RETRY instead. Some
  paths of the bank's deferral records for these entries are reached only by
  the directed cases that fill the lower entries with held misses
  (``evdone_deferral_granted``, ``grant_past_freed_waiter``,
  ``high_entry_waiter_replayed``, ``recount_after_kept_deferral``), and never by
  the random and workload runs.

Drain after a core reset under other loads
------------------------------------------

``drain-loads-1`` measured the drain after a core reset at the block's ports in
the simulator, on the RTL of 52f14db (unchanged through 5c83fda) and on the
ECO revision (that RTL with eco/rtl_a.patch and eco/rtl_b.patch). Its cores
send RDS, RDX, EVS and WB to a few lines by their own state, keep sending
through one to four core resets, some of them resets of both domains, of
which they learn only from FLUSH, and send a request answered RETRY again 2 to
60 cycles later. The load stops some thousands of cycles after the last
reset, and the drain is counted from the stop until every request is answered
and the block is idle. The probe that drove these runs is not in this tree,
so its figures do not rebuild from committed files.

.. list-table::
   :header-rows: 1

   * - load (requests a cycle a channel, router places a response channel)
     - base (cycles)
     - ECO revision (cycles)
   * - 128 cores, 24 lines in two sets of one bank, 0.5, one place; 16 runs of
       each revision, with resets
     - 10,137 to 17,721
     - 19,482 to 36,506
   * - the same, 16 runs of each revision without a reset
     - 2,057 to 5,034
     - 5,225 to 9,352
   * - 18 cores on 18 lines of one set, 0.52, six places
     - no figure
     - 74,058
   * - 249 cores on 21 lines of one set, 0.58, one place
     - 60,390
     - 71,225
   * - 201 cores on 24 lines of one set, 0.25, four places
     - 50,817
     - 70,752
   * - 150 cores on four sets of up to 16 lines, 0.75, three places
     - no figure
     - 63,356
   * - 30 cores on sets of up to 27 lines, 0.92, five places
     - no figure
     - 51,715

Every drain ended. Each one over 50,000 cycles came from a set that holds 16
or more of the lines in use, as many as its 16 ways or more; the cause inside
the slice is not traced further. What this leaves:

- The drain after a core reset has no bound on either revision, and
  doc/integration.rst now says so, with the longest drain of each revision.
- The bench's only case that measures the drain, ``backlog_after_core_reset``,
  keeps 12 lines in each of its two sets and fails a drain over 50,000 cycles.
  No case of the bench runs a load that keeps 16 or more lines of one set in
  use across a core reset.
- The ECO revision drains the first load without a reset in up to 9,352
  cycles, nearly twice the base's longest.
