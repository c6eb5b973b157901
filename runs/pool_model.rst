Set pool in the models
======================

The tracker change in doc/plan.rst (Tracker set pool and message lanes) asks
for the message model to take INVAL and EVICT messages only with a free set
slot and to send their sets by a rule of their own, and for the pipeline model
to issue passes against message credits. Both are in the models now, behind
``SET_POOL`` and ``SET_SLOTS`` (doc/model.rst). This record gives their cost and
what the runs found.

What was run
------------

- ``model-pool-0``: ``make model``, ``make model-faults`` and ``make
  model-open`` at f6d54f9, before the change, 4 threads, packed states.
- ``model-pool-1``: the same three targets at 8b75e42, 4 threads, unpacked
  states.
- Scratch checks on copies of the models of 8b75e42, made with sed and run by
  hand with the flags of model/model.mk, none committed: ``SET_POOL`` false in
  both models, an invariant that no set waits behind another transaction of
  its line in both models and the three variants, two slots with four new
  requests a burst, and covers for the depth of the message queue behind a
  waiting set.
- The fault runner on a bad input: ``make model-faults
  MODEL_FAULTS=pipeline:MSG_CREDITS:2:3``. With three credits the pipeline
  model never spends every credit while a set waits, so only a cover fails.
  The runner reported ``NOT found`` and stopped with an error, as it must,
  since a cover is no fault. Before 1943d67 it counted any error as found.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - ``model-pool-0``
     - ``model-pool-1``
   * - ``protocol``
     - 15,815,486 states, 190 s
     - 18,237,936 states, 198 s
   * - ``protocol_errors``
     - 10,311,146 states, 130 s
     - 11,962,748 states, 123 s
   * - ``protocol_reset``
     - 2,628,062 states, 39 s
     - 2,900,250 states, 35 s
   * - ``protocol_slots``
     -
     - 5,317,490 states, 59 s
   * - ``pipeline``
     - 20,351,081 states, 184 s
     - 21,657,893 states, 174 s
   * - ``make model``, wall time
     - 10 min 47 s
     - 11 min 49 s
   * - ``make model-faults``, ``make model-open``
     - 6 min 6 s, 1 min 40 s
     - 5 min 8 s, 1 min 19 s

Every model passes and every cover is reached::

   cover "a message waits behind a set message" hit 379020 times
   cover "a set message waits for a slot" hit 73304 times
   cover "every credit spent while a set message waits" hit 40576 times

Every fault is found, the new one as well, and every open case still shows::

   fault FREE_SLOT_AT_OPEN: found (Assertion failed: ... protocol.m:307.3-57: grant carries a stale version)
   fault FREE_SLOT_AT_OPEN: found (Assertion failed: ... pipeline.m:303.5-83: second owner)

The unpacked states made up most of the growth in time (the pool-model
message model took 233 s packed and 195 s unpacked in trial runs on a shared
machine). The figures of both runs were taken while other jobs loaded the
machine, so a few seconds either way mean nothing. The states explored before a
fault's first error vary from run to run with the threads. Under
``RESPONSES_SURVIVE_RESET`` the first error was a second owner in
``model-pool-0`` and a writeback matched after the fabric read in
``model-pool-1``.

The scratch checks, on the models of 8b75e42:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``SET_POOL`` false, message model
     - 15,815,486 states in 166 s, no error: the states of ``model-pool-0``
   * - ``SET_POOL`` false, pipeline model (credits only)
     - 18,592,735 states in 159 s, no error
   * - no held set, in ``protocol``, ``protocol_errors``, ``protocol_reset``,
       ``protocol_slots`` and ``pipeline``
     - holds in every state of each (the state counts of ``model-pool-1``)
   * - two slots, four new requests a burst
     - 34,468,838 states in 447 s, 5.7 GB, no error
   * - message queue behind a waiting set
     - two messages reached, three not; a set message also waits while
       another set of the same bank is due

No deadlock and no failed check was found with the pool, so no counterexample
is kept. The held clause of the plan's deadlock argument is not checked,
because no model reaches a held set. By reading the RTL it has a gap: the
writeback in front of a held set needs a message credit of its bank for its
final update, and the held set is released only by that update's DONE. The
trace of the lock-up and the proposed fix, a held transaction that sends its
set at once, are in doc/model.rst (The set pool). The fix was not modeled,
since no model could show it fail or pass.

Not checked
-----------

- A held set, and with it the deadlock that the gap allows.
- A pass held back for lack of a credit while a set message waits.
- Five credits, eight slots, several banks, and the sender flit by flit.
