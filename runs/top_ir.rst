Static drop of the top
======================

The whole run ``signoff-top-2`` (route-15, commit fdbc0c1) read 3.43% of
static drop on VDD and 3.41% on VSS against the top's limit of 2.5%. The
drop was left open as a 'tool:' row, because the sign-off draws each
partition's whole current from one node joined to the middle of each of its
M6 pin straps. We first looked at where that model puts the drop, then changed
the top's grid so that it passes under the model as it is.

Where the drop sat
------------------

``make ir-sites`` reads the voltage and current files of a sign-off ir folder
with the layout it read. The current file gives each segment's current, so
the drop along a partition's M6 pin strap follows from the strap's width
(0.288 um, 0.38 ohm a square). On ``signoff-top-2``:

.. code-block:: text

   VDD: partitions (current at the pin straps' middles, share straight up into M7 there, ...)
     u_bank0     3.37%  23.61 mV;  140.7 mA,   0% up at the middle; M6 11.23 mV (current-weighted), 15.96 mV at most; above the M6 crossing 12.39 mV
     u_bank2     3.43%  23.98 mV;  140.7 mA,   0% up at the middle; M6 12.77 mV (current-weighted), 17.64 mV at most; above the M6 crossing 11.21 mV
   VSS: partitions
     u_bank2     3.41%  23.88 mV;  140.7 mA,   0% up at the middle; M6 13.33 mV (current-weighted), 17.56 mV at most; above the M6 crossing 10.55 mV
     u_bank3     1.56%  10.90 mV;  140.7 mA,  81% up at the middle; M6  5.08 mV (current-weighted),  7.70 mV at most; above the M6 crossing  5.82 mV

.. list-table:: Worst nodes of ``signoff-top-2``
   :header-rows: 1

   * - node
     - location (um)
     - VDD drop
     - VSS drop
   * - ``u_bank2``
     - 375.84, 105.1
     - 3.43%
     - 3.41%
   * - ``u_bank0``
     - 55.30, 439.2 (VSS 439.6)
     - 3.37%
     - 2.74%
   * - ``u_bank3``
     - 489.02, 105.1
     - 3.04%
     - 1.56%
   * - ``u_bank1``
     - 168.05, 439.2 (VSS 439.6)
     - 3.02%
     - 2.67%
   * - ``u_tracker``
     - 231.12, 105.1
     - 0.73%
     - 1.10%
   * - worst top cell
     - 113.78, 538.1 (VDD); 57.29, 335.3 (VSS)
     - 0.79%
     - 0.48%

Every partition node is the one node that the sign-off reports for the whole
block, at its centre. A bank draws 140.7 mA on each net, about 3.7 mA a pin
strap. The top's M7 straps of a net stand 10.8 um apart, and a bank's
middle lay 1.5 to 9.3 um from those on either side. The 0.288 um of M6 between
them held 7 to 13 mV of the bank's 21 to 24 mV (current-weighted). The one exception shows the
fix. At ``u_bank3`` a VSS strap of the top's M7 happened to cross the middle,
81% of the current went straight up there, and VSS read 1.56% against 2.7
to 3.4% at the other banks.

The rest, 6 to 14 mV, lay above the M6 crossing. Single segments of the top's
straps show where (drop at the strap's full width, which the csv does not
give): up to 9.6 mV on one 6.8 um run of M8 between a bank's middle and the
nearest feed column, up to 6.5 mV on M9 next to a feed point, and up to 5.6
mV on M7 between a bank's edge and the first M8 strap. The V6 arrays (21 cuts)
took about 0.6 mV.

Fix
---

Run ``ir-1`` (commit f8afb48) changes only the top's grid, in ``plan_grid``:

- Each partition gets its own M7 straps in place of the core's. One pair
  straddles the block's middle with its straps 0.096 um apart, so each net's
  via stands 0.32 um from the middle. The other pairs keep the core's 10.8 um
  pitch, shifted half a pitch off the middle.
- M8 and M9 straps are 2 um wide instead of 1.6 um, the widest that the deck
  allows (M8.W.5, M9.W.5), at the same pitch and feed points. M7 stays at
  0.544 um, because the deck allows 0.64 um at most (M7.W.2).

We chose the pair's spacing and the strap widths on the project's solver in
its point model (``checks/ir_spread.py --model centre``) on DEFs of the grid
stage alone, before the one rebuild. The candidates read:

.. list-table::
   :header-rows: 1

   * - grid (solver, point model)
     - VDD
     - VSS
   * - route-15 grid
     - 3.65%
     - 3.63%
   * - middle pair 1.344 um apart, 1.6 um M8 and M9
     - 3.01%
     - 2.60%
   * - middle pair 0.096 um apart, 1.6 um M8 and M9
     - 2.72%
     - 2.37%
   * - middle pair 0.096 um apart, 2 um M8 and M9 (``ir-1``)
     - 2.37%
     - 2.07%

The top alone was rebuilt in build/, from copies of the partitions of
route-13 and the top of route-15, with synthesis marked as not to be remade.
The partitions' views were written again from their unchanged layouts and
came out byte for byte the same, and every stage of the top from the
floorplan on was redone, as ``flow/aweigh_dir.tcl`` is an input of each.

Result
------

``flock /var/cache/signoff.lock signoff run signoff/aweigh_dir.toml --only ir
--out /var/cache/h-ir/so_ir_1``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2202 s
           note: nothing fails under the pending row aweigh_dir:ir in signoff 1.6d: remove the row if its fault is mended

.. list-table::
   :header-rows: 1

   * - figure
     - route-15 (``signoff-top-2``)
     - ``ir-1``
   * - static drop VDD, sign-off
     - 3.43% (24.0 mV, ``u_bank2``)
     - 1.89% (13.2 mV, ``u_bank3``)
   * - static drop VSS, sign-off
     - 3.41% (23.9 mV, ``u_bank2``)
     - 1.59% (11.1 mV, ``u_bank0``)
   * - solver, point model, VDD / VSS
     - 3.65% / 3.63%
     - 2.37% / 2.07%
   * - solver, current spread along the pin straps, VDD / VSS
     - 2.33% / 1.27%
     - 1.73% / 0.97%
   * - slow setup / hold, flow's finish report (ps)
     - +29.4 / +31.0
     - +17.9 / +36.1
   * - fast hold, flow's finish report (ps)
     - +10.0
     - +10.2
   * - setup / hold, sign-off slack group (ps)
     - +30.9 / +9.0
     - +18.3 / +9.3
   * - router markers, overflow
     - 0, 0
     - 0, 0
   * - design area (um2)
     - 136,262
     - 136,217

The routing check ran on the same layout (``signoff-top-routing-3``,
``--only routing --out /var/cache/h-ir/so_routing_1``):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1793 s
   figures: wire_length_um=1.3804e+06

The sign-off's slack group ran on it too (``signoff-top-slack-1``,
``--only slack --out /var/cache/h-ir/so_slack_1``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1373 s
   figures: period_ns=0.952 setup_slack_ns=0.018309 hold_slack_ns=0.009253

After ``ir-1`` about 70% of a bank's current leaves at the middle pair, and
the worst bank keeps 4.1 mV on M6 and 9.2 mV above it. The largest single
segments are now 5.6 mV on M8 and 4.8 mV on M9, next to the feed points.
The pending row ``aweigh_dir:ir`` is removed, since the check passes with the
sign-off's own model and no attempt after ``ir-1`` was needed.

Setup at the slow corner fell from +29.4 to +17.9 ps. The routed layout read
-3.8 ps before the routed repair, which brought it to +15.5 ps; route-15 had
needed no repair. The sign-off reads the same loss (+30.9 to +18.3 ps). We
take it for the router's spread on a new grid rather than a miss, since the
top aims for 15 ps and repairs below 10, but setup is worse than on route-15.
Hold did not get worse.

Drc and lvs on the new grid
---------------------------

Run ``signoff-top-drc-3``: ``signoff run signoff/aweigh_dir.toml --only
drc,lvs -j 4`` at 0526431 on ``ir-1`` (GDS 12bcbceb), in 8,257 s. Both pass,
so the 2 um M8 and M9 straps and the 0.096 um gap of the M7 pairs meet the
deck in the windows drawn::

   PASS  lvs          7 of 7 items passed, 1857 s
   PASS  drc          3 of 3 items passed, 8257 s
           note: the deck ran on 605 of the die's 3025 windows; --seed draws others

Not checked here
----------------

- The new layout has had the ir, routing, slack, drc and lvs checks of the
  sign-off in partial runs, not a whole run, so the rest stands on route-15
  until the next whole run. A whole run (``signoff-top-3``, 0526431, -j 8)
  was started beside other jobs and stopped by the machine running out of
  memory after its equiv check; it left no verdict.
- runs/signoff.csv still holds route-15's figures for the top, which the
  next whole run's record check compares. The wire length has moved by 2.6%
  (1.4166e6 to 1.3804e6 um), more than that check's 2%.
- The solver's point model now reads about 0.5% above the sign-off, because
  the sign-off joins a strap's middle to a via's own node when an M7 strap
  lies within reach, while the solver keeps 0.32 um of M6 between them.

.. image:: pictures/aweigh_dir_finish_ir1.png
   :width: 400
