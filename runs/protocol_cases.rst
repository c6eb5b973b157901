Open protocol cases on the bench
================================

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

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``l1_write_error_owner``, ``l2_evict_write_error``
     - the writers keep memory's version, so a grant from memory is current
     - pass
   * - ``l3_overlapping_resets``
     - no fabric reset inside the core reset
     - pass: 16 FLUSH flits and 256 acks, both RDX granted after RETRY and
       the owner's WB
   * - ``l4_caught_write_core_reset``, ``l4_plain_wb_core_reset``
     - ``+resend_on_flush`` (a plusarg, no edit)
     - pass: the flush ends 203 and 204 cycles after the reset, memory holds
       the writer's version
   * - ``l10_no_candidate_way``
     - one way of bank 1 left enabled
     - pass
   * - both L9 runs
     - the delays outside the windows above
     - pass, within the same runs

Not settled
-----------

- The fixes of L1, L2, L3, L9 and L10 are RTL changes, and no fixed RTL
  exists, so those runs have not been seen to pass on a fix. The controls
  above only show that their checks stay quiet where the case does not arise.
  For L3 the control is the flush that the fix asks for, so that run's pass
  path has been seen.
- The L4 runs pass under the proposed core rule on the present RTL, in both
  simulators (the flush ends 200 and 197 cycles after the reset in
  Verilator). Once the interface adopts that rule, the cores' default must
  follow it and the two runs leave the list.
- The two L9 runs depend on timing. Their windows were found by sweeping the
  delay, and a change of latency anywhere on the path can move them, so the
  sweeps are wider than the windows seen.
- Seeds 1 to 5 of the eight runs in four-state simulation, and seeds 1 to 3
  in Verilator, give the same verdicts; the eleven other runs pass on seeds 1
  to 3 in four-state simulation and seed 1 in Verilator.
- ``make sim-all`` in Verilator reads 11 passed, 0 failed, 8 listed misses,
  and in four-state simulation the same in 25 s. Verilator takes 39 minutes
  to build the bench (2,318 s, almost all of it compiling its largest C++
  file) and under 3 s for any run.
- The sign-off's bench list (designs/*.json) still names the eleven passing
  runs. Adding the eight with rows in signoff/pending, as was done for
  ``park_order`` and ``wb_err_owner``, would turn every level's bench check
  OPEN, and is left open.
- ``make eco-sim`` runs the eight on the RTL of the two ECO changes as well:
  13 runs pass and the eight fail as listed.
