First whole sign-off of the bank
================================

Run ``signoff-bank-1``: ``signoff run signoff/dir_bank.toml -j 4`` on the
routed bank of ``route-1`` (commit 9a9db61), 34 minutes. The verdict was
SIGNOFF FAIL, with 26 checks passed and two failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir            2 of 2 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  coverage      3 of 3 items passed
   ERROR mutants       0 of 1 items passed
   ERROR record        0 of 1 items passed
   SIGNOFF FAIL dir_bank (not signed off): 26 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner (SS)
     - +24.5 ps
   * - hold slack, worst corner (FF)
     - +10.1 ps
   * - clock skew, latency, slew at TT
     - 44 ps, 412 ps, 31 ps
   * - static IR drop (limit 0.5%)
     - 0.38%, 2.7 mV
   * - power on the workload
     - 98.5 mW, of which 93.0 mW the SRAMs
   * - RTL lines and branches covered
     - 100%, 99.5%
   * - router markers, DRC markers beyond a stock block's
     - 0, 0
   * - synthesized cells, placed cells
     - 36,959, 50,682

The ``scan_en`` slew fault that an earlier subset run found (0.351 ns at the
first buffer of the enable tree, against 0.32 ns) is gone since the tree got
its root buffer.

The two failures are the project's to mend. ``record`` needs
``runs/signoff.csv``, which a run with ``--record`` writes. ``mutants`` did not
draw: the bench was being extended for mutants while this run built it and did
not compile, and an earlier mutants run on the same RTL had found that with no
mutant on, the workload run fails on the bank as Yosys reads it (a grant to a
core that had not asked, at cycle 250), while it passes on the RTL. Both stand
in signoff/pending; the cause of the second is under investigation
(runs/mutants.rst).
