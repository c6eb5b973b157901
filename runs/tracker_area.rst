Tracker die area
================

The tracker's die is 38,029 um2 against the goal of 35,000 in
signoff/dir_tracker.limits.toml. The floorplan fixes the core height at the
bank's 200.88 um, takes the core width from the synthesized cells and register
files with their scan flops at the 55% starting utilization, on the 0.432 um
grid, and adds a margin of 2.16 um all round. So the die follows the
synthesized area alone:

.. list-table::
   :header-rows: 1

   * - figure
     - now (RTL of 52f14db)
     - for a die of 35,000
   * - synthesized cells and register files
     - 17,774 um2
     - about 16,100 um2
   * - the same with scan flops, at the floorplan
     - 19,995 um2
     - about 18,320 um2
   * - core
     - 36,361 um2 (181.0 by 200.88 um)
     - 33,350 um2 (166.0 by 200.88 um)
   * - die
     - 38,029 um2
     - 35,000 um2

What was run
------------

- ``route-26`` rebuilt from an empty build at 5c83fda (``make gds-dir_tracker``,
  four threads). Its floorplan log reads::

     outline: cells and macros 19995 um2, core 36361 um2, utilization 55.0%

- ``area-trials-1``: the tracker synthesized at 5c83fda with the settings of
  the table below, each in a scratch copy of the worktree whose synthesis
  script took the late derate and the synthesis settings from the environment
  (tools/README.rst, section Synthesis trials). The same synthesis of the RTL
  at earlier commits gives the area by commit. None of these netlists was laid
  out, so each die is derived from its area with the floorplan's rule above.
- Each tracker module synthesized on its own at 952 ps, to see where the area
  lies.
- Two bounds, not designs: the tracker synthesized with the eviction hold's
  line comparison of the waiting list taken out (``behind_hold`` tied low),
  and with only the requeue of a request that its EVDONE pass defers taken out
  (``hold_requeue`` tied low). Both break the order of the waiting list, and
  neither was simulated.

Results
-------

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area (um2)
     - setup by the synthesis estimate (ps)
     - die (um2)
   * - as built: late derate 1.10, period 952 ps
     - 107,637
     - 17,774
     - -154
     - 38,029 (floorplan)
   * - late derate 1.05
     - 108,320
     - 17,696
     - -126
     - 37,941
   * - late derate 1.00
     - 107,731
     - 17,665
     - -95
     - 37,852
   * - period 1,200 ps for every clock
     - 107,515
     - 17,560
     - +10 at 1,320 ps with the derate
     - 37,675
   * - free period, 1% of period worth 0.3% of area
     - 105,451
     - 17,903
     - period 1,058 ps
     - 38,295
   * - free period, 1% of period worth 0.05% of area
     - 103,322
     - 17,667
     - period 1,578 ps
     - 37,852
   * - weight on area
     - 107,637
     - 17,774
     - -154
     - 38,029
   * - high effort, and the highest, which kept the same netlist
     - 104,277
     - 17,451
     - -251
     - 37,497
   * - bound: no line comparison of the eviction hold
     - 98,478
     - 16,685
     - -32
     - 36,079
   * - bound: no requeue of the hold
     - 103,250
     - 17,218
     - -94
     - 37,054

.. list-table::
   :header-rows: 1

   * - module, synthesized alone
     - registers
     - area (um2)
   * - ``trk_control``
     - 6,482
     - 7,034
   * - ``trk_set_store`` (64 sets of 256 bits)
     - 16,384
     - 6,024
   * - ``trk_ack``
     - 1,166
     - 1,169
   * - ``trk_inv``
     - 1,470
     - 891
   * - ``trk_msg_queue``, each of four
     - 1,091
     - 453
   * - ``trk_payload`` (the two register files)
     - 0
     - 460
   * - ``trk_fabric``, ``trk_config``
     - 218, 258
     - 155, 137

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - area (um2)
     - die (um2)
   * - 7cd3d0a
     - 94,357
     - 16,087
     - 34,927 (measured in ``signoff-tracker-6``)
   * - fd1ed18
     - 96,943
     - 16,306
     - 35,281
   * - 6cd50b8
     - 95,756
     - 16,351
     - 35,459
   * - 5d5a566
     - 101,419
     - 17,071
     - 36,788
   * - 7de999e
     - 101,338
     - 17,024
     - 36,700
   * - b3c7226
     - 106,440
     - 17,679
     - 37,852
   * - 52f14db
     - 107,637
     - 17,774
     - 38,029 (measured in ``route-26``)

The area is structural. With the clock relaxed by a quarter the synthesis
takes only 1.2% off, and high effort 1.8%, at the cost of another
97 ps of estimated setup. The logic that orders a line's waiters behind a
request waiting for its eviction (5d5a566 to 52f14db) costs up to 1,089 um2,
mostly in its comparison of every waiting entry's line with the holder's, but
even with that logic gone the die would be 36,079 um2. No rewrite of that
logic can therefore reach the goal. Together with the best synthesis the two
would give some 16,360 um2, still 260 over.

Only the set store is large enough. doc/plan.rst (section Tracker set pool
and message lanes) keeps eight sets in a shared pool in place of 64, and
``trial-a`` (runs/tracker_ports.rst) took 14,179 synthesized cells and
5,168 um2 of design area off the tracker of ``route-13`` with it. Row P1 of
doc/design_review.rst shows that a pool full of held sets deadlocks the
slice, and its fix lets a held INVAL or EVICT send its flits and count its
acks at once. That changes the order of the protocol: invalidations would
then leave while the line's writeback from an unlisted core is still open.
Neither Murphi model covers a pool or that order, and the pool is not made.
The goal stays open in signoff/pending with these figures.

What was not done
-----------------

- No trial netlist was laid out, simulated or checked for equivalence; the
  dies of the trials are derived, not measured.
- The starting utilization stays at the 55% that the requirements set. A
  die of 35,000 um2 with today's cells would need about 60%.
