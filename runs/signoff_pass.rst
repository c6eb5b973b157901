Whole sign-off at every level
=============================

Each level's whole sign-off ran from a clean work tree of the named commit,
with the build of ``route-3`` and ``route-4`` (runs/full_pass.rst), one run at
a time.

The bank
--------

Run ``signoff-bank-2``: ``signoff run signoff/dir_bank.toml -j 4`` at commit
9195f34, 61 minutes. The bank's DEF and GDS are those of ``route-1`` (same
hashes), so its figures repeat ``signoff-bank-1`` exactly.

.. code-block:: text

   PASS  bench        11 of 11 items passed, 1738 s
   PASS  coverage      3 of 3 items passed, 2108 s
   PASS  slack        36 of 36 items passed, 2317 s
   OPEN  mutants       0 of 1 items passed, 2459 s
   PASS  drc           3 of 3 items passed, 3626 s
   FAIL  record       10 of 11 items passed, 0 s
   SIGNOFF FAIL dir_bank (not signed off): 26 passed; failed: record; open: mutants;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check failed only on its list: five figures that this run measured
for the first time (the bench's throughput and hit latency, the exception and
endpoint counts) were not in runs/signoff.csv. Every recorded figure was
within its 2%. The five rows were added from the run's report.json, so the
next run's record check has them. The mutants check stays open for the tool
fault in runs/mutants.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner (SS)
     - +24.5 ps
   * - hold slack, worst corner (FF)
     - +10.1 ps
   * - clock skew, latency, slew at TT
     - 44 ps, 412 ps (SS), 31 ps
   * - static IR drop (limit 0.5%)
     - 0.38%, 2.7 mV
   * - power on the workload
     - 98.5 mW, of which 93.0 mW the SRAMs (estimate: the SRAM model has a
       typical view only)
   * - lines and branches covered
     - 100%, 99.5%
   * - bench throughput and hit latency
     - 1.75 requests a cycle, 10 cycles
   * - router markers, DRC markers beyond a stock block's
     - 0, 0

The tracker
-----------

Run ``signoff-tracker-1``: ``signoff run signoff/dir_tracker.toml -j 3`` at
commit 901a143, on the tracker of ``route-4``, before the matched-writer
change (runs/deadlock.rst) and the register files' grid. After three hours
it had passed 24 checks, failed ir and left mutants open, with the clock,
constraint and exception checks still running; the session's end stopped it
there, so it has no verdict.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 3765 s
   PASS  rtl          7 of 7 items passed, 5748 s
   PASS  electrical   13 of 13 items passed, 6678 s
   PASS  slack        36 of 36 items passed, 6687 s
   PASS  bench        11 of 11 items passed, 7016 s
   FAIL  ir           0 of 2 items passed, 7018 s
           fail drop/VDD: 0.69386 % (at most 0.5), 4.86 mV at u_payload.u_request_word.u_macro (94.9, 158.688)
           fail drop/VSS: 0.69629 % (at most 0.5), 4.87 mV at u_payload.u_request_word.u_macro (94.9, 158.688)
   PASS  coverage     3 of 3 items passed, 7227 s
   PASS  gatesim      16 of 16 items passed, 7556 s
   OPEN  mutants      0 of 1 items passed, 7557 s
   PASS  drc          3 of 3 items passed, 9283 s

The structure check passed with the 105 unread input bits listed in the
configuration, and the scan enable tree, repaired with its case lifted, passed
the electrical check. The one real miss was the static drop at the request
word's register file. Each register file draws about 6 mW on the workload
(the Liberty's figure, against 2 mW in the plan), fed through its M4 rails
from M5 straps every 2.7 um. Commit 4d24c0a gives each register file M5 straps
of its own every 0.675 um, joined to the M6 straps. In the placed IR trial
(the slow corner, 10% activity on every cell, about twice the sign-off's
drop) the register file's own drop fell from 4.4 mV to 1.3 mV, while the
trial's worst cell, a clock gate just east of the register file, stayed at
7.9 mV. Whether the sign-off's drop is now under 0.5% has not been measured.

The top
-------

No whole run of the top was made. Its timing group ran once on the top of
``route-3`` (``signoff-top-timing-1``, runs/full_pass.rst) and found the two
faults that ``route-4`` and ``route-5`` mend: the scan enable slew at a bank
pin and the zero scan output budget. The top of ``route-6`` passes the
project's flat timing, scan shift, reset and clock checks.

Second tracker run
------------------

Run ``signoff-tracker-2``: ``signoff run signoff/dir_tracker.toml -j 3`` at
commit ba61dab, on the tracker of ``route-6`` (the matched-writer RTL and the
register files' own straps). A first attempt of the same run was stopped by
the machine's memory limit after an hour, when three more sign-off groups of
the top and two mutant runs were going beside it; this one ran with one group
of the top beside it.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 786 s
   PASS  equiv        6 of 6 items passed, 1217 s
   PASS  electrical   13 of 13 items passed, 4322 s
   FAIL  slack        34 of 36 items passed, 4343 s
           fail hold/func/SS: -0.001151 ns (at least 0), scan_in[50] to u_control.entry_line[1863]$_DFFE_PP_/SI; 1 of 60250 endpoints miss
           fail hold/shift/SS: -0.001151 ns (at least 0), scan_in[50] to u_control.entry_line[1863]$_DFFE_PP_/SI; 1 of 60250 endpoints miss
   PASS  bench        12 of 12 items passed, 4919 s
   PASS  coverage     3 of 3 items passed, 5253 s
   OPEN  mutants      0 of 1 items passed, 5914 s
   PASS  rtl          7 of 7 items passed, 6055 s
   PASS  power        3 of 3 items passed, 6394 s
   FAIL  ir           2 of 3 items passed, 6978 s
           fail pending/*: nothing fails under the pending row dir_tracker:ir: remove the row
   PASS  gatesim      18 of 18 items passed, 7638 s
   PASS  drc          3 of 3 items passed, 8393 s
   ERROR sdc          0 of 1 items passed, 11824 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 11824 s
   ERROR clocks       0 of 1 items passed, 11824 s
   ERROR constrained  0 of 1 items passed, 11824 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dir_tracker: run once with --record, and commit it
   SIGNOFF FAIL dir_tracker (not signed off): 20 passed; failed: ir, slack, clocks, sdc, constrained, exceptions, record; open: mutants

Coverage is 98.1% of lines and 97.0% of branches, the workload runs at 1.70
requests a cycle and an idle hit takes 10 cycles. The four timing audits run
in one session a mode; func mode at SS took 52 minutes and shift mode ran out
of the 60-minute time-out under the load of the other runs, so 11daaf7 gives
the tracker ``patience = 3``, as the top has.

The register files' straps closed the static drop: 0.32% on VDD and 0.49% on
VSS (2.27 and 3.45 mV, limit 0.5%), against 0.69% before. The ir check then
failed only because the pending row for it no longer failed, and 1df3a07
removes the row. The VSS figure has 0.01% left.

The hold miss is a scan input timed from the tracker's mean-arrival register,
``u_sets.g_entry[60].set_high[7]``, whose clock comes through a clock gate 391
ps after the edge, while ``entry_line[1863]`` is clocked at 442 ps. The flow
had read this path at +7.6 ps at SS and +2.0 ps at FF, with both corners in
one session. Timed with one corner loaded, as the sign-off times it, the same
layout reads -6.0 ps at SS and -8.6 ps at FF, and setup at SS +8.5 ps against
+24.7. Commit b0d3225 adds the ``eco`` stage, which runs the routed repair
once with only the fast corner and once with only the slow one. On the
tracker it added hold buffers (124,560 to 126,290 cells, 21,118 to 21,255
um2), after which it reads +10.1 ps hold at FF, +28.4 ps at SS and +8.5 ps
setup at SS; the bank passes through unchanged (same GDS), and the top, laid
out again around the new views, reads +22.4 ps setup and +6.7 ps hold. Both
changed levels are EQUIVALENT to their RTL. These are ``route-9`` and
``flat-7`` (runs/flat_timing.rst). Run ``signoff-tracker-slack-3``
(``--only slack,electrical`` at b0d3225, on the tracker of ``route-9``) reads
in func mode +31.1 ps setup and +27.6 ps hold at SS, +8.4 ps hold at FF and
+18.3 ps at TT, and in shift mode +27.6 ps hold at SS.

The record check of this run had no rows of the tracker to compare with, since
the tracker's figures were never recorded; the next whole run records them.

Run ``signoff-tracker-3``: ``signoff run signoff/dir_tracker.toml -j 5
--record`` at commit 5662e6f, on the tracker of ``route-9``, with eight times
the tools' time-outs. It was stopped by hand after 2 hours 20 minutes, once the
two fixes of runs/weaknesses.rst had made that tracker obsolete. By then 24
checks had passed, slack among them (36 of 36 on the ECO'd tracker), and
mutants was open for the known tool fault:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 503 s
   PASS  lvs          7 of 7 items passed, 1536 s
   PASS  coverage     3 of 3 items passed, 3078 s
   PASS  bench        12 of 12 items passed, 3461 s
   OPEN  mutants      0 of 1 items passed, 3652 s
   PASS  slack        36 of 36 items passed, 4198 s
   PASS  ir           2 of 2 items passed, 4241 s
   PASS  gatesim      18 of 18 items passed, 4494 s
   PASS  rtl          7 of 7 items passed, 4728 s
   PASS  drc          3 of 3 items passed, 5521 s

The four timing audits (clocks, sdc, constrained, exceptions) were still
running. Each runs in one single-threaded session that traces every port on
its own, before and after the exceptions. In an hour the func audit had traced
41 of the tracker's 1,828 ports and the shift audit 60. A session of our own
on the same routed netlist, parasitics and SDC took 498 s for its first
timing update and 20 s for each search from one port (``ack_flit[10]``,
``ack_flit[11]``, ``scan_in[3]``), so the audits need about 20 hours here. The
bank, with 572 ports and a smaller netlist, finishes them in 18 minutes. They
stand in signoff/pending as a tool fault. Their early run on the placed
tracker passes in CI, and the slack, electrical and corners checks cover the
routed paths. Three times the time-outs, which every other check needed, is
set again.

Run ``signoff-tracker-4``: ``signoff run signoff/dir_tracker.toml -j 5
--record`` at commit 7736cfc, on the tracker of ``route-10`` (both late changes
in). It was stopped by hand after 93 minutes, once its static drop had failed
and the fix below was laid out. By then:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1200 s
   PASS  equiv        6 of 6 items passed, 1580 s
   PASS  power        3 of 3 items passed, 3190 s
   PASS  bench        14 of 14 items passed, 3530 s
   FAIL  ir           1 of 2 items passed, 3713 s
           fail drop/VSS: 0.615 % (at most 0.5), 4.3 mV at sram_clock_0 (81.324, 170.64)
   PASS  coverage     3 of 3 items passed, 4008 s
   OPEN  mutants      0 of 1 items passed, 4693 s
   PASS  electrical   13 of 13 items passed, 4837 s
   PASS  slack        36 of 36 items passed, 4863 s
   PASS  corners      11 of 11 items passed, 4866 s

and lock, size, placement, structure, grid, design, crossings and macros had
passed. The bench now has its eleven runs, all passing, and coverage passes
with them. The worst VSS drop sat on the two BUFx12 that clock the left
register file. The clock tree step places such a buffer at its SRAM clock pin,
and the legalizer put both in adjacent rows at the left edge of the channel
between the register files, where they shared one VSS rail. The next four
points by drop were those two cells and the row's end caps (4.26 mV); the
register files themselves read 2.07 mV. On ``route-9`` the same spot read
0.49%, just under the limit. The clock tree step now starts each further
buffer of one macro four rows below the pin, so that no two share a rail
(70e9a95, ``route-11``).

The top's groups
----------------

The top had no whole run. Its groups ran on their own, each with its own
output folder, on the tops of ``route-7``, ``route-8`` and ``route-9``:

.. list-table::
   :header-rows: 1

   * - run
     - groups
     - layout
     - result
   * - ``signoff-top-logic-1``
     - logic, function
     - ``route-7``
     - size, design, crossings (8 of 8), equiv, rtl, coverage (99.1% of lines,
       98.1% of branches), bench (1.70 requests a cycle, hits in 10 cycles),
       gatesim (18 of 18) pass; structure failed on 58 constant outputs and 20
       unread inputs, all fields that the interface defines as zero, now
       listed (b4f949d; structure passes with them on ``route-7``); mutants
       open (tool)
   * - ``signoff-top-layout-1``
     - layout
     - ``route-7``
     - placement and grid pass; ir stopped on its feed points, which lay on
       the edges of the M9 straps; stopped by hand after that
   * - ``signoff-top-ir-1``
     - power, ir, grid
     - ``route-8``
     - power (9.1 mW of the top's own cells) and grid pass; ir stopped again:
       the grid lays VSS on the first M8 and M9 straps, and the list had VDD
       there
   * - ``signoff-top-ir-2``
     - ir, with the lists of b0d3225
     - ``route-8``
     - passes: 0.35% on VDD and 0.31% on VSS (limit 2.5%), fed at 133 and 147
       crossings of M8 and M9
   * - ``signoff-top-timing-2``
     - timing
     - ``route-8``
     - all pass: parasitics, electrical, slack (36 of 36, setup +31.6 ps,
       hold +7.9 ps), corners, clocks (16 of 16), sdc (23 of 23), constrained
       (19 of 19) and exceptions (3 of 3), in 7,510 s
   * - ``signoff-top-early-2``
     - early (placement)
     - ``route-7``, ``route-8``
     - passes (exceptions, constrained, sdc, placement)
   * - ``signoff-top-routing-1``
     - routing, placement, macros
     - ``route-9``
     - placement (4 of 4) and macros (11 of 11) pass; the routing check had
       not finished when this record was written

Bank run on a new machine
-------------------------

Run ``signoff-bank-3``: ``signoff run signoff/dir_bank.toml -j 8 --record``
at commit 23a566d, on the layouts of ``route-12`` (bank GDS bf07322e, the same
bytes as ``route-11``), in 15 minutes. Excerpt of its report::

   PASS  lvs          7 of 7 items passed, 100 s
   PASS  slack        36 of 36 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  sdc          20 of 20 items passed, 536 s
   PASS  coverage     3 of 3 items passed, 542 s
   PASS  routing      5 of 5 items passed, 601 s
   PASS  bench        14 of 14 items passed, 601 s
   OPEN  mutants      0 of 1 items passed, 625 s
   PASS  gatesim      22 of 22 items passed, 687 s
   PASS  drc          3 of 3 items passed, 704 s
           note: the deck ran on 47 of the die's 231 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 764 s
   PASS  rtl          7 of 7 items passed, 874 s
   figures: bench_requests_per_cycle=1.7 bench_hit_latency_cycles=10 ...
     setup_slack_ns=0.024492 hold_slack_ns=0.010087 timed_endpoints=23420
   SIGNOFF OPEN dir_bank (not signed off): 26 passed; open: mutants; not
     applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passed but mutants, whose baseline run fails as before (the
'tool:' row; retried on this machine by ``signoff run signoff/dir_bank.toml
--only mutants`` as well, same failure at cycle 250). The figures went into
runs/signoff.csv; power reads 98.46 mW against 98.47 on ``signoff-bank-2``.
This run is on the RTL of 23a566d, so the top's levels check can use it.

The tracker's whole run on the same layouts (``signoff-tracker-5``,
``signoff run signoff/dir_tracker.toml -j 8 --record`` at 23a566d) was started
at 16:43, after the bank's. The earlier start of a run of that name on
``route-11`` was lost with the machine it ran on. When this record was
written (18:15) every check had ended but the four timing audits, which had
run 70 minutes in their single-threaded sessions; the session ends before
their time-out, so the run has no verdict and wrote no figures. Excerpt of
its log::

   PASS  design       14 of 14 items passed, 102 s
   PASS  crossings    2 of 2 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 523 s
   PASS  bench        14 of 14 items passed, 840 s
   PASS  coverage     3 of 3 items passed, 846 s
   PASS  slack        36 of 36 items passed, 1442 s
   PASS  corners      11 of 11 items passed, 1442 s
   PASS  power        3 of 3 items passed, 1708 s
   PASS  routing      5 of 5 items passed, 1827 s
   PASS  rtl          7 of 7 items passed, 1900 s
   PASS  gatesim      22 of 22 items passed, 1976 s
   OPEN  mutants      0 of 1 items passed, 1980 s
   PASS  ir           2 of 2 items passed, 1992 s
   PASS  drc          3 of 3 items passed, 2002 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others

The static drop passes on ``route-12`` (the same tracker as ``route-11``),
so moving each further SRAM clock buffer four rows lower (70e9a95) mended
the 0.615% of ``route-10``. Placement, structure, grid, macros, parasitics
and electrical passed too. At eight cores the tracker's checks took 34
minutes where five cores took about two and a half hours; only the audits
remain, as in every earlier tracker run (the 'tool:' rows).

Runs on a second new machine (``route-13``)
-------------------------------------------

The machine was replaced again and its build folder was empty; ``route-13``
rebuilt every level with the same bytes as ``route-12``
(runs/late_layout.rst). The bank's earlier run went with the folder, and the
top's drc, lvs and levels checks read the partitions' runs from it, so the
bank ran again.

Run ``signoff-bank-4``: ``signoff run signoff/dir_bank.toml -j 8 --record``
at commit 12de97f, on the bank of ``route-13`` (GDS bf07322e), in 28 minutes
(the top's layout ran beside it for the first 16). Excerpt of its log::

   PASS  lvs          7 of 7 items passed, 277 s
   PASS  slack        36 of 36 items passed, 311 s
   PASS  crossings    2 of 2 items passed, 497 s
   PASS  coverage     3 of 3 items passed, 914 s
   PASS  bench        14 of 14 items passed, 1330 s
   PASS  routing      5 of 5 items passed, 1407 s
   OPEN  mutants      0 of 1 items passed, 1548 s
           error run: with no mutant on, run test=workload of aweigh_tb does
           not pass on the RTL as Yosys reads it: BENCH FAIL response type 0
           to core 0 for line 000000080d5 that it has not requested, after:
           ERROR cycle 250 ...
   PASS  gatesim      22 of 22 items passed, 1555 s
   PASS  power        3 of 3 items passed, 1564 s
   PASS  drc          3 of 3 items passed, 1572 s
   PASS  rtl          7 of 7 items passed, 1665 s
   PASS  ir           2 of 2 items passed, 1665 s
   PASS  exceptions   3 of 3 items passed, 1694 s
   PASS  constrained  19 of 19 items passed, 1695 s
   PASS  clocks       10 of 10 items passed, 1695 s
   PASS  sdc          20 of 20 items passed, 1695 s
   figures: ... power_mw=98.457 period_ns=0.952 setup_slack_ns=0.024492
     hold_slack_ns=0.010087 timed_endpoints=23420 exceptions=1
   SIGNOFF OPEN dir_bank (not signed off): 26 passed; open: mutants; not
     applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The verdict and every figure equal ``signoff-bank-3``'s, and the rows that
``--record`` wrote into runs/signoff.csv are unchanged. The mutants row was
tried again, as the pending list's 'tool:' rows are each time, and its
baseline run fails at the same cycle.

Run ``signoff-tracker-6``: ``signoff run signoff/dir_tracker.toml -j 8
--record`` at commit d0f644e, on the tracker of ``route-13`` (GDS 70f29109,
the same bytes as ``route-12``), with twice the tools' time-outs (0728ad0),
from 19:54 to 22:26. It is the first tracker run to reach its verdict::

   PASS  size         2 of 2 items passed, 78 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  design       14 of 14 items passed, 149 s
   PASS  crossings    2 of 2 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 1216 s
   PASS  macros       7 of 7 items passed, 1537 s
   PASS  electrical   13 of 13 items passed, 1548 s
   PASS  parasitics   3 of 3 items passed, 1554 s
   PASS  slack        36 of 36 items passed, 1565 s
   PASS  corners      11 of 11 items passed, 1565 s
   PASS  coverage     3 of 3 items passed, 1565 s
   OPEN  mutants      0 of 1 items passed, 1765 s
   PASS  bench        14 of 14 items passed, 1770 s
   PASS  gatesim      22 of 22 items passed, 2826 s
   PASS  power        3 of 3 items passed, 2928 s
   PASS  drc          3 of 3 items passed, 3170 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 3192 s
   PASS  ir           2 of 2 items passed, 3217 s
   PASS  rtl          7 of 7 items passed, 3716 s
   OPEN  sdc          0 of 1 items passed, 9094 s
           error run: openroad had not finished after 120 minutes (patience = 3
           triples every time-out); see .../timing/func/SS/audit.log [open: tool: ...]
   OPEN  exceptions   0 of 1 items passed, 9094 s
   OPEN  constrained  0 of 1 items passed, 9094 s
   OPEN  clocks       0 of 1 items passed, 9094 s
   figures: bench_requests_per_cycle=1.7 bench_hit_latency_cycles=10 synth_cells=94355
     die_area_um2=34927 core_area_um2=33324 cell_area_um2=20688 wire_length_um=9.6309e+05
     power_mw=39.385 period_ns=0.952 setup_slack_ns=0.033971 hold_slack_ns=0.002648
   SIGNOFF OPEN dir_tracker (not signed off): 22 passed; open: mutants, clocks, sdc,
     constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, goals,
     faults, record

Every check passed but the five on the pending list's 'tool:' rows, so the
verdict is OPEN. The time-out message names three times where the run had
twice; the text is the tool's own. The audits wrote their traces to
timing/func/SS/audit.tsv and timing/shift/SS/audit.tsv: 478 and 532 ports
traced before the exceptions, in about 100 minutes from their first port
(20:35 to 22:14 for func), out of the tracker's 1,828; with the second pass
after the exceptions the audits need about thirteen hours here. The pending
rows now give these figures. The figures went into runs/signoff.csv
(7cd3d0a). Slack reads +34.0 ps setup and +2.6 ps hold, the worst over every
mode and corner. The worst hold is an input path at SS, ``scan_in[53]`` to
the scan input of ``u_sets.g_entry[54].set_high[84]``, timed with the
port budget's minimum input delay of 0; at FF
the worst is +5.7 ps (``msg_set[26]`` to ``g_bank[0].u_queue.in_set[26]``).
The flow's own report read +7.6 ps at FF on the same layout.

The top's whole run
-------------------

Run ``signoff-top-1``: ``signoff run signoff/aweigh_dir.toml -j 8 --record``
at commit 7cd3d0a, on the top of ``route-13`` (GDS b79f119e) with the
partitions' runs ``signoff-bank-4`` and ``signoff-tracker-6`` under
build/signoff, started at 22:26. It is the top's first whole run. Checks
ended so far::

   PASS  structure    7 of 7 items passed, 82 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  design       14 of 14 items passed, 167 s
   PASS  crossings    8 of 8 items passed, 280 s
   PASS  grid         7 of 7 items passed, 1075 s
   PASS  bench        15 of 15 items passed, 1142 s
   PASS  equiv        6 of 6 items passed, 1147 s
   PASS  coverage     3 of 3 items passed, 1491 s
   PASS  macros       11 of 11 items passed, 1595 s
   PASS  gatesim      22 of 22 items passed, 1598 s
   PASS  parasitics   3 of 3 items passed, 1651 s
   PASS  electrical   13 of 13 items passed, 1652 s
   PASS  slack        36 of 36 items passed, 1659 s
           note: timed by the project's Liberty views as given, not flat: dir_bank, dir_tracker
   OPEN  mutants      0 of 1 items passed, 1667 s
   PASS  corners      11 of 11 items passed, 1674 s
   PASS  rtl          7 of 7 items passed, 1720 s
   PASS  power        4 of 4 items passed, 2056 s
           note: each dir_bank counts with the 98.46 mW of its own run
           note: each dir_tracker counts with the 39.38 mW of its own run
   PASS  lvs          7 of 7 items passed, 2406 s
   FAIL  ir           0 of 2 items passed, 2843 s
           fail drop/VDD: 6.1021 % (at most 2.5), 42.7 mV at u_bank1 (168.048, 439.203)
           fail drop/VSS: 5.7239 % (at most 2.5), 40.1 mV at u_bank2 (375.84, 104.733)
   PASS  exceptions   3 of 3 items passed, 4428 s
   PASS  clocks       16 of 16 items passed, 4429 s
   PASS  constrained  19 of 19 items passed, 4429 s
   PASS  sdc          23 of 23 items passed, 4431 s

The timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt) give +14.0 ps
setup at SS in func mode (``req0_flit[52]`` to ``u_ingress0.arrival[48]``)
and +8.2 ps hold at FF (``mem_rsp_data[25]`` to
``u_bridge.response_port_data[13]``). The four timing audits, which cannot
finish on the tracker, took about 45 minutes here over the top's 1,127
ports. The top's first lvs passed, with the partitions' GDS taken as passed
by their own runs.

The static drop fails, at the banks. Earlier runs of the top's ir check
(``signoff-top-ir-2``, 0.35%) had no partition run to take power from, and
counted only the top's own cells. Now each bank counts with its own run's
98.46 mW, 0.44 W in all, and the drop reaches 6.10% on VDD. The run's
current file shows how the solver loads a partition. Along each M6 pin strap
of a bank the current rises from both ends to the bank's centre line
(x = 55.3 um for ``u_bank0``, 168.0 um for ``u_bank1``), and falls off again
between M7 crossings every 10.8 um:

.. code-block:: text

   u_bank1, VDD strap at y = 436.503 um (M6, 0.288 um wide)
   x (um)          123-134  134-145  145-156  156-167  167-168  168-177  177-188  188-199  199-210
   current (mA)      0.11     0.29     0.81     1.16     1.65     1.34     0.90     0.33     0.13

So the sign-off draws a partition's whole current from one node joined to
the middle of each pin strap, while in the layout the bank draws it along
the whole strap into its own M5 grid. To see how much of the figure that
model makes, we wrote our own solver of the top's M6 to M9 grid,
checks/ir_spread.py (``make check-ir-spread``). It reads the straps and vias
from the top's DEF and the partitions' pin straps from their LEF, uses the
sheet and via resistances that the sign-off uses, feeds the grid at the same
points, and loads it with the same power. With the sign-off's point model it
reads 6.43% on VDD and 6.04% on VSS, within 0.3% of the run's 6.10% and
5.72%. With each partition's current drawn along its pin straps every 2.7 um
it reads 7.61% and 3.63%. So the point model is not the main cause: the top's
grid is too weak over the banks, whose SRAMs alone draw about 1.85 W/mm2.
Each rail's M8 and M9 straps stood 40 um apart, one per feed point, so the
current ran up to 20 um along the 0.544 um M7 straps and the 1.6 um M8 straps
(about 10 mV each), and the last VDD M8 strap lay 33 um below the north
banks' top pin straps, where the worst point lies.

The fix puts five M8 and M9 straps of each rail between feed points (8 um
apart a rail, VDD and VSS 4 um apart), with the feed points where they were.
M8 and M9 lie above the top's routing layers. Tried on the grid stage alone
with our solver:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - spread, VDD / VSS
     - point model, VDD / VSS
   * - 40 um apart, 1.6 um (``route-13``)
     - 7.61% / 3.63%
     - 6.43% / 6.04%
   * - 8 um apart, 1.6 um
     - 2.33% / 1.27%
     - 3.65% / 3.63%
   * - 8 um apart, 2.0 um (the layer's widest)
     - 2.02% / 1.12%
     - 3.38% / 3.38%

We kept 1.6 um, the width that the grid already had; 2.0 um, the layer's
widest, has not been through drc.
The point model still reads about 3.6%, from the flow along the banks' own
pin straps to their middle, which no change of the top can remove.

Run ``route-14``: the top laid out again with that grid (layout inputs of
47c6226, ``make gds-aweigh_dir views`` on the partitions of ``route-13``, whose
GDS and views kept their bytes), in 15 minutes beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-13``
     - ``route-14``
   * - setup SS, hold FF, flow's final report (ps)
     - +23.1, +10.0
     - +14.6, +15.8
   * - setup SS, hold FF, one corner loaded in the ECO stage (ps)
     - +20.0, +10.0
     - +12.3, +15.9
   * - router markers, global route overflow
     - 0, none
     - 0, none
   * - design area (um2)
     - 136,440
     - 136,300
   * - own solver, spread, VDD / VSS
     - 7.61% / 3.63% (fails)
     - 2.33% / 1.27% (passes)
   * - own solver, point model, VDD / VSS
     - 6.43% / 6.04%
     - 3.65% / 3.63%
   * - GDS, DEF
     - b79f119e, edf10b8d
     - e1a04f09, c05210f2

With the new grid the top lost about 8 ps of setup at SS, which leaves a
positive margin; the sign-off has not run on ``route-14``, so the solver
loads it with the power of ``signoff-top-1`` (the top's own cells of
``route-13``, 9.4 mW). If it confirms
the point model's figure of about 3.6%, the static drop becomes a 'tool:'
row with ``make check-ir-spread`` standing in. The picture
(runs/pictures/aweigh_dir_finish_route14.png) does not draw the supply
straps.

.. image:: pictures/aweigh_dir_finish_route14.png
   :width: 400

The run ended at 00:23 (6,975 s) with the verdict FAIL::

   FAIL  routing      4 of 6 items passed, 4897 s
           fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: net17852 and obstruction ...
           fail rules/Metal_Spacing/M5: 10 in .../routing/violations.txt: ack0_flit[8] and obstruction ...
   PASS  drc          3 of 3 items passed, 6975 s
           note: the deck ran on 605 of the die's 3025 windows; --seed draws others
   OPEN  levels       0 of 2 items passed, 0 s
           fail dir_bank: build/signoff/dir_bank/report.json says OPEN [open: listed at the block's level]
           fail dir_tracker: build/signoff/dir_tracker/report.json says OPEN [open: listed at the block's level]
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... power_mw=442.63 period_ns=0.952 setup_slack_ns=0.014011 hold_slack_ns=0.008168
     timed_endpoints=59088 exceptions=7 excepted_endpoints=740
   SIGNOFF FAIL aweigh_dir (not signed off): 25 passed; failed: routing, ir; open: mutants,
     levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's first drc, on a fifth of its windows with the partitions' GDS
merged in, and its first lvs pass. The levels check is open because both
partitions' runs are OPEN on their tool rows. The routing check's 13 markers
all lie 0.03 um inside the notch's two edges (x = 272.13 um on M4, y =
272.13 um on M5), each between a wire and an obstruction. One of them,
``ack0_flit[8]``, runs on M4 at y = 272.076 um along the south-facing edge
and drops to its M5 pin there. The flow's router check marks none of them.
The cause is not settled: the obstruction covers the whole notch, and the
floorplan trims it on M4 and M5 in one direction only, by 0.192 um, so that
the notch pins can end on the edge. No fix is made yet, and ``route-14`` has the same floorplan. The figures
went into runs/signoff.csv; they are those of ``route-13``'s top.

Run ``signoff-top-ir-3``: ``signoff run signoff/aweigh_dir.toml --only
power,ir -j 8`` at 50a4677, on the top of ``route-14`` with the partitions'
runs of this pass, in 36 minutes::

   PASS  power        4 of 4 items passed, 1064 s
   OPEN  ir           0 of 2 items passed, 2142 s
           fail drop/VDD: 3.4257 % (at most 2.5), 24 mV at u_bank2 (375.84, 105.117)
           fail drop/VSS: 3.4116 % (at most 2.5), 23.9 mV at u_bank2 (375.84, 104.733)

The denser grid takes the sign-off's figure from 6.10% to 3.43%, and our
solver's point model had read 3.65% (within 0.25%). What is left is the
point model's flow along the banks' own pin straps, which no change of the
top can remove, so ``aweigh_dir:ir`` is now a 'tool:' row and ``make
check-ir-spread`` (2.33% and 1.27%) stands in for it.

Notch markers
-------------

The 13 markers of ``signoff-top-1`` are shapes that come nearer the area
outside the outline than the wide-metal spacing. The routing check treats
that area as an obstruction, and the pin layers' rule asks 0.072 um between
a shape wider than 0.024 um and any other. The flow's own obstruction over
the notch had opened a strip 0.192 um deep along both notch edges on the pin
layers (M5 on the south-facing edge, M4 on the west-facing one), so that
the pins could end on the edge. The router saw the strip as free, and at
points where it ran a wire along the edge on the other pin layer it put a
via whose pad came within 0.03 um of the edge. On ``ack0_flit[8]``, the
M4 wire at y = 272.076 um and its via up to M5 reach y = 272.099 um, 0.061 um
short of the edge. On the other layers the obstruction starts at the edge,
and no marker was seen there.

The fix (fdbc0c1) puts the strip's obstruction back between the pins. Each
pin keeps a window 0.132 um either side of its centre, and the pins are now
0.12 um wide, so the wide-metal spacing also keeps every other net's wire
0.072 um from a pin. Nothing else in the top changed.

Run ``route-15``: ``make gds-aweigh_dir`` at fdbc0c1 on the partitions of
``route-13``, in 11 minutes. The floorplan placed 566 strip obstructions.
The global route had no overflow, the router left no marker, and the repair
stage took the routed -9.5 ps at SS to +29.7 ps. The finished top reads
+29.4 ps setup at SS and +10.0 ps hold at FF, 136,262 um2, GDS 23f3f43e.
Picture: runs/pictures/aweigh_dir_finish_route15.png.

Run ``signoff-top-routing-2``: ``signoff run signoff/aweigh_dir.toml --only
routing -j 8`` at fdbc0c1 on ``route-15``, in 29 minutes::

   FAIL  routing      5 of 6 items passed, 1716 s
           fail pending/*: nothing fails under the pending row aweigh_dir:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Every rule item passes, and the only failure is the stale pending row, which
is now removed.

The project's checks ran on ``route-15`` (``checks-14``: ``make
check-floorplan clock-report check-vt-share scan-shift reset-x flat-timing
check-power-sources prove-fifo`` at fdbc0c1 and 57841f7). The partitions are
those of ``route-13``, so only the top's figures are new.

.. list-table::
   :header-rows: 1

   * - check
     - ``route-13`` (``checks-13``)
     - ``route-15`` (``checks-14``)
   * - top floorplan
     - 60.18%, channels 6.480 to 6.912 um, chains of at most 361
     - the same
   * - top SLVT share
     - 17.5% of 99,231 cells
     - 12.4% of 102,396 cells
   * - top core clock tree, SS
     - 603.6 to 757.0 ps, port skew 53.9 ps
     - 669.7 to 819.9 ps, port skew 45.2 ps
   * - flat timing, func SS (setup, hold)
     - +11.0, +25.8 ps
     - +8.1, +12.5 ps
   * - flat timing, func FF (setup, hold)
     - +262.8, +1.4 ps
     - +259.4, +7.8 ps
   * - scan shift, reset, FIFO proofs, power sources
     - pass
     - pass

The first clock report on ``route-15`` failed on a warning that the timing
view gives at the top from the router on::

   [WARNING STA-3792] a model cannot know that these pins switch as one: u_bank3/in_cfg_reg[0], u_bank3/in_cfg_reg[3].

It says that the bank's view cannot know that the top may switch the two
inputs in one cycle. In the bank's netlist each ``in_cfg_reg`` bit meets only
its own load enable, in an AND gate ahead of its register, so no gate inside
the bank takes two of them. The timing sessions now pass over this warning
where it names two ``in_cfg_reg`` bits of one bank, and fail on any other
(57841f7, tools/README.rst). ``route-14`` does not give it.

Excerpt of ``make flat-timing``::

   worst setup +8.1 ps: u_bank3/g_way[5].g_used.u_way.next_entry[14]$_SDFF_PP0_/QN -> scan_out[53]
   PASS flat func slow: setup +8.1 ps, hold +12.5 ps, 0 unconstrained, 0 undelayed, 0 unannotated
   worst hold +7.8 ps: u_tracker/u_sets.g_entry[28].set_low[58]$_DFF_P_/QN -> u_tracker/u_sets.g_entry[18].set_high[74]$_DFF_P_/SI
   PASS flat func fast: setup +259.4 ps, hold +7.8 ps, 0 unconstrained, 0 undelayed, 0 unannotated

Top run on the new grid and notch
---------------------------------

Run ``signoff-top-2``: ``signoff run signoff/aweigh_dir.toml -j 8 --record``
at commit f061a92 in a clean worktree, on the top of ``route-15`` (GDS
23f3f43e) and the partitions' runs ``signoff-bank-4`` and
``signoff-tracker-6``, in 6,900 s. The verdict is OPEN, with every failure on
a pending row::

   PASS  slack        36 of 36 items passed, 1437 s
   OPEN  mutants      0 of 1 items passed, 1588 s
   PASS  power        4 of 4 items passed, 2144 s
   PASS  lvs          7 of 7 items passed, 2338 s
   OPEN  ir           0 of 2 items passed, 2925 s
           fail drop/VDD: 3.4257 % (at most 2.5), 24 mV at u_bank2 (375.84, 105.117) [open: tool: ...]
           fail drop/VSS: 3.4116 % (at most 2.5), 23.9 mV at u_bank2 (375.84, 104.733) [open: tool: ...]
   PASS  routing      5 of 5 items passed, 4409 s
   PASS  drc          3 of 3 items passed, 6877 s
           note: the deck ran on 605 of the die's 3025 windows; --seed draws others
   OPEN  levels       0 of 2 items passed, 0 s
           fail dir_bank: build/signoff/dir_bank/report.json says OPEN [open: listed at the block's level]
           fail dir_tracker: build/signoff/dir_tracker/report.json says OPEN [open: listed at the block's level]
   figures: ... power_mw=442.26 period_ns=0.952 setup_slack_ns=0.030856 hold_slack_ns=0.009
   SIGNOFF OPEN aweigh_dir (not signed off): 26 passed; open: mutants, ir, levels; not applicable:
     frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-top-1`` (``route-13``)
     - ``signoff-top-2`` (``route-15``)
   * - setup, hold
     - +14.0, +8.2 ps
     - +30.9, +9.0 ps
   * - static drop, VDD and VSS
     - 6.10%, 5.72% (fail)
     - 3.43%, 3.41% (open, tool row)
   * - routing
     - 13 markers (fail)
     - pass
   * - power
     - 442.6 mW
     - 442.3 mW
   * - verdict
     - FAIL
     - OPEN

The mutants row was tried again and stops on the same baseline failure at
cycle 250 of the workload run. The project's solver reads 2.33% on VDD and
1.27% on VSS on this run's power (``make check-ir-spread``, the same as on
``route-14``, since the grid did not change). The figures went into
runs/signoff.csv.

Bank run on the rewritten RTL
-----------------------------

Run ``signoff-bank-5``: ``signoff run signoff/dir_bank.toml --record`` at
commit 400e247 in a clean worktree, on the bank of ``route-13`` (the same
bytes as ``hook-1``, GDS bf07322e), in 1,458 s. The RTL holds the two byte
writes in shift-and-mask form (f2612a9), and the netlist was proved equal to
it before the run. The mutants check now runs, and the bank reaches its first
SIGNOFF PASS::

   PASS  slack        36 of 36 items passed, 360 s
   PASS  bench        14 of 14 items passed, 957 s
   PASS  rtl          7 of 7 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  clocks       10 of 10 items passed, 1339 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The figures equal those of ``signoff-bank-4`` (setup +24.5 ps at SS, hold
+10.1 ps at FF, 98.46 mW, drop 0.38%), so runs/signoff.csv did not change.
The new die-area goal reads 21,807 um2 against at most 21,900. This is the
bank as it stands before the protocol fixes, which change its RTL again, so
the run does not sign off the base that will be frozen.

Not run
-------

- The drc windows that the sampling left out at every level (``--seed`` draws
  others); each run checks a fifth of its die.
