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

Not run
-------

- The tracker's whole run on the RTL and grid of ``route-6``, and the top's
  whole run, are open. The tracker's run needed over three hours here and
  the top's timing group alone about three.
- The bank's run stands for its layout of ``route-6`` too, which is the same
  (same DEF and GDS hashes); its bench now has a ninth run,
  ``fabric_reset_resend``, which the bank's run did not include.
