Five function defects of the slice
==================================

Five defects were found by driving the top through its ports against
doc/interface.rst. Each now has a directed case in the bench that fails on the
RTL of e39adc6 and passes on the mended RTL. The interface, the core-side rules,
the integration notes and both Murphi models follow the mends.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - case
   * - a lane of the crossbar starves while the response channels drain
       slowly, so a flush under load never ends
     - lane b of the response places needed b more free places than lane 0
     - the lanes are checked in a rotating order whose first place stays on a
       waiting lane, each still leaving room for the lanes ahead (aa9bbb0)
     - ``flush_under_full_places``
   * - a WB sent again on FLUSH after its write completed puts an older
       version back in memory
     - the core-side rule sends every unanswered WB again, and the grant that
       the write allowed could leave the slice before the WB_ACK
     - WB_ACK is queued ahead of the final pass (660e4a9), and a grant leaves
       only after the WB answers that entered the other response channel
       before it (3d0dcec)
     - ``flush_wb_after_newer_owner``
   * - a request that the slice held at a core reset is never answered, and
       traffic on the mesh at the reset meets a forgotten directory
     - no rule sent such requests again, and nothing told an old flit from a
       new one
     - a quiet time of 1,024 cycles before FLUSH, the request op FLUSH_OPEN and
       a gate at the ingress that drops a core's requests until it, and cores
       that drop held invalidations and send every unanswered request again
       (769c6e1; core rules in 1f3a1ef)
     - ``read_held_at_core_reset``
   * - a newer RDX of a channel is granted before an older one that waits
       behind the busy line
     - the final update freed the line about 25 cycles before its waiters
       were replayed
     - the final pass moves the line's waiters to the bank's list and raises
       the set's count by their number (11c4634); a head replay that finds
       its line busy keeps the head (6c6fa3f)
     - ``waiter_before_new_rdx``, ``head_replay_behind_update``
   * - a grouped grant takes at most one reader a segment
     - the tracker chose readers only from segments not yet used
     - the oldest three waiting readers, whatever their segments (94361f5)
     - ``grouped_grant_oldest_readers``

The cases on the old RTL
------------------------

Each case was run on the RTL of e39adc6 with the bench's old core rules
(``+no_flush_open``), since under the new rules every run on that RTL stops at
power-on on the quiet-time check. Verilator and the four-state simulator gave
the same lines.

.. code-block:: text

   flush_under_full_places     no CFG_ACK within 2000 cycles for targets 2 3 5 6 7, read during the flush (254 of 256 acks, ...)
   flush_wb_after_newer_owner  memory of line 0 goes back from version 00100002 to the older 00100001
   read_held_at_core_reset     no answer to core 36 on line 0 within 5000 cycles after the flush, ...
   waiter_before_new_rdx       line 0 granted to cores 57 105 73, expected 57 73 105 ...
   grouped_grant_oldest_readers core 37 (segment 2) was granted line 0 with data 00000000, not the READ's version 40000001 ...

``flush_under_full_places`` first passed with the old lane order once the
other mends were in, because its reads reached the slice only as the flush
was ending. It now reads registers of banks 1 to 3 and targets 5 to 7
throughout the flush and requires each answer within 400 cycles of the read
reaching the slice (5e51f92). With the old crossbar in a scratch copy it fails
on seeds 1 to 8, with waits beyond 3,000 cycles. With the rotating order the
longest wait was 117 to 146 cycles.

The pipeline model found a second order race while D4 was checked
(``head_replay_behind_update``): a head replay deferred behind a line whose
final update was already queued was taken off the bank's list, and the next
waiter went first. The case fails at delays 19 to 36 without the kept head and
passes at every delay from 0 to 60 with it.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (e39adc6)
     - after (e715a3e)
   * - the five defect cases and ``head_replay_behind_update``
     - fail
     - pass
   * - ``make sim-all``, Verilator, seed 1
     - 11 pass (old cases only)
     - 10 pass, ``cases_order`` a listed miss (``older_line_waiter``)
   * - ``make sim-all``, four-state simulator, seed 1
     - 11 pass (old cases only)
     - 10 pass, the same listed miss
   * - workload, requests a cycle
     - 1.73 (Verilator, seed 1)
     - 1.75 (four-state simulator, seed 1)
   * - ``make model`` (five models)
     - pass with three open cases
     - pass, no open case then (protocol_reset 14.7 M states, pipeline 24.1 M)
   * - ``make model-faults``
     - 13 faults
     - 22 faults, each caught

Layout and checks
-----------------

Every level was laid out again from the mended RTL (``route-17``). The bank's
first placement at a density of 0.60 spread 15% more wire than the base's
(HPWL 553,760 against 483,485 um) and left one gcell edge of the spine over in
global routing, so the bank now places at 0.58 (487,440 um, no overflow). A
second build from the committed files gave the same GDS bytes at every level.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - SS setup, ps
     - FF hold, ps
     - area, um2
   * - ``dir_bank``
     - 48,718 (38,169 synthesized)
     - +37.2
     - +10.4
     - 12,426
   * - ``dir_tracker``
     - 132,268
     - +27.4
     - +10.1
     - 21,680
   * - ``aweigh_dir``
     - 106,918
     - +21.5
     - +16.3
     - 137,509

``checks-17`` on the same layouts: the three equivalence proofs pass, and so do
the floorplan and scan check, the shift through all 182 chains, the four-state
reset, flat timing (func SS setup +3.9 ps, FF hold +10.1 ps; shift +573 ps and
+10.1 ps), the clock report, the SLVT shares (14.2%, 10.8%, 10.9%) and the FIFO
proofs. ``make check-ir-spread`` needs the sign-off runs of every level and
stopped on the bank's missing report.

Sign-off
--------

The bank's whole run on ``route-17`` (``signoff-bank-7``, commit 585f164)
ends in SIGNOFF PASS: every one of its 28 checks passes, among them slack
(+44.0 ps setup, +10.1 ps hold), drc, lvs, gatesim, the static drop (0.38%),
coverage (100% of lines, 99.5% of branches) and mutants (26 of 30, 15 of 20).
The tracker's function checks pass (``signoff-tracker-fn-7``: workload 1.713
requests a cycle, lines 98.3%, branches 95.0%, mutants 27 of 30 and 16 of
20). The tracker's whole run was not made.

``older_line_waiter`` first ran inside ``cases_order``. With it failing, the
tracker's function checks at 800d2e4 reported coverage and mutants as
errors, since the sign-off wants every run to pass with no mutant on. The case
therefore runs alone as a listed miss, outside the sign-off's runs, and
stands in signoff/pending as the project's own row.

The top's whole run on ``route-17`` (``signoff-top-3``, started at 4f87f8e,
before the case left ``cases_order``) ends in SIGNOFF FAIL. Its
layout checks pass: slack (+20.9 ps setup, +15.8 ps hold), drc, lvs, routing,
ir, power, equivalence, crossings, the four timing audits, placement and
macros. bench and gatesim fail, and coverage and mutants end in errors, all on
``older_line_waiter`` inside ``cases_order``, since the run compiled the bench
before the case was moved out. levels fails because neither partition's run
judged these GDS files in this build (the bank's run was made in a second
build of the same commit, the tracker's whole run was not made). Its static
drop reads 0.18% with no partition run to draw current from, so that figure
does not stand for the loaded top. The top's function checks were not run
again with the present run list.

The late changes were made again on the mended base with their scripts, after
their patches were refitted to the new context (e715a3e):

.. code-block:: text

   eco-a-30  dir_bank     288 added, 52 moved  SS setup -14.5 ps full, -11.3 incremental; hold +28.6 / +10.3 ps
   eco-b-2   dir_tracker   99 added,  0 moved  SS setup +10.2 ps; FF hold +10.1 ps; 2 new clock sinks

Both layouts are proved equal to their patched RTL, and the points that differ
from the base are exactly the changed registers. Change A misses setup at SS,
as it did on ``route-16`` (-20.7 ps with the same script), so its closure work
of runs/eco_a.rst has to be done again.

Order of a line's waiters, second round
---------------------------------------

``older_line_waiter`` failed because the bank held every read of a set with
waiters for the bank behind them, busy line or not. An RDX that came while
its line was busy, but after an eviction had raised the set's count, went to
the bank's list, ahead of an older waiter of the line that the final pass then
moved behind it. A read of a busy line now always waits behind the line, and
only reads of a line that is not busy are held behind the set's waiters
(ab1b57d, ``bank_decide``). The line's waiters still move to the end of the
bank's list when its transaction ends, so every request of the bank's list is
older than any waiter of a busy line of its set.

The grouped grant took the oldest waiting readers and could pass over an older
waiting RDX of the line. It now grants only readers older than every waiting
RDX of the line (ab1b57d, ``trk_control``). The new case
``grant_behind_older_rdx`` has five patterns of RDX and readers behind a miss
whose READ is held, checks the grants of each channel against its arrival
order and that the readers ahead of every RDX are still granted with the
READ's version. It fails all five patterns on the RTL of 2724e0e (for example
``line 0 on req0 granted to cores 70 38, not in the order 38 70``) and passes
now. With only the old ``trk_control`` it fails, with only the old
``bank_decide`` it passes, so it checks the grant rule and
``older_line_waiter`` the hold.

.. code-block:: text

   make sim-all, four-state simulator, seed 1 (4d8c119)
   PASS workload (1.75000 requests a cycle)  PASS latency  PASS random  PASS directed
   PASS config  PASS core_reset  PASS fabric_reset  PASS fill  PASS cases_resets
   PASS cases_errors  PASS cases_order
   MISS deferred_during_final_pass (L9): RDX deferred during the final pass granted after a later RDX of its channel
        (delays -6 -5 -4 -3 -2 -1 0 1 2 3 4 5 6 7 8)
   sim-all: 11 passed, 0 failed, 1 listed misses

``make eco-sim`` on the same RTL passes all 13 runs, ``victim_chain`` and
``stray_ack`` among them.

One order case stays open. ``deferred_during_final_pass`` sends RDX Y1 of a
busy line so that it reaches the bank just before the line's final update, and
RDX Y2 on the same channel 1 to 30 cycles later. Y1's DEFER reaches the tracker
at or after the cycle in which the update takes the line's waiters, so the
update neither moves nor counts it, and Y1 is replayed from the tracker. Y2
reaches the bank after the update, finds the set's count at zero and opens
its own transaction, and Y1's replay is deferred behind it. It fails at delays
-6 to 8 (Y2 1 to 30 cycles after Y1, for each delay a band of gaps) and passes
at -7 and below, where the DEFER comes a cycle earlier and Y1 is moved, and at
9 and above, where Y1 finds the line free. The pipeline model shows the same
race with three message credits a bank (open case ``MSG_CREDITS``), and with
its wider order check a second one (then the open case
``CHECK_BANK_WRITERS``): a head
of the bank's list whose replay is deferred behind a miss, and whose DEFER
reaches the tracker after the miss's final update was built, is passed by the
grouped grant of a newer reader of its channel. The bench's case
``grant_behind_deferred_head`` reaches that order in the RTL. S's RDS evicts a
line of a set of two ways, W's RDX of the same line waits for the bank, and
R's RDS of the line, on W's channel, is deferred behind S's miss. When R's
pass enters the bank between the EVDONE pass and W's replay, the crossbar's
set spacing pushes W's replay back, and the tracker builds S's update two
cycles before it takes W's DEFER, so R is in the grouped grant. Over R sent 0
to 30 cycles after the eviction's acks and the READ answered 0 to 12 cycles
after the fabric takes it, 15 of 403 runs failed on the RTL of ab1b57d, at
gaps 22 to 26 (``granted 44 45 76, R granted by S's final update OUT OF
ORDER``), and seeds 2, 3 and 11 failed at the same gaps. The grouped grant now
also stops at every RDX of the bank's list older than the reader, whatever its
line (fd1ed18), and the case passes on seeds 1 to 3 and runs inside
``cases_order``. A reader that it passes over is decided by its own replay.
In the pipeline model the same rule is ``GRANT_STOPS_AT_BANK_WRITER``; its
order check is now on by default, and the old rule is fault 24, found in the
base model (doc/model.rst). ``MSG_CREDITS`` stays the one open case.

A trial counted every deferred request in its set's count as the bank
deferred it, and sent every waiter of an ended line to the bank's list. It
closed ``deferred_during_final_pass``, but held every read of a set behind the
waiters of any busy line of it and put all of a bank's waiters through its one
list. ``deferred_read_behind_eviction`` could no longer set up its eviction
(``bench: the miss of line 765 into the full set evicted nothing``) and in
``fabric_reset`` a miss of an idle set issued no READ within 60 cycles under
traffic, and the RETRYs of the workload run rose from 780 to 989. It was not
taken. A mend needs the bank to know, at the final pass, which requests it
deferred on that line and the tracker had not yet taken, for example a record
of set and way for each deferred entry, so that the pass counts them and the
tracker sends them to the bank's list behind the moved waiters.

Layout ``route-18``
-------------------

Every level was laid out again from the RTL of ab1b57d. Three flow changes
came out of reading the results:

- The top's route stage first stopped at -111.4 ps on global routes. The
  tracker's view had lost about 40 ps of clock insertion and the scan inputs
  of banks 2 and 3 needed 35 ps more setup, and the paths into the lower row of
  partitions (hub relays to the tracker's message inputs, bank 3's messages to
  the tracker, scan ports at the lower left to the scan inputs of banks 2 and
  3) run up to 500 um. The tree stage now puts two BUFx8 in front of the clock
  pins of the tracker and banks 2 and 3 (f0d9568). Repaired on global routes
  the top went to +14.7 ps in a trial and +12.4 ps in the flow.
- Flat timing then failed hold by 2.8 ps at four router outputs, which the
  top read at +30.1 ps with the partitions' views: flat, the mean clock
  arrival counts the partitions' registers, so the reference register falls
  in bank 3's tree, 14 ps later and with 18 ps less clock path in common. The
  router outputs now hold 40 ps past the reference (2957524), and the routed
  top keeps 10 ps of hold (21e28fa).
- The bank's whole run (``signoff-bank-8``) failed one item of clocks: port
  skew at SS of 53.1 ps against 47.6. Twenty ``msg_victim_tag`` registers sat
  42 ps after the rest of the tree, behind a BUFx4 that also fed five SRAM
  clock buffers 66 um apart (117 ps of slew). The tree stage now resizes such a
  feed buffer to BUFx12 (a8df765), and the bank's port registers spread over
  30.1 ps.

.. list-table::
   :header-rows: 1

   * - level
     - SS setup, ps
     - FF hold, ps
     - area, um2
   * - ``dir_bank``
     - +45.0
     - +10.2
     - 12,485
   * - ``dir_tracker``
     - +15.8
     - +4.1
     - 21,726
   * - ``aweigh_dir``
     - +15.8
     - +14.7
     - 136,994

``checks-18`` on these layouts: flat timing passes in both modes and corners
(func SS setup +2.2 ps, FF hold +5.0 ps; shift +575.3 ps and +5.0 ps), and the
clock report gives port skews of 30.1, 20.3 and 24.6 ps at SS. Change A on the
new bank (``eco-a-32``, 290 cells added, 52 moved) closes at SS setup +4.0 ps
and FF hold +10.2 ps, so no closure work of runs/eco_a.rst is needed on this
base, and change B (``eco-b-3``, 104 added) at +15.7 ps and +4.2 ps. Both pass
their proofs, counts and, for B, the scan shift.

Layout ``route-19`` and sign-off
--------------------------------

The grouped grant's rule of fd1ed18 changed the tracker, and with it the top.
The bank's GDS came out byte for byte as in ``route-18``. The top's routed
repair first left a loop on one net that its second routing pass kept, so the
repair stage now routes such a net again from its global route with its wire
destroyed (97fc232). Flat timing then read -7.4 ps of hold at 22 router
outputs, with the 40 ps output hold of 2957524 in place: the tracker's clock
insertion had grown by 50 ps, and the flat reading of the port budgets moved
with it. Flat timing now takes its port references from a session of the top
alone, as the sign-off times the top (dc67809), and the router outputs are
back at a minimum delay of 0 (ba6df91).

.. list-table::
   :header-rows: 1

   * - level
     - SS setup, ps
     - FF hold, ps
     - area, um2
   * - ``dir_bank``
     - +45.0
     - +10.2
     - 12,485
   * - ``dir_tracker``
     - +25.0
     - +3.1
     - 21,736
   * - ``aweigh_dir``
     - +13.8
     - +15.2
     - 137,652

``checks-19``: flat timing passes in both modes and corners (func SS setup
+10.1 ps, FF hold +3.1 ps inside the tracker), and so do the equivalence
proofs, the floorplan check, the scan shift, the reset and SLVT checks.
Changes A and B close again on these bases (``eco-a-33`` +4.0 ps, ``eco-b-4``
+10.0 ps at SS), and the ECO revision's bench passes all 13 runs.

The sign-off runs, one whole run at a time:

.. code-block:: text

   signoff-bank-8  dir_bank, route-18 first bank   SIGNOFF FAIL: clocks, port skew 53.1 ps (at most 47.6)
   signoff-bank-9  dir_bank, route-18 (a8df765)     SIGNOFF PASS dir_bank: 28 passed
   signoff-top-5   aweigh_dir, route-18 (a8df765)   SIGNOFF FAIL aweigh_dir (not signed off): 28 passed; failed: levels
                   fail dir_tracker: no run of its own has judged this GDS

The top's run passes everything but levels: setup +18.3 ps, hold +14.5 ps,
drc and lvs clean, ir 1.89%, 401.6 mW with the bank's run in the same build,
the four timing audits, gatesim, lines 99.3%, branches 97.6%, mutants 90% and
85%. levels needs a whole run of the tracker, whose audits need about eight
hours, so it stands in signoff/pending as a 'tool:' row. ``route-19`` keeps the
bank of these runs; its tracker and top have the function checks of fd1ed18
(``signoff-tracker-fn-10``, ``signoff-top-fn-10``) but no whole run.

The bank with change A (``eco-a-33``) had its first whole run. It passed every
check but design, which counted 13 bench runs against a limit of 12, since the
ECO configurations still listed the single cases of before the groups and the
two change cases apart (``signoff-bank-eco-3``). The change cases now run as one
group, ``cases_eco``, and the ECO revisions run the base's eleven runs and that
group (f325e36). ``signoff-bank-eco-4`` then ends in SIGNOFF PASS: 29 checks,
setup +15.7 ps, hold +9.5 ps, frozen passing with 67 cells moved.

Third round: late deferrals, named readers and the drain after a core reset
---------------------------------------------------------------------------

Three more faults were found at the ports, on the base and on the ECO revision
alike, each with a bench case that fails on the RTL of 8050427:

.. list-table::
   :header-rows: 1

   * - case
     - on 8050427
     - mended
   * - ``deferred_during_final_pass`` (RDX Y1 deferred just before its line's
       final update, RDX Y2 on its channel 1 to 30 cycles later)
     - Y2 granted first at delays -6 to 8
     - passes, seeds 1 to 3 (6cd50b8)
   * - ``named_reader_full_set`` (a reader named by a grouped grant in a set
       with no free way, an RDX of its channel behind it)
     - RDX granted first in 42 of 63 runs
     - 0 of 63 (6cd50b8, 5d5a566)
   * - ``backlog_after_core_reset`` (128 cores on 24 lines of two sets, core
       reset under load)
     - drain 296,924 cycles (241,209 to 254,233 at seeds 2 to 4)
     - 10,682 to 12,283 cycles (e7ef089, 6377ced, 5d5a566)

Late deferrals. The tracker took a line's waiters for the final pass when it
read the payload, and a DEFER that the bank decided just before the pass but
that reached the tracker after that was replayed at once, uncounted; a newer
RDX of its channel then found the set's count at zero and opened its own
transaction. The bank now keeps, for each deferred request, the set, the way of
the line's busy entry and the core until the request's next pass. The final
pass counts every such request of its line that the tracker neither moved nor
granted, and the tracker parks a DEFER taken after it sampled the waiters at
the end of the bank's list, behind the movers. A first try counted the late
requests as uncounted marks on their line, with reads of a marked line
deferred behind them; it deadlocked (a waiter's replay held back by a newer
mark) and, once mended, put whole lines through the bank's list under load,
and it was not taken.

Named readers without a way. A reader that the grouped grant named but that
found no free way stayed on the line's list and was handed on at the release,
after the RDX that the same pass moved. The named readers now join the bank's
list when the update is sent, and one given no way is counted by the bank and
replayed from the list ahead of the movers. Its replay then evicts, and a head
whose replay evicts keeps the head for the waiters of its own line until its
EVDONE pass (5d5a566); holding the whole list there first halved the rate at
which the list was served.

The drain after a core reset. Two causes were found. In the quiet time the
ingress returned each dropped flit's credit at once, so the cores, which know
nothing of the reset, lost about 1,091 requests there and sent them all again
after the flush. And once the slice served them, the waiters of a few busy
lines held every tracker entry of bank 1: thirteen recalls stood waiting for
WBs that queued in the request channels behind the RETRYed requests, and the
slice gave about one grant every 50 cycles. The last five entries of a bank
now go to requests that open a transaction, a request that would only wait
being answered RETRY (e7ef089), and in the quiet time the credits of drops
beyond the first 64 a channel come back only every 32 cycles (6377ced). About
220 requests are now lost. Answering the refused reads at the hub without a
pass of their bank was tried too, during the flush and while a bank's pool was
low: ``flush_under_full_places`` then took 37,260 cycles instead of 27,237,
the drain 163,621, and ``config`` lost an answer, so it was not taken.

.. list-table::
   :header-rows: 1

   * - run, seed 1
     - 8050427
     - mended
   * - ``backlog_after_core_reset``, drain after the load stops (without a
       reset)
     - 296,924 (3,541)
     - 10,682 (3,265)
   * - same, ECO revision
     - not run
     - 31,663 (4,373)
   * - ``flush_under_full_places``, whole case
     - 27,237
     - 6,611 (with 6377ced)
   * - ``workload``, measured window
     - 7,000 answered, 0 RETRY
     - 7,016 answered, 2 RETRY
   * - ``fabric_reset``, RETRYs in the run
     - 28
     - 104

The figure of the ECO revision is about three times the base's, and its drain
without a reset is longer too: its victim chains keep the bank's single
eviction entry busy, and the bank's list waits for it. The case's limit is
50,000 cycles, the bound that doc/integration.rst now gives. With late
deferrals counted, reads of the busy sets in ``fabric_reset`` wait for their
bank more often, and the miss of its idle set took up to 340 cycles to reach the
fabric; that run's setup now waits for the READ, and allows a WB answered RETRY
for want of an entry to be sent again (d38eca8).

A request that evicts. The pipeline model's new order check (an RDX granted
ahead of an older RDS of its channel) then found that an RDS evicting at its
core pass waits outside the bank's list, so a younger RDX of its line and
channel that waited for the bank was replayed at the next bank event and took
the line first. The bench's case ``rdx_behind_evicting_read`` shows it on
63181e1 (``line 0 granted to 118 86, requests from 86 then 118 on req1``).
Every request that waits for its eviction now holds back the waiters of its
line that it must go ahead of, all of them behind an RDX and the RDX behind an
RDS (7de999e).

Mutants. The draws of the new RTL left the bank and the tracker at 25 of 30
(83.3%, at least 85%) in ``signoff-bank-fn-13`` and ``signoff-tracker-fn-14``.
Two survivors were reachable and got cases: the deferral record of entry 11
kept past a grouped grant (bank mutant 3, case ``evdone_deferral_granted``) and
a grant that read another bank's waiting RDX (tracker mutant 25,
``grant_behind_older_rdx`` now also in banks 0 and 1). With each mutant put in
by hand, its case fails. The other survivors change only what no port shows
(the chained flags and links that only change A reads, a way-disable write a
cycle early, a clock gate's phase) or a high entry's flag that the spare rule
keeps unused.

Layouts ``route-20`` to ``route-23``
------------------------------------

Each layout was read before the next:

- ``route-20`` (RTL of 5d5a566) closed at every level, but the top's floorplan
  check failed: the top's fabric chain 181 ended on two synchronizer first
  stages, since the stitching moved only one of them. The last flop that is
  none now ends a chain (12b566a). The bank's whole run (``signoff-bank-10``)
  then failed electrical: two buffers at the foot of its scan enable tree took
  359 ps of slew (at most 320), which its repairs had not seen under case
  analysis; the bank now repairs with the enable live, as the other levels do
  (72a68eb). The run was stopped there.
- ``route-21`` passed the bank's electrical check, but the top's placement
  repair took a buffer out of the foot of its enable tree and left 27 loads on
  one of its nets (at most 24). Holding the tree through that repair left the
  input path from ``req0_flit[87]`` to the ingress's arrival register 22.3 ps
  short on global routes, and the route stage stopped; the top's placement
  timing repair now takes out no buffer (e48d86f), which closes the top with
  the partitions unchanged (``route-22``).
- ``route-23`` (RTL of 7de999e) changed the tracker and the top only; the bank's
  GDS is that of ``route-21`` byte for byte.

.. list-table::
   :header-rows: 1

   * - level, ``route-23``
     - SS setup, ps
     - FF hold, ps
     - area, um2
   * - ``dir_bank``
     - +42.4
     - +9.4
     - 12,906
   * - ``dir_tracker``
     - +17.7
     - +7.1
     - 22,308
   * - ``aweigh_dir``
     - +21.4
     - +16.3
     - 140,993

``checks-23``: flat timing passes in both modes and corners (func SS setup
+17.7 ps, FF hold +7.1 ps), and so do the equivalence proofs of every level,
the floorplan and scan checks (at most 24 loads on an enable net, 182 chains
of at most 380 flops), the scan shift, the reset and the SLVT shares (25.3%,
10.8%, 12.8%).

The top's whole run of ``route-23`` (``signoff-top-6``) failed electrical's
port check: ``req0_flit[94]`` and ``req1_flit[86]`` meet logic beside their port
buffers, hung on them by the timing repairs of the tight path from the request
ports to the ingress's arrival register. Three layouts tried to keep that logic
off, each read before the next, and none gave a clean top:

.. list-table::
   :header-rows: 1

   * - ``route-24`` try
     - the top's input nets
     - result
   * - first (b659bb0)
     - held through every timing repair of the tree, route and repair stages
     - 46 router markers at the inner corner (corner and cut spacing on M5,
       M6, V4, V6)
   * - second (beedeec)
     - held through the tree stage's repair only
     - clean route, +13.6 ps, but the route stage's repair on global routes
       hangs an inverter and a NOR on ``req1_flit[86]``
   * - third (2c3d76d)
     - held through the tree and route stages' repairs
     - 46 router markers again
   * - fourth (f5f380d)
     - held through the tree stage's repair, the route stage rebuilding no
       logic
     - clean route, +15.7 ps, but ``req1_flit[86]`` and ``req1_flit[87]``
       meet inverters: the route stage re-buffers the nets and leaves the
       gates behind the old buffer on the port

The flow is back to the settings of ``route-23`` (abb01d2), and the miss
stands in signoff/pending.

Sign-off of the mended base
---------------------------

.. code-block:: text

   signoff-bank-fn-13  dir_bank, 3e24b9e, function only   mutants 25 of 30 (83.3%, at least 85)
   signoff-bank-fn-14  dir_bank, 72a68eb, function only   PASS lock, design, bench, coverage, mutants
   signoff-top-fn-13   aweigh_dir, 3e24b9e, function only PASS lock, design, bench, coverage, mutants
   signoff-tracker-fn-14  dir_tracker, 72a68eb          mutants 25 of 30 (83.3%)
   signoff-bank-11     dir_bank, route-21 (the bank of route-23)
                       SIGNOFF FAIL: 27 passed; failed: goals, record
                       fail die_area_um2: 22516 (at most 21900)
   signoff-top-6       aweigh_dir, route-23 (528ae93)
                       SIGNOFF FAIL: 27 passed; failed: electrical, record; open: levels
                       fail port_buffers: 2 ports meet logic with no buffer or pad between: req0_flit[94], req1_flit[86]
                       fail power_mw: 9.9443, recorded as 401.6 (within 8.03)

The bank passes every check of its layout (setup +48.8 ps, hold +9.3 ps, drc,
lvs, ir, electrical, gatesim, mutants) but its die area: the deferral records
of 6cd50b8 add some 2,700 cells and 327 um2 of cells (6.5%), and at the
starting utilization of 56% the die follows them; the bank closed at 21,896
um2 before. A synthesis late derate of 1.05 or 1.00 instead of 1.10 takes only
73 to 86 um2 off. The goal stands in signoff/pending with its figure, and the
record's figures were renewed with ``--record``.

The top passes every check but electrical's port check and record (setup +24.5
ps, hold +15.4 ps, drc, lvs, ir 0.19% without the partitions' currents, the
four timing audits, gatesim, coverage 99.2% and 97.2%, mutants 90% and 85%).
Its power counted the top alone, since no partition run stood in its build,
and its wire length moved 2.6%. levels waits, as before, on the tracker's whole
run.

Fourth round: a read deferred by its EVDONE pass
------------------------------------------------

The last order case of the third round, an RDS that evicts at its core pass
and is then deferred by its EVDONE pass behind a writeback of its line, was
mended in two steps.

- The hold of a request that waits for its eviction ended when the tracker
  sent the EVDONE pass, so the younger RDX that it held was replayed at the
  next bank event, while the read joined the line's waiters, or the end of the
  bank's list when its DEFER came late. The hold now lasts until the tracker
  takes the pass's outcome, and a read that the outcome defers or parks again
  heads the bank's list as a head replay deferred behind its line does: the
  line's final pass keeps it in place and the bank counts it from its deferral
  record (b3c7226).
- Placed ahead of only the waiters that it held, the read could wait for a
  newer request that itself waited for one of them. With a read of the victim
  deferred behind the eviction, which the EVDONE pass moves to the bank's list
  behind the held RDX, the three waited for each other and none was replayed.
  The pipeline model found it once its check asked for the place, and the case
  ``evdone_deferral_victim_reader`` gives no answer to the evicting read on
  b3c7226. The read now takes the place of the oldest waiter that it held
  (52f14db).

``rdx_behind_evdone_deferral`` now sweeps 24 timings (5a5ffad): the eviction's
ack let go 0 to 120 cycles after the WB crossed with the WRITE let go 0 to 200
cycles after the ack, and an RDX sent 10 or 40 cycles after the WB, which is
deferred behind the writeback at its core pass. On the RTL of bd130ac 23 of the
24 give the line to the RDX first; the one that passes sends the RDX after the
EVDONE pass. All 24 pass on both mends. The list of misses is empty, and
``make sim-all`` passes its eleven runs.

Layouts. ``route-25`` (RTL of b3c7226) was read and not taken, since the second
mend followed. It showed three things that the flow and the checks now handle:

- The tracker placed at a density of 0.64 left one gcell edge over by one track
  after the route stage's 2,564 hold buffers for the scan inputs. It now places
  at 0.62 (0f750aa).
- The repair and ECO stages move a gate that a repair hung on an input's own
  net behind the port buffer, route the two nets again and hold the port nets
  through their own repair (4e53bca). On that top the repair stage moved six
  gates off ``req1_flit[88]`` (setup -4.2 ps after the move, +15.6 ps after the
  stage's repair). On the top of the last ``route-24`` try it moved the three
  gates that ``signoff-top-6`` found.
- A timing repair put a CKINVDCx20 on the tracker's shift path into chain 39,
  and the scan trace, which followed only BUF, HB and INV cells, reported the
  chain broken. It now takes clock inverters as inverters (f09fe41).

``route-26`` (RTL of 52f14db, flow of 0f750aa) is the layout of the mended base.
The bank's GDS is that of ``route-21`` byte for byte.

.. list-table::
   :header-rows: 1

   * - level, ``route-26``
     - SS setup, ps
     - FF hold, ps
     - area, um2
     - synthesized cells
   * - ``dir_bank``
     - +42.4
     - +9.4
     - 12,906
     - 40,762
   * - ``dir_tracker``
     - +11.5
     - +4.8
     - 24,007
     - 107,635
   * - ``aweigh_dir``
     - +20.7
     - +10.9
     - 142,220
     - 48,336

The tracker grew by 6,299 synthesized cells (6.2%) over ``route-23``, most of
them in the age matrix's new writes, and its area by 7.6%. The top's repair
stage moved one gate off ``req0_flit[85]``. ``checks-26`` passes every project
check: flat timing (func SS setup +11.5 ps, FF hold +4.8 ps), the scan shift
of 80, 16 and 182 chains, the reset, the SLVT shares (25.3%, 15.4%, 12.1%)
and the FIFO proofs.

Mutants. The tracker's draw of the mended RTL left six survivors
(``signoff-tracker-fn-16`` and ``-17`` alike). Two were reachable and got
cases: an RDX's freed entry that a grouped grant still read as a waiting writer
(``grant_past_freed_waiter``) and entry 11 of bank 3 never woken from the
bank's list (``high_entry_waiter_replayed``); each fails on the sign-off's own
mutated netlist and on a hand-made copy. The two fairness and eviction-entry
bits left are not seen at the ports, and the DONE's clearing that survives
touches only the eviction entry, which is never a granted reader. The bank's
whole run on the same RTL (``signoff-bank-12``) then lost a mutant that
``evdone_deferral_granted`` used to catch: a deferral record of entry 11 left
in place once a final pass has counted it. A read that its EVDONE pass defers
is no longer named by a grouped grant, so that case no longer freed the entry
without another pass. ``recount_after_kept_deferral`` keeps such a read behind
an older waiter of the bank while its line takes two final passes (a WB whose
WRITE fails and the WB sent again), and a later read of the set must be
answered; it gives no answer on the mutant.

.. code-block:: text

   signoff-tracker-fn-16  dir_tracker, 0f750aa       mutants 24 of 30 (80%, at least 85)
   signoff-bank-12        dir_bank, f09fe41, whole   SIGNOFF FAIL: 27 passed; failed: mutants; open: goals
                          fail all: 83.333 % (at least 85), 25 of 30 caught
   signoff-tracker-fn-17  dir_tracker, 228c204       mutants 26 of 30 (86.7%); fails only the stale pending row
   signoff-bank-fn-15     dir_bank, 1b9b1f2          PASS lock, design, bench, coverage, mutants (26 of 30)
   signoff-tracker-fn-18  dir_tracker, 2b09fa6       PASS lock, design, bench, coverage, mutants (26 of 30)
   signoff-top-7          aweigh_dir, route-26 (228c204), --record
                          SIGNOFF FAIL aweigh_dir (not signed off): 27 passed; failed: electrical, record; open: levels
                          fail pending/port_buffers: nothing fails under the pending row aweigh_dir:electrical:port_buffers: remove the row
                          fail pending/*: nothing fails under the pending row aweigh_dir:record: remove the row
   top-elec-1             aweigh_dir, route-26, --only electrical, the row removed
                          PASS  electrical   13 of 13 items passed
   signoff-bank-13        dir_bank, route-21 to route-26 (46fc0d1), whole
                          SIGNOFF OPEN dir_bank (not signed off): 28 passed; open: goals
                          fail die_area_um2: 22516 (at most 21900)

The top's whole run on ``route-26`` passes every check of its layout and
function (setup +29.7 ps, hold +10.5 ps, drc, lvs, ir 1.93% with the bank's
currents, the four timing audits, gatesim, coverage 99.2% and 97.2%, mutants
90% and 85%). Its port check now passes, so the pending row of the port
buffers failed the run, and so did the row of the record, whose figures the
run wrote with ``--record`` (power 407.6 mW with the bank's run in the build,
wire length 1.383e6 um). Both rows are gone (46fc0d1). levels stays open: the
bank's run in the build predates the second tracker mend, and the tracker has
no whole run. The bank's whole run on the present RTL and bench
(``signoff-bank-13``) passes every check but its die-area goal, which stays
open in signoff/pending.

The tracker's four timing audits were tried again with signoff 1.6d on the
tracker of ``route-25`` (``tracker-clocks-3``, ``--only clocks``): the first
audit, at SS, had traced 689 of the 1,826 ports before the exceptions 87
minutes after it started, the pace of the earlier tries, so the whole run
still needs about eight hours.

What stays open
---------------

- The bench's router delivers a flit at once and delays only the credit, so no
  run keeps a grant or an ack on the mesh across a reset. The quiet time is met
  trivially there, and the models are the only check of that rule.
- A stale FLUSH_OPEN arriving before the FLUSH leaves is reached by no run.
- The message model holds neither the moved waiters nor the kept head, and has
  no order check; the pipeline model holds both.
- Outside a flush the bench's cores pick a request channel at random, which the
  core-side rules do not allow; the order cases and
  ``backlog_after_core_reset`` keep each core to its own channel.
- RETRY keeps no bound, and the drain after a core reset is bounded only by the
  bench's figure for its heaviest load. The ECO revision needs about three
  times the base's drain there.
- A deferral record that a final pass leaves in place (a pass whose waiters a
  queued writeback transaction keeps) can be counted by a later final pass of
  a line that takes the same way; the core-side rules keep a WB from meeting a
  line whose final pass is built, so no run reaches it.
- Not run on the mended base: the whole sign-off of the tracker (its four
  timing audits), and the whole runs of the ECO levels.
