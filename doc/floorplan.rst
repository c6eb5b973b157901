Floorplan
=========

The slice is laid out as an L: the square of side 2S less its north-east
quarter, which holds the tile's mesh router. Four bank partitions and the
tracker partition are placed as blocks from the abstracts of their own placed
layouts, and the top logic fills the strips between them. The partitions route
to M6 and the top to M7, so top wires cross a partition only on M7.

All sizes below are set by the level files in flow/ (``dir_bank.tcl``,
``dir_tracker.tcl``, ``aweigh_dir.tcl``) and worked out again from the netlist
at every floorplan run.

Grid steps
----------

We keep every outline and macro position on a few steps so that pins land on
tracks after any placement of a block:

- heights on 2.16 um, the common step of the 0.27 um row and the 0.048 um M4
  track, so SRAM pins sit on M4 tracks and mirrored blocks keep their rows;
- widths and block x positions on 0.432 um, eight sites and nine M5 tracks;
- SRAM positions on the 0.048 um M4 and M5 grid.

Bank
----

The 16 way SRAMs stand in two columns against the west and east core edges,
with their pin edges facing the datapath spine between them. The west column
is mirrored (MY). The replacement SRAM sits at the north (pin) end of the east
column, so that column holds nine macros:

- column: 9 x 21.6 = 194.4 um, plus a foot of 6.48 um, so a core height of
  200.88 um;
- core width: the area of cells (with scan flops) and macros over 56% of that
  height, on the 0.432 um step;
- die: the core plus a 2.16 um margin on each side.

The way count is read from the netlist, so fewer ways give a shorter bank.
Rows stop 1.08 um from the SRAM edges (0.54 um at their ends). A 2 um soft
blockage along each pin edge keeps the placer's logic away, so the hold buffers
of the SRAM inputs (about five an input) find room there after the clock tree.
Every port is on the north edge, over the spine only. In the top, banks 2 and 3
are placed R0 and banks 0 and 1 are mirrored (MX), so the pins face the hub
either way.

The pin placer orders each partition's pins to shorten the block's own wires,
so most buses are not in bit order along the edge. The note Partition pins
lists every port's span and layer, and its two CSV files give each bit's
position; ``make pin-table`` writes all three from the LEF views.

Tracker
-------

The tracker stands in one row with banks 2 and 3, so it takes the bank's core
height of 200.88 um and its width from 55% utilization. With the first
synthesis's 29,930 flops this gives a core of 165.5 um and a die of 169.8 um,
wider than the 100 um that the planned 20,000 um2 would have given. The two register files share one read
port, so they face each other across a 10.8 um channel, 30 um below the north
edge. That band is left to the registers of the ports, which all sit on the
north edge, on M3 and M5, because the tracker has over 1,400 of them.

Top
---

The strip of top logic under the notch carries about 700 horizontal wires. At
60% use they need 1,167 tracks. M4 gives 20.8 tracks a micron and M6 15.6, of
which the grid takes 14%, so 34.2 in all, and the global router counts 75% of
that. The wires then need 45.5 um, and the ingress queues (about 3,200 flops)
another 19 um of rows, so the strip is 64.8 um tall.

S is the largest of:

- margin + bank height + strip: 2.16 + 205.2 + 64.8 = 272.16 um;
- the tracker height + strip, in the same way;
- two banks, a 6.48 um gap and a 30.24 um egress strip along the notch's
  west-facing edge, plus margins;
- half the south row (tracker, two banks, two gaps and a 30.24 um bridge strip).

At the planned sizes the first term sets S to 272.16 um, a die of 544.32 um.

.. list-table::
   :header-rows: 1

   * - block
     - orientation
     - place
   * - ``u_bank3``
     - R0
     - south-east corner
   * - ``u_bank2``
     - R0
     - west of bank 3, 6.48 um apart
   * - ``u_tracker``
     - R0
     - west of bank 2, 6.48 um apart
   * - ``u_bank0``
     - MX
     - north-west corner
   * - ``u_bank1``
     - MX
     - east of bank 0, 6.48 um apart

Blocks that face each other with no top logic between them stand 6.48 um
apart, inside the 12 um that the boundary paths allow. The hub fills the inner
corner, between the pin edges of all five blocks.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, from the inner corner outwards
   * - notch, south-facing
     - ``core_clk``, ``core_rst_n``, ``ack3`` to ``ack0``, ``req1``, ``req0``
   * - notch, west-facing
     - ``inv``, ``rsp1``, ``rsp0``
   * - outer west, south-west quadrant
     - ``mem_*``, ``fabric_clk``, ``fabric_rst_n``
   * - outer south, west of the tracker
     - ``scan_en``, ``scan_in``, ``scan_out``

Notch pins are 0.48 um long and 0.12 um wide, on M5 along the south-facing
edge and on M4 along the west-facing edge, 0.96 um apart. The area outside the
outline counts as wide metal, so every other wire must stay 0.072 um from the
edge. An obstruction along the outside of the edge, open only over each pin,
keeps the router to that distance, and the pin's own width keeps other nets as
far from the pin.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - partitions
     - top
   * - M1, M2
     - rails
     - rails
   * - M5
     - 0.12 um every 2.7 um a net pair
     - as the partitions, outside the blocks
   * - M6
     - 0.288 um every 5.4 um; the block pins
     - as the partitions, outside the blocks
   * - M7
     -
     - 0.544 um pairs every 10.8 um; over each block, one more pair on its
       middle
   * - M8, M9
     -
     - 2 um, each net every 8 um, fed every 40 um

SRAM supply pins run on M4 and join the M5 straps that cross them. Over each
of the tracker's two register files, which draw about 6 mW each on the
workload, the M5 straps stand four times closer (every 0.675 um) and join the
M6 straps, because the tracker's first sign-off read 0.69% of static drop at
one of them with the core's pitch alone. The top's M7
straps join the partitions' M6 pins. V6 cuts between M6 and M7 stand 0.08 um
apart and V8 cuts 0.114 um, for the deck's via spacing. The chip grid feeds
every fifth crossing of an M8 and an M9 strap of the same net, so feeds of one
net stand 40 um apart, and VDD's sit half that pitch off VSS's in both
directions. The pdn stage writes them to
``build/aweigh_dir/power_sources.toml`` in the sign-off's ``power.sources``
form.

The sign-off's static drop draws each partition's whole current from one node
joined to the middle of each of its M6 pin straps. A bank draws 141 mA on each
net, about 3.7 mA a strap, and a 0.288 um M6 strap has 1.32 ohm a um, so
that current drops 4.9 mV in each um between the middle and the nearest M7
strap. In ``signoff-top-2`` this took 7 to 13 mV of a bank's 21 to 24 mV. So
each block carries its own M7 straps in place of the core's:

- one pair straddles the block's middle, its straps 0.096 um apart, so each
  net's via stands 0.32 um from the middle;
- the other pairs keep the core's 10.8 um pitch and 0.8 um spacing, shifted
  half a pitch off the middle.

The rest of a bank's drop lies on M8, which carries the current up to 20 um
from the nearest feed column to the block's middle, and on M9 next to the feed
points. M8 and M9 are therefore 2 um wide, the deck's widest. M7 stays at
0.544 um, close to the deck's limit of 0.64 um.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - core M7 over the blocks, 1.6 um M8 and M9 (``signoff-top-2``, route-15)
     - 3.43%
     - 3.41%
   * - middle pair, 2 um M8 and M9 (``ir-1``, f8afb48)
     - 1.89%
     - 1.59%

The limit is 2.5%. In ``ir-1`` the worst bank keeps about 4 mV on M6 and
9 mV on the straps above it (``make ir-sites``, runs/top_ir.rst).

A bank's 17 SRAMs at 2.5 mW draw about 43 mW, so we tried the bank's grid
before fixing it, with the grid fed over its M6 pins:

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - VDD drop
     - VSS drop
   * - 5.4 um (first trial, placed bank of that time)
     - 0.41%
     - 0.48%
   * - 2.7 um (run ``trial-ir``, runs/trials.rst)
     - 0.26%
     - 0.27%

The denser M5 keeps the bank inside its 0.5% share with some room for the
cells that repair and the clock tree add. These figures are at the slow corner
(0.63 V) on a placed bank, before the clock tree.

Scan
----

Every flop is swapped for its SDFH twin after the floorplan, so utilization is
measured with scan flops. The chains are stitched in serpentine order over
10 um bands after the first global placement. SDFH has QN only, so each chain
inverts at every stage. Each chain holds one clock domain and at most 390
flops, and a synchronizer's first stage is never the last flop of a chain. The
free ``scan_in`` and ``scan_out`` bits are taken in index order, core domain
first. ``scan_en`` gets a buffer tree of 24 loads a buffer.
