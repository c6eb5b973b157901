Deadlock after a fabric reset
=============================

Run ``bench-resend``: the bench run ``fabric_reset_resend`` at commit a01002e,
in Verilator and in four-state simulation, seeds 1 to 5. Sixty cores read
lines that 60 others own, so every pool entry holds a recall, and the owners
answer with matched writebacks. A fabric reset then ends the transactions with
ERR, and the writers send their writebacks again 8 to 40 cycles later, as any
core does after ERR. Every seed hung:

.. code-block:: text

   ERROR cycle 3054: 61 ERR for 60 readers and their 60 matched writers at the reset

Cause
-----

The tracker answered a matched writer as a job of its own, when the write
completed, or at once with ERR at a fabric reset, and not when the
transaction ended as the specification says. The 60 writers had their ERR
about 200 ns before any final update, still owned their lines, and sent the
writebacks again while the lines were still busy. Each met its own
transaction, already holding a matched writeback, and with the pool full the
tracker answered RETRY (``rtl/trk_control.sv``), which the specification
never does for a WB to a busy line. That RETRY closed a cycle, read from the
hierarchy at cycle 2,900:

- the tracker's message register held the resent WB and waited for the
  retry register,
- the retry register waited for a crossbar request credit,
- the crossbar's tracker queue was headed by an UPDATE for bank 2, which
  waited for a message credit of that bank's lane,
- every tracker message queue was full, so no lane got a credit back until
  the tracker took a message.

The crossbar's entry reservation for writeback passes was not a cause.

Fix
---

The matched writer's WB_ACK or ERR is now sent right after the transaction's
final UPDATE or EVDONE, from a held register and a builder state of its own,
so the final pass reaches the bank before the writer sees its answer and a
writeback sent again finds the line no longer busy. A transaction no longer
waits for that answer to end. The specification (doc/interface.rst, Requests
and Core rules) now says where the answer goes in the tracker's queue, that
a matched writer gets ERR in place of WB_ACK at that point, that a core acks
FLUSH only once its writebacks are answered, and that a core resends a WB
answered ERR. The message model (``model/protocol.m``) pushes the writer's
answer behind the final pass, and still finds its three planted faults.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``fabric_reset_resend``, seeds 1 to 5, both simulators
     - hangs at about cycle 3,000
     - passes
   * - the other eight runs, seeds 1 to 5, both simulators
     - pass
     - pass
   * - tracker RETRYs over 45 runs of the fix
     - 48 to 51 a run of ``fabric_reset_resend``
     - 0
   * - workload requests per cycle, seeds 1 to 5 (four-state)
     - 1.77, 1.71, 1.71, 1.74, 1.74
     - 1.76, 1.71, 1.71, 1.74, 1.75
   * - hit latency
     - 10 cycles
     - 10 cycles
   * - message model (``make model-protocol``)
     -
     - 17,130,804 states in 426 s on two threads, no error

The run is now one of the bench's nine in every level's sign-off
configuration. The RETRY path stays in the RTL as a fallback; that it can't be
reached rests on the core rules and these runs, not on structure. The
tracker's two mutant survivors of ``mutants-2`` needed writebacks resent into
open transactions, which the change rules out; the mutant check has not been
run again on the changed RTL.

Run ``route-6`` laid out the changed tracker, together with its denser grid
over the register files (runs/signoff_pass.rst), and the top around it. The
tracker synthesizes to 95,528 cells with 29,983 registers (53 more than
before) and routes with 0 markers at +24.7 ps setup (SS) and +2.0 ps hold
(FF). The top's routed setup came out at -17.4 ps at SS, and its repair stage
closed it to +5.8 ps, with hold at +16.4 ps (FF).
