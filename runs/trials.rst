Early trials
============

IR trial of one bank
--------------------

Run ``trial-ir``, ``make trial-ir`` on the placed bank of ``place-2``. The 17
SRAMs are set to 2.5 mW each, the cells to an activity of 0.1, and the grid is
fed over its M6 strap pins as the top will feed it. Static analysis at SS
(0.63 V):

.. code-block:: text

   Total power      : 5.26e-02 W
   VDD  Worstcase IR drop: 1.62e-03 V   Percentage drop  : 0.26 %
   VSS  Worstcase IR drop: 1.67e-03 V   Percentage drop  : 0.27 %

Both rails are inside the partition's share of 0.5%. An earlier trial with the
M5 straps at twice the pitch (5.4 um) read 0.41% and 0.48%, too close to the
share, so the grid keeps M5 at 2.7 um. The top's share of 2.5% is judged by
sign-off's ir check once the top is routed; it is not measured yet.

Global route of the top
-----------------------

Run ``trial-groute``, ``make trial-groute`` on the placed top of ``place-2``,
with a routing adjustment of 0.25 on M2 to M7:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2      2671523    319092   11.94%      1 /  0 / 390
   M4      2481841    482144   19.43%      2 /  0 / 715
   M6      1563822    320848   20.52%      1 /  0 / 420
   Total  15829899   2027117   12.81%      4 /  3 / 1548

The strip under the notch is not where it overflows. Overall use is 12.8%,
and every overflowing edge lies within about 60 um of the inner corner, where
the placer packs the crossbar and hub registers that every bank and the
tracker reach. So the strip's height of 64.8 um stands, and the fix belongs to
the top's placement at the corner (a lower density or a partial blockage
there), which the routing stage takes up. The top is not routed yet.
