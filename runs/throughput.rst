Sustained throughput
====================

Run ``bench-workload``: the testbench's sustained workload (doc/interface.rst,
section Timing at the ports) in Verilator, ``make sim-workload SIM_SEED=N``.

With the first top RTL (commit 05452ed) the workload missed its target on four
of five seeds:

.. code-block:: text

   window: 6075 answered, 0 retries, 1875 channel cycles without a credit
   FIGURE requests_per_cycle 1.52

The slice held back request credits in 1,563 to 1,875 of 8,000 channel cycles,
with no RETRY, so the banks were not taking passes fast enough. A count of
every bank cycle without a pass, by cause (seed 1, four banks, 16,000 bank
cycles), found the message path short:

.. list-table::
   :header-rows: 1

   * - cause of a lost bank cycle
     - before
     - after
   * - passes issued
     - 6,404
     - 7,203
   * - no message credit
     - 809
     - 247
   * - empty queue for the bank
     - 1,251
     - 804
   * - a pass one or five cycles earlier
     - 999
     - 462
   * - second gap of three
     - 93
     - 25
   * - set conflict
     - 43
     - 44
   * - no response place
     - 0
     - 12

Four message credits per bank cover one pass every two cycles exactly, so any
message that waited in the tracker cost its bank a pass. We added a
one-message relay per bank in the top and gave each bank lane five credits.
An empty relay passes a message straight through, so no latency is added.
Larger ingress buffers helped less:

.. list-table::
   :header-rows: 1

   * - ingress buffer, relay
     - seeds
     - requests per cycle
   * - 16 flits, none
     - 1 to 2
     - 1.52 to 1.53
   * - 24 flits, none
     - 1 to 5
     - 1.58 to 1.62
   * - 32 flits, none
     - 1 to 5
     - 1.57 to 1.63
   * - 16 flits, one place (kept)
     - 1 to 8
     - 1.69 to 1.75
   * - 24 flits, one place
     - 1 to 5
     - 1.73 to 1.78
   * - 16 flits, two places
     - 1 to 8
     - 1.74 to 1.79

The buffer stays at 16 flits with one relay place: the worst seed is 6% over
the target without more ingress area. Hit latency stays 10 cycles. The relay
adds about 1,560 flops to the top (45,756 cells after synthesis, from 41,016),
so the top's core chains rise from 32 to 36. Sign-off's bench check on this RTL
reads ``bench_requests_per_cycle=1.75 bench_hit_latency_cycles=10``.
