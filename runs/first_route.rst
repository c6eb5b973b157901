First clock tree and route of the partitions
============================================

Run ``route-1``: ``make views-LEVEL gds-LEVEL`` for ``dir_bank`` and
``dir_tracker`` at commit 9a9db61, eight threads. The clock tree hangs the
SRAM clock pins on the register tree, repairs setup at SS and hold at FF with
a 10 ps margin, and routing stops before detailed routing unless global
routing has no overflow.

The first attempt (the RTL of commit 3e1c91f, the common 10% track reserve)
stopped the bank at global route:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:24 usage:25 congestion:1
   bbox = (55.2900, 98.0400) - (55.8600, 98.6100)
   Error: route.tcl, 25 global route: 1 gcell edges overflow

One gcell edge in the middle of the spine was one vertical track short. The
bank now keeps 5% of its tracks back instead of 10%, and routes clean. Two
earlier faults were mended on the way: abutted SRAMs in a column put each
macro's lowest pin too close to the macro below (31 M4 spacing markers that
the router could not mend), so the SRAMs of a column stand 0.096 um apart;
and the scan enable's top level broke the slew limit at its first buffer
(0.351 ns against 0.32), so the enable tree gets a root buffer.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - overflow
     - router markers
     - cells (no fill)
     - area (um2)
     - SLVT
   * - ``dir_bank``
     - +11.0 / +142.2
     - +25.8 / +9.6
     - 0
     - 0
     - 50,682
     - 12,571 (61%)
     - 22.2%
   * - ``dir_tracker``
     - +29.0 / +187.7
     - +20.5 / +6.7
     - 0
     - 0
     - 125,930
     - 21,121 (63%)
     - 11.1%

The figures are the router's own timing after extraction, at each corner in a
session with both corners loaded. Sign-off's timing check reads them again
from its own extraction (runs/bank_signoff.rst). The tracker's hold margin of
6.7 ps at FF is near the 4 to 6 ps that flat timing adds inside a block.
