Tracker ports and the timing audits
===================================

The sign-off's four timing audits of the tracker (clocks, sdc, constrained,
exceptions) run in one single-threaded session for each mode, and trace every
port on its own, before and after the exceptions. In ``signoff-tracker-6``
they had traced 478 ports (func) and 532 (shift) in about 100 minutes when the
time-out stopped them, so a whole run needs about 13 hours. We measured what a
trace costs, tried two trial tracker netlists, and chose the change proposed
in doc/plan.rst (section Tracker set pool and message lanes).

What was run
------------

- ``ports-1``: checks/port_search.tcl (commit 6e3ffc6) in openroad with one
  thread, on synthesized and routed netlists, slow Liberty, the func SDC, and
  for routed netlists the SS parasitics of ``signoff-bank-4`` and
  ``signoff-tracker-6``. It times the first timing update and, for six ports
  taken at an even stride, a search of the whole netlist (all arrivals dropped,
  worst slack both ways, then the port's own paths)::

     DESIGN=dir_tracker NETLIST=... SDC=constraints/dir_tracker.func.sdc \
       [SPEF=...] SAMPLE=6 OUTPUT=ports.tsv openroad -threads 1 -exit -no_init \
       -no_splash checks/port_search.tcl

- ``trial-a``, the set pool alone, and ``trial-b``, the proposal (pool, packed lanes,
  pins cut, 52 scan chains). Each is trial RTL in a scratch copy of the
  worktree at f2612a9, not committed, synthesized and laid out with the
  project's own targets (``make gds-dir_tracker``, four threads).
- ``so-a`` and ``so-b``: ``flock /var/cache/signoff.lock signoff run
  signoff/dir_tracker.toml --only clocks`` on the layouts of trials A and B,
  each with its own ``--out``, stopped by hand once the rate of tracing was
  clear. The ports traced were read from each mode's audit.tsv once a minute.
  The file is written in blocks, so each count is exact only at the minute in
  which a block lands.
- Bench runs of the pool in the present top (Verilator), with a monitor bound
  into the tracker that counts sets and slots. Neither the monitor nor the
  trial RTL is committed.

Results
-------

.. list-table::
   :header-rows: 1

   * - candidate
     - ports
     - cells (synthesized, placed)
     - first update (s)
     - search a port (s)
     - audit trace rate, func / shift (ports a minute)
     - predicted audit (h)
     - predicted whole run (h)
   * - bank, route-13
     - 570
     - 36,976, 50,699
     - 8.4 synth, 45.6 routed
     - 1.76 synth, 35.2 routed
     - 133 / 126 (``signoff-bank-4``)
     - 0.14 (measured)
     - 0.47 (measured)
   * - tracker, route-13
     - 1,826
     - 94,357, 127,249
     - 18.4 synth, 315 routed
     - 6.22 synth, 288 routed
     - 4.85 / 5.11 (``signoff-tracker-6``)
     - 12.5
     - 13.2
   * - trial A, pool only
     - 1,826
     - 80,178, 105,223
     - 15.9 synth
     - 4.35 synth
     - 4.51 / 4.69 (``so-a``)
     - 13.5
     - 14.2
   * - trial B, proposal
     - 1,315
     - 78,032, 98,891
     - 15.9 synth
     - 3.61 synth
     - 7.40 / 7.49 (``so-b``)
     - 5.9
     - 6.6

Cells count the two register files and leave out fill, decap and tap cells.
The audit time is two passes over the ports at the slower mode's rate, and the
whole run adds the 41 minutes from the start of ``signoff-tracker-6`` to its
first trace. The two modes run side by side.

Trial A traced at the rate of the present tracker (4.5 against 4.9 ports a
minute in func, with the machine more loaded during ``so-a``), although it has
17% fewer cells and 33% fewer flops. So the time of a trace does not follow
the netlist, and our whole-netlist search, which does (6.2 s against 4.4 s on
the synthesized netlists), is no model of it. The routed search of the whole
netlist took 288 s a port on the tracker and 35 s on the bank, against the
sign-off's 12 s and 0.45 s, and a search from one port alone
(``report_checks -from``) took under 0.01 s on both, so the sign-off's trace is
neither. Between the bank and the tracker the trace time differs 27 times
for 3.2 times the ports and 2.5 times the cells.

Trial B, with 1,315 ports and a netlist within 7% of trial A's, traced about
twice as fast. The counts at equal times after each audit's set-up:

.. list-table::
   :header-rows: 1

   * - minutes after set-up
     - trial A, func / shift
     - trial B, func / shift
   * - about 30
     - 22 / 41
     - 204 / 227
   * - about 45
     - 59 to 234 / 217
     - 346 / 369
   * - about 52
     - 234 / 252
     - 381 / 404
   * - about 80
     - 375 / 358
     -

So the trace time follows the ports: between A and B it grew with about the
1.7th power of the port count, and the audits with the 2.7th. Counted from the
end of set-up, as ``signoff-tracker-6``'s 13 hours were, B traces 7.40 ports a
minute in func and the whole run takes 6.6 hours. Counted from the first
traced port, B traces 10.0 (shift, the slower) against A's 5.7, which gives
about 5.3 hours. Both miss five hours. The bank's run agrees in direction
only: with 570 ports it traces 26 times faster than the tracker, more than the
1.7th power of its port count gives, so its smaller netlist counts as well.

Pool and bench
--------------

Monitor in the present RTL, live sets (written and not yet fully sent):

.. list-table::
   :header-rows: 1

   * - run (seed 1 unless given)
     - sets
     - most live
     - mean live
   * - workload, seeds 1 to 3
     - 334 to 350
     - 5 to 6
     - 0.27 to 0.32
   * - random
     - 267
     - 4
     - 1.22
   * - directed
     - 132
     - 57
     - 3.23
   * - fabric_reset
     - 73
     - 39
     - 1.90
   * - core_reset
     - 252
     - 12
     - 2.44

The directed and reset runs hold invalidation credits back, so sets pile up.
With a pool of eight the bench's eleven runs pass (seed 1, and the workload on
seeds 1 to 5). The pool fills in core_reset (641 cycles), directed (1,313),
fabric_reset and fabric_reset_resend (177 each), where bank messages wait as
designed and the runs still pass. The workload reads 1.70, 1.73, 1.72, 1.74 and
1.74 requests a cycle on seeds 1 to 5, the first three as on the present RTL,
and never fills the pool (at most five slots used).

The first trial failed the workload on every seed with invalidation flits of
an empty mask. A message's first beat can arrive in the cycle in which the
message before it is assembled, before the write pointer moves, so its set half
went into the place of the message before. The set now goes to the place after
the one being assembled. Trials A and B were synthesized and laid out before
this fix, which adds a 2-bit adder to each queue.

A pool of two, as a stress, passes ten runs and fails core_reset on seed 1
(seeds 2 to 6 pass)::

   ERROR cycle 2372: grant to core 226 on line 16 carries version 0010000c, last written 0010001a

Core 103 had written back version 0c, matched to the recall that then granted
core 185. The core reset came after that grant and before core 103's WB_ACK,
so during the flush core 103 sent its writeback again, behind core 185's
writeback of 1a, and memory ended with the older version. The pool's
back-pressure only moved the timing; the same order can arise without it.
doc/interface.rst does not say whether a core whose WB awaits WB_ACK sends it
again on FLUSH, and the testbench's cores do. This stays open as a weakness of
the core reset (runs/weaknesses.rst).

What was not done
-----------------

- No trial has the hub's side of the packed lanes, so trial B's lanes were
  synthesized and laid out but not simulated. The bench ran the pool with
  today's lanes.
- Trials A and B predate the fix above, and neither was checked for
  equivalence or run through any sign-off check but the stopped audits.
- The present tracker was not traced again beside the trials, so its rate
  comes from ``signoff-tracker-6``, which ran with -j 8 on a less loaded
  machine.
- The Murphi models were not changed.
