Mutants
=======

Run ``mutants-1``: ``signoff run signoff/LEVEL.toml --only mutants -j 4`` to
``-j 6`` on the RTL of commit 3e1c91f with the bench of that time.

No level drew a mutant. Before drawing, the command runs the bench on the RTL
as its mutant flow reads it, and there the workload run failed at every level:

.. code-block:: text

   ERROR mutants 0 of 1 items passed, 147 s
     error run: with no mutant on, run test=workload of aweigh_tb does not pass
     on the RTL as Yosys reads it: BENCH FAIL response type 0 to core 0 for line
     000000080d5 that it has not requested, after: ERROR cycle 250

The same bench passes on the RTL in Verilator and in four-state simulation
(``make sim-all``), in the sign-off's own bench check at every level and in its
gate-level runs of the bank, and equivalence proves each level's netlists equal
to the RTL. Comparing the two readings at the bank's ports led to two lines
that write a variable part-select inside a loop:

.. code-block:: systemverilog

   grant_list[8 * grant_count[1:0] +: 8] = grantee_core[grantee];   // rtl/bank_decide.sv
   build_cores[8*build_step +: 8] <= entry_core[grant_entry];         // rtl/trk_control.sv

A scratch copy with both written as shifts and masks reads alike in both, and
there the mutants ran:

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 85%)
     - control logic (bar 70%)
   * - ``dir_bank``, first bench
     - 21 of 30
     - 11 of 20
   * - ``dir_bank``, with the added tests
     - 26 of 30 (86.7%), passed
     - 15 of 20 (75%), passed
   * - ``dir_tracker``, with the added tests
     - 25 of 30 (83.3%)
     - 14 of 20 (70%)
   * - ``aweigh_dir``, with the added tests
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)

The first difference at the bank's ports is bank 3's ``rsp_cores`` at cycle
249: ``b07030f0`` on the RTL, ``000030f0`` as the mutant flow reads it, so the
third and fourth cores of a grouped grant read as zero. The flow writes the
byte write at a variable position as a part-select with a negative signed
offset, which its simulator warns about (SELRANGE) and reads unshifted. A ten
line test of the construct alone gives the same wrong value in that simulator
and the right one in another.

The added tests caught nine bank mutants and two tracker mutants. The bank's
remaining survivors change only the chained flags and links that no output
reads yet, an unreachable bad-op check (the hub answers ops 6 and 7 itself),
message fields that the tracker ignores, or registers whose effect the bench
cannot see at the ports; one (an owner's own RDS) is not yet analysed.

Coverage on the real configurations passes at every level: the bank 100% of
lines and 99.5% of branches, the tracker 98.2% and 97.2%, the top 99.2% and
98.2%. What is left uncovered is mostly counter saturation, the tracker's
configuration retry and a few abort and fabric-error branches.

The fault is in the command's reading of the design, not in the design, so the
RTL keeps its form and the three levels' mutants stand in signoff/pending as
'tool:' rows. The tests added for the bank's survivors (in tb/tb_tests.sv) stay
in the bench. The tracker's survivors (the release order of waiting requests,
the invalidation pick, the WB_ACK timing of a matched writeback and the flush's
start) still need better tests, and the top has drawn no mutant yet.

Run ``mutants-2`` repeated the check on the same scratch copy with the bench of
a01002e, which adds tests written from the specification for the tracker's
and the top's survivors: grouped grants across a full set, invalidations of
all 16 segments through every pool entry, dropped acks and register writes in
the configuration run, and matched writebacks at a fabric reset. Each targeted
mutant was also applied by hand to a scratch copy and seen to fail its run.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 85%)
     - control logic (bar 70%)
   * - ``dir_bank``
     - 26 of 30 (86.7%), passed
     - 15 of 20 (75%), passed
   * - ``dir_tracker``
     - 27 of 30 (90%), passed
     - 16 of 20 (80%), passed
   * - ``aweigh_dir``
     - 28 of 30 (93.3%), passed
     - 17 of 20 (85%), passed

Of the survivors that remain, we judge these equivalent at the ports: the
flush's free check on entry 63 (a flush follows a core reset, which frees
every entry), the early write of an entry's pass kind (read only once the
entry is SENT), the line field of a FLUSH flit, a hand-off flag that RELEASE
always holds, one bit of the tracker's request order between transactions
(which the specification leaves free), an eviction kind on pool entry 35
(which never holds an eviction), one extra credit pulse in the first reset
cycle, the bank's chained flags, the bad-op check for ops the hub answers, and
one cycle of hub queueing for configuration answers. Two are not caught: the
release order of a waiting writeback (``trk_control.sv`` line 320) and the
held-entry index of a matched writeback (line 468). Both need writebacks sent
again after ERR while their transactions are open.

The test that was first written for those two found a fault in the design.
When 60 writebacks are sent again 8 to 40 cycles after a fabric reset answered
their transactions ERR, they meet those transactions still open, with the pool
full, and are answered RETRY (``trk_control.sv`` line 472), while the
specification never refuses a WB to a BUSY line. The RETRY then waits for room
in the tracker's own-response queue, that queue for crossbar credits held
behind a bank update, the update for a bank lane's message credits, and the
lane for the tracker, which takes no message meanwhile. The slice deadlocks at
cycle 3,000 in both simulators. The bench keeps this case as the run
``fabric_reset_resend``, which fails and stands in signoff/pending; the
``fabric_reset`` run sends the writebacks again only after every transaction
has ended. The RTL change is open.

The sign-off's ``[[mutants.keep]]`` would let the check run, by simulating
``bank_decide`` and ``trk_control`` as written, but it would also take both
modules out of the draw, and most of the tracker's control mutants lie in
``trk_control``. We keep the 'tool:' rows instead.

Third draw
----------

Run ``mutants-3`` repeated the check with signoff 1.6d, first on the RTL as
written and then on a new scratch copy: the RTL and bench of 909c097 (with the
matched-writer change of c519d43 and the run ``fabric_reset_resend``), with
only the two byte writes written as shifts. On the RTL as written the bank's
baseline run still fails at cycle 250, as before.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - time
   * - ``dir_bank``
     - 26 of 30, passed
     - 15 of 20, passed
     - 774 s
   * - ``dir_tracker``
     - 27 of 30, passed
     - 16 of 20, passed
     - 1,300 s
   * - ``aweigh_dir``
     - 27 of 30, passed
     - 16 of 20, passed
     - 1,976 s

The matched-writer change moved the draw. Among the new survivors at the top
are an egress buffer's ``stored`` flag stuck at 1, the inverted decide
condition of ``dir_bank.sv`` line 635 (also a bank survivor), the held-entry
index of ``target_ok`` (``trk_control.sv`` line 469) and a queue match in
``top_ingress.sv`` line 126. The tracker's new survivors are the release order
of waiting requests (line 321), the round-robin mask of the grant build, the
eviction kind on entry 35, the flush's free check on entry 63, the grant
build's send case and the release term of ``message_blocked``.

Run ``mutants-4`` repeated the three draws with the bench of 55ec29e, whose
new tests were written from the specification for these survivors. The draws
are the same, and every baseline run passes.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``dir_bank``
     - 26 of 30
     - 16 of 20 (15 before)
   * - ``dir_tracker``
     - 27 of 30
     - 16 of 20
   * - ``aweigh_dir``
     - 28 of 30 (27 before)
     - 18 of 20 (16 before)

The latency run, now held to the interface's 10 cycles for an idle hit (11
before), catches the egress ``stored`` flag; the directed run's four grouped
readers catch the inverted decide condition at the top; the resend run's
matched recall catches the held-entry index of ``target_ok``; the config run's
owner reading its own line with the pool full catches the bank's
``read_recall`` term.

The other survivors stay. By reading the RTL, and with assertions on scratch
copies that held in all nine runs (and fired on inverted copies), we judge
these to change nothing that the specification states:

- tracker: an order between two HELD entries that needs a second owner's
  writeback on one line (line 321), the round-robin order of independent
  final updates, the eviction kind on entry 35 (never an eviction entry), the
  flush's free check on entry 63 (free whenever a flush starts), an early
  write of ``entry_sent`` (read only in SENT), the FLUSH flit's line (zero
  after reset), and a redundant release term in ``message_blocked``;
- top: a credit pulse in the first reset cycle, the chained flags that nothing
  reads yet, the bad-op check for ops that the hub answers, and one cycle more
  of hub queueing for configuration requests;
- bank: the chained flags, the link field, an inverted clock on a decide gate
  (a timing fault that RTL simulation cannot show), a WAY_DISABLE write one
  cycle early, ``msg_has_txn`` (read only at beat 0), ``msg_op`` loaded a
  cycle early, and repeated status writes.

Two observations from this work are not settled by a test:

- A plain WB answered ERR at a fabric reset leaves its writer owning the line
  while the entry no longer lists it, so another core can be granted the line
  from memory's older copy, and the resent WB later overwrites it. For a while
  there are two owners. The fabric runs send no writes, so the bench does not
  see stale data; the message model does not cover this case.
- Parked requests of one bank appear to be replayed in entry order rather than
  arrival order, which may break the order that the interface keeps for one
  line within one request channel. This comes from reading the RTL only.

Both observations are now settled by the runs ``park_order`` and
``wb_err_owner`` and fixed (runs/weaknesses.rst).

Draw on the RTL after the late changes
--------------------------------------

Run ``mutants-5``: the same scratch set-up as ``mutants-4`` (the two
part-selects written as shifts, the sign-off's default draw, ``-j 2``) on the
RTL of df9eea9 with the bench of 7736cfc, which has eleven runs.

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 85%)
     - control (bar 70%)
   * - ``dir_bank``
     - 26 of 30 (1 set aside)
     - 16 of 20
   * - ``dir_tracker``
     - 27 of 30
     - 16 of 20
   * - ``aweigh_dir``
     - 28 of 30 (2 proved equivalent)
     - 17 of 20

Every level passes its bars. The draw comes from the RTL's text, so it is the
draw of ``mutants-4`` at shifted line numbers, and every survivor but one is a
mutant judged above: at the bank the chained flags, the link field, the
inverted decide clock, the early WAY_DISABLE write, ``msg_has_txn``,
``msg_op``, the repeated status writes and the bad-op check; at the tracker
the order between HELD entries (``older``, now line 324), the round robin of
independent final updates, the eviction kind on entry 35, the flush's free
check on entry 63, the early write of ``entry_sent``, the FLUSH flit's line
and the release term of ``message_blocked``; at the top the credit pulse in
the first reset cycle, the chained flags, the bad-op check and the hub's
queueing of configuration requests.

The exception is the top's mutant of bit 0 of ``target_entry`` stuck at 0
where an attached writeback checks a HELD entry (``trk_control.sv`` line 475).
The bench of ``mutants-4`` killed it, and it survived the bench of 7736cfc,
whose fabric-reset runs no longer end matched writebacks with ERR. During a
flush no transaction can wait behind another on its line, so the case is now
built from a WRITE answered with a fabric error. A writer whose line equals
memory's version has its WB answered ERR, another core takes the line and
writes it back with its WRITE held, a reader's miss waits behind that in entry
33 while the pool fills, and the first writer's WB, sent again, must be matched
to the waiting miss with no RETRY and written before its READ. The mutant
answers RETRY and reads first. ``wb_err_owner`` now holds this case, and run
``mutants-6`` (the top's draw again with that bench) catches it: 28 of 30 and
18 of 20. The case leans on hole L1 of doc/design_review.rst, which it does not
fix: it stays safe only because the writer never changed the line.

Draw on the RTL itself
----------------------

The two byte writes at a variable position are now written as a shift and a
mask in the RTL (f2612a9), the form of the scratch copies above. Whichever
reader was at fault, a line that two readers of one flow read differently is a
hazard for any later reader, so the RTL takes the form that every reader reads
alike. The finished netlists of every level (partitions of ``route-13``, top of
``route-15``) were proved equal to the rewritten RTL before any run, and the
bench's eleven runs pass on it (``make sim-all``).

Run ``mutants-7``: ``signoff run signoff/LEVEL.toml --only mutants`` with
signoff 1.6d on the RTL of f2612a9, the sign-off's default draw.

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 85%)
     - control (bar 70%)
     - time
   * - ``dir_bank``
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 431 s
   * - ``dir_tracker``
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 684 s
   * - ``aweigh_dir``
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 823 s

The baseline workload run now passes at every level, and every level passes
its bars, so the three 'tool:' rows are gone from signoff/pending. Every
survivor is one judged above: at the bank the chained flags
(``member_below``), the inverted decide clock, the early WAY_DISABLE write, a
link-way bit of the entry (bit 53, which no output reads before change A), and
in control ``msg_has_txn``, ``msg_op``, the bad-op check and the repeated
status write of ``stage3_valid``; at the tracker, as in ``mutants-8``, the order between HELD entries
(``older``, line 324), the round robin of final updates, the eviction kind on
entry 35, the flush's free check on entry 63, the early write of
``entry_sent``, the FLUSH flit's line and the release term of
``message_blocked``; at the top the credit pulse in the first reset cycle, the
chained flags, the bad-op check and the hub's queueing of configuration
requests.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 431 s
           note: all: set aside by rule, without proof, and redrawn: 21. Each
           changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: nothing fails under the pending row dir_bank:mutants in signoff
           1.6d: remove the row if its fault is mended

Draw after the protocol fixes
-----------------------------

Run ``mutants-8``: the same command on the RTL and bench of 7765b0a, which
holds the fixes of review rows L1 to L4, L9 and L10 and their eight directed
runs, three levels side by side with ``-j 4``. The draw moves with the RTL's
text, and the bank now misses its bar for all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 646 s     (dir_bank: 25 of 30, 83.3%; control 15 of 20, 75%)
   PASS  mutants      2 of 2 items passed, 958 s     (dir_tracker: 27 of 30, 90%; control 16 of 20, 80%)
   PASS  mutants      2 of 2 items passed, 1176 s    (aweigh_dir: 28 of 30, 93.3%; control 17 of 20, 85%)

Two bank survivors are new. Mutant 14 inverts bit 12 of
``add_bits[way] | grantee_bit[grantee]`` (``bank_decide.sv`` line 362), the
sharer bit that a grouped grant adds for one grantee, and mutant 94 holds
``is_replay`` at 0 (line 101), the flag by which the fixed L9 order tells a
replay from a new request. The other eight are those judged above. Both new
ones need a better test: a grouped grant whose grantee later gets a RECALL or
an invalidation of that line, and a replay that meets a new read of its set in
the same cycle. Until those tests exist the bank's row stands in
signoff/pending without a 'tool:' reason.

Tests for the two new survivors
-------------------------------

Run ``mutants-9``: ``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants,coverage -j 4`` with signoff 1.6d, one level at a
time, on the RTL of 7765b0a (unchanged up to 9bd6bb0) with the bench of
9bd6bb0. The draws are those of ``mutants-8`` at every level.

The netlist that the check simulates places mutant 14 in the term of the first
grantee that the tracker adds to an update (``grant_cores`` byte 0), for one
way of the set. The tracker never adds a reader of the requester's segment,
and never two of one segment, so the only added grantee whose segment already
has an entry of the line is one in a recalled owner's segment. The case
``grant_in_owner_segment`` builds exactly that: an owner's line of set 5 of
bank 0, an RDS from another segment that recalls it while the owner's ack is
kept back, and a reader in the owner's segment that waits behind the recall.
The update grants both readers, and an RDX from a fourth core must then
invalidate exactly the owner, the requester and the added reader. The owner's
entry takes each of the 16 ways in turn, because the mutated way is not named.

Mutant 94 lets a request replayed from a busy line's waiting list pass a set
whose count is raised. In ``deferred_read_behind_eviction`` set 6 of bank 0 is
full, a miss holds the last way with its READ kept back, and a second reader
of that line waits behind it. A miss of another line of the set then evicts a
victim whose ack is kept back. When the READ returns, the second reader is
replayed and must wait for the bank behind the eviction, as the interface
states (Requests waiting for the bank). It is checked 200 cycles after the
first reader's grant, with the ack still held, and must be granted once the
ack is let go.

Both cases are in the grouped run ``cases_order`` and are caught there:

.. code-block:: text

   14,all,caught,test=cases_order,"rtl/bank_decide.sv:362: bit 12 of 'add_bits[way] | grantee_bit[grantee]' inverted ..."
   94,control,caught,test=cases_order,rtl/bank_decide.sv:101: u_decide.is_replay stuck at 0

   ERROR cycle 25057: INV to core 44 on line 00000320515, which cannot be listed
   ERROR cycle 29468: core 88 was granted line 764 while a miss of its set waited for an eviction

Core 44 is position 12 of segment 2, the phantom sharer, in the first step
(owner's entry in way 0). Before the sign-off each case was seen to fail on a
scratch copy of the RTL with its mutant written in (bit 12 inverted for the
first added grantee in every way, ``is_replay`` tied to 0) and to pass on the
RTL, in four-state simulation.

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - lines, branches
     - bench time
     - mutants time
   * - ``dir_bank``
     - 26 of 30 (25 in ``mutants-8``)
     - 16 of 20 (15)
     - 100%, 99.5%
     - 17.5 s
     - 906 s
   * - ``dir_tracker``
     - 27 of 30
     - 16 of 20
     - 98.4%, 97.1%
     - 21.7 s
     - 1,240 s
   * - ``aweigh_dir``
     - 28 of 30
     - 17 of 20
     - 99.3%, 98.2%
     - 17.9 s
     - 1,391 s

Bench time is the sign-off's ``rtl_simulation_s``, the eleven runs together in
Verilator (limit 40 s). Design, bench and coverage pass at every level, and so
does mutants at the tracker and the top. At the bank the mutants check fails
only on the pending row, which nothing fails under any more:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 906 s
           fail pending/*: nothing fails under the pending row dir_bank:mutants: remove the row

The row dir_bank:mutants in signoff/pending must therefore be removed; this
run leaves signoff/pending unchanged.

Every survivor left is one judged before:

- bank: the chained flags (``member_below[12]``), the inverted decide clock,
  the early WAY_DISABLE write (``cfg_valid``) and the link-way bit 53, and in
  control ``msg_has_txn``, ``msg_op``, the bad-op check and the repeated
  status write of ``stage3_valid``;
- tracker, as in ``mutants-8``: the order between HELD entries (``older``),
  the round robin of final updates, the eviction kind on entry 35, the
  flush's free check on entry 63, the early write of ``entry_sent``, the FLUSH
  flit's line and the release term of ``message_blocked``;
- top, as in ``mutants-8``: the credit reset of the inv egress, ``multiple``
  of bank 1's replacement, bank 3's ``out_bad``, ``target_entry[0]`` of
  ``target_ok`` and a queue match of ``top_ingress.sv``.

Grouped bench runs
------------------

The sign-off allows twelve bench runs and the list had 19. The eleven directed
cases now run in three groups, each one simulation that runs its cases in
turn:

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - ``cases_resets``
     - ``fabric_reset_resend``, ``l3_overlapping_resets``,
       ``l4_caught_write_core_reset``, ``l4_plain_wb_core_reset``
   * - ``cases_errors``
     - ``wb_err_owner``, ``l1_write_error_owner``, ``l2_evict_write_error``
   * - ``cases_order``
     - ``park_order``, ``l9_new_request_overtakes``,
       ``l9_replay_waits_again``, ``l10_no_candidate_way``,
       ``grant_in_owner_segment``, ``deferred_read_behind_eviction``

Before each case after the first, the bench waits until the slice is idle,
sets its knobs back to their defaults and resets both domains at once. Once
the FLUSH after that reset has ended, with the cores' owned lines written back,
it resets both domains again, clears its per-line counts, line watch and
event log and reseeds from the run's seed, so the case starts as at power-on
from caches that hold nothing. Since the slice is idle before each reset, no
ack of an earlier transaction is left to meet the cleared epoch. The cycle
watchdog counts from the start of each case. A failing group reports the case
of its first failure, and every case still runs alone as ``make sim-CASE``.

Each case in its group took the same cycles as alone within 4% in four-state
simulation, and printed the same outcome lines (FLUSH counts, RETRY counts,
``park_order``'s entries and grant order). A scratch copy of the bench with
``hold_acks`` set in ``l3_overlapping_resets`` and ``hold_all`` in
``l10_no_candidate_way``, not committed, failed both groups on the broken case:

.. code-block:: text

   first failure in case l3_overlapping_resets
   BENCH FAIL no answer to core 101 on line 78
   FAIL cases_resets: no answer to core 101 on line 78

   first failure in case l10_no_candidate_way
   BENCH FAIL watchdog: 3 requests open and no response for 4000 cycles
   FAIL cases_order: watchdog: 3 requests open and no response for 4000 cycles

``make sim-all`` on 9bd6bb0, seed 1, passes in both simulators: 11 passed,
0 failed, 0 listed misses. Every case also passes alone (``make sim-CASE``) in
Verilator, and the three groups pass with seeds 2 to 5 in four-state
simulation. In the project's own Verilator build the eleven runs took 14.3 s
together, ``cases_order`` the longest at 4.0 s; that build itself took 75
minutes on a loaded machine, because the simulator's C++ for the whole slice
is compiled as one file. The whole of ``make sim-all`` in four-state
simulation took 21 s.

Wall time of each run in the sign-off's Verilator build (``mutants-9``, bench
check):

.. list-table::
   :header-rows: 1

   * - run
     - ``dir_bank``
     - ``dir_tracker``
     - ``aweigh_dir``
   * - ``workload``
     - 3.34 s
     - 4.13 s
     - 3.42 s
   * - ``latency``
     - 0.12 s
     - 0.12 s
     - 0.15 s
   * - ``random``
     - 1.48 s
     - 2.08 s
     - 1.48 s
   * - ``directed``
     - 2.19 s
     - 2.67 s
     - 2.15 s
   * - ``config``
     - 0.77 s
     - 0.96 s
     - 1.28 s
   * - ``core_reset``
     - 0.78 s
     - 1.27 s
     - 0.88 s
   * - ``fabric_reset``
     - 0.64 s
     - 1.02 s
     - 0.93 s
   * - ``fill``
     - 0.59 s
     - 0.75 s
     - 0.64 s
   * - ``cases_resets``
     - 1.13 s
     - 1.43 s
     - 1.17 s
   * - ``cases_errors``
     - 0.95 s
     - 1.23 s
     - 0.84 s
   * - ``cases_order``
     - 5.52 s
     - 6.08 s
     - 4.93 s
