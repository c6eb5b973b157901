Clock tree and route of the top
===============================

Run ``route-2``: ``make route-aweigh_dir`` at commit 49a0a81, eight threads,
with the partitions' finished views of ``route-1``.

The top's trunk from the inner corner puts the top's own registers at about
690 ps of insertion, level with the partitions' registers (about 430 ps inside
each block behind the top's own trunk). The first clock-tree run missed setup
by 634 ps on paths into ``scan_out``: the func-mode SDC bounded the scan ports
with ``set_max_delay 952``, which counts the whole insertion delay of the
launching partition. The ports now keep 10% of the period outside from the
mean clock arrival, as the partitions' scan ports do, and setup has over
500 ps to spare.

Global routing then stopped on overflow at the inner corner:

.. code-block:: text

   Error: route.tcl, 25 global route: 13 gcell edges overflow
   bbox = (271.8900, 266.7600) - (272.4600, 267.3300)
   comment: capacity:19 usage:21 congestion:2

All 13 edges lay in the first gcells south of the corner, where the wires of
every bank and of the tracker meet the hub, while the die used 11% of its
tracks. A trial on the clock-tree database gave 8 overflowing iterations and a
clean final route with no track reserve, and 3 edges at 2%, so the top keeps
no reserve.

Detailed routing then left markers where the notch pins end on the outline:

.. code-block:: text

   564 violation type: Short
   564 violation type: RightWayOnGridOnly
   564 violation type: Lef58SpacingEndOfLine
   bbox = (272.1600, 276.4280) - (272.1600, 276.5320) on Layer M4
   srcs: net:inv_credit obstruction:

The pins' centres were off the M4 and M5 tracks (0.012 um plus 0.048 um
steps). Snapping them removed the 564 off-grid markers. The shorts and
end-of-line markers remain: each is a zero-width contact between a pin's
outer end and the region outside the L, which the router treats as an
obstruction. This stays open in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - routed
   * - setup SS / FF (ps)
     - +629.4 / +795.2
     - +546.9 / +759.8
   * - hold SS / FF (ps)
     - +14.9 / +2.2
     - +29.4 / +1.7
   * - overflow
     -
     - 0
   * - router markers
     -
     - 1,128
   * - design area (um2, blocks included)
     -
     - 135,960
   * - own cells (no fill), SLVT
     - 63,243, 4.3% (placed)
     -

The hold margin at FF (1.7 ps) is thinner than the partitions' and is read
here by the router's timing with the partitions' views, so a flat timing run
across the levels is still needed before it counts. The top has no sign-off run
yet.

.. image:: pictures/aweigh_dir_route.png
   :width: 300
