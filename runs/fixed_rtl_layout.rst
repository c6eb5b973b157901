Layout of the fixed RTL
=======================

The protocol fixes (runs/protocol_cases.rst) and the byte writes in shift-and-mask form had been
synthesized only. We laid out every level from an empty stage list in the main build
(``make finish-LEVEL views gds-LEVEL``, four threads), ran the project's checks on the result, and
fixed the two misses on the way. Each level takes minutes: 2 min 46 s for the bank, 6 min 29 s
for the tracker and about 8 min for the top.

First pass (``route-16a``, f6d54f9)
-----------------------------------

Both partitions closed at once (bank +38.3 ps, tracker +22.0 ps setup at SS). The top stopped in
its route stage, in the global route that follows the repair:

.. code-block:: text

   [INFO GRT-9011] Tightest area (274.7, 257.6) (277.0, 259.9) um: 118% of what detailed routing can fill
   Error: route.tcl, 25 global route: 1 gcell edges overflow

   violation type: Horizontal congestion
       srcs: net:clknet_leaf_2_core_clk
       comment: capacity:3 usage:3 congestion:1
       bbox = (141.9300, 336.8700) - (142.5000, 337.4400)

The edge lies on the south edge of bank 1, at its clock pin (an M5 stub 0.024 um wide at
x = 141.7 um). The gcells across a partition's edge keep three horizontal tracks, and the leaf
net from ``clkbuf_leaf_2_core_clk`` (17 um away) carried the tree's double-width, double-space
rule into them. The route before the repair had passed, so one more wire nearby was enough. A
wider keep-out around the partitions (2.16 um in place of 1.08) changed nothing, since it only
moves the tap cells, and was dropped. The flow now takes the wide rule off the leaf nets that end
at a partition's clock pin (``plain_clock_pin_masters`` in flow/aweigh_dir.tcl, c96a4d1). These
nets are 10 to 20 um long.

While looking into it we found that the top's later stages did not count the partitions' timing
views in their hash stamps, so a new partition layout alone would not have remade the top. The
views now count (5aba29a).

Second pass (``route-16b``, 5aba29a)
------------------------------------

The top routed with no overflow (setup +16.0 ps, hold +10.6 ps). The project's checks all passed
except flat timing:

.. code-block:: text

   FAIL flat func slow: core_clk setup -3.4 ps at 1 endpoints
   core_clk  setup  -3.4  1  u_tracker/g_bank[1].u_queue.g_place[2].contents[130]$_DFF_P_/QN -> scan_out[122]

The same path reads +25.6 ps in the top's own session with the partitions' views. The arrival is
the same in both (1,523 ps). The difference is the port budget's reference register, the one
nearest the mean clock arrival: among the top's registers alone it is clocked at 636.5 ps, among
all registers at 606.8 ps (the limit listed in runs/flat_timing.rst). The margin was spent
because the chain end took 404 ps inside the tracker: in func mode the partitions' scan ports gave
the top only 10% of the period, so the tracker's repair left an INVx2 pair with 146 ps slews on
it, while the top's wire from the tracker's pin to ``scan_out[122]`` needs 435 ps across the die.
The scan inputs had the same shape: in ``route-16a`` the flat run read -89.4 ps from
``scan_in[51]`` to bank 3 (420 ps of top wire, 338 ps inside the bank).

The partitions' scan ports now give the top 60% of the period in every mode, as their other ports
do (constraints/partition.sdc, e6464db). Every level was synthesized and laid out again.

Result (``route-16``, e6464db)
------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - TNS
     - DRC markers
     - design area (um2)
   * - ``dir_bank``
     - +45.2
     - +36.3
     - +181.7
     - +8.7
     - 0
     - 0
     - 12,554
   * - ``dir_tracker``
     - +12.4
     - +10.2
     - +172.2
     - +0.8
     - 0
     - 0
     - 21,525
   * - ``aweigh_dir``
     - +23.8
     - +31.0
     - +271.9
     - +10.9
     - 0
     - 0
     - 136,123

Figures are the flow's own, after fill, from each level's finish.log. The project's checks on
these layouts (``checks-16``: ``make ci-eq check-floorplan ci-gate ci-checks``) all pass:

.. code-block:: text

   EQUIVALENT (exit 0)                     each level's finished netlist against its RTL
   PASS dir_tracker: 0 violations; utilization 54.96%; ... 30175 scan flops on 80 chains of at most 378
   PASS aweigh_dir: 182 chains of 268 to 378 flops, 63836 flops, 820 shift cycles
   PASS aweigh_dir: 13 control outputs known in every cycle from 0 to 1000 after the reset
   PASS flat func slow: setup +12.4 ps, hold +15.9 ps, 0 unconstrained, 0 undelayed, 0 unannotated
   PASS flat func fast: setup +265.8 ps, hold +0.8 ps, 0 unconstrained, 0 undelayed, 0 unannotated
   PASS flat shift slow: setup +595.8 ps, hold +15.9 ps, 0 unconstrained, 0 undelayed, 0 unannotated
   PASS flat shift fast: setup +774.9 ps, hold +0.8 ps, 0 unconstrained, 0 undelayed, 0 unannotated
   PASS aweigh_dir: SLVT 11551 of 97279 cells, 11.9% (at most 35.0%)

The pictures are runs/pictures/dir_bank_finish_route16.png, dir_tracker_finish_route16.png and
aweigh_dir_finish_route16.png.

Open
----

- Fast-corner hold inside the tracker is +0.8 ps, in its own flow and flat. It passes, with no
  room left.
- The sign-off was not run on these layouts when this record was written; see the run table.
- The tracker's set pool (doc/plan.rst) will change the tracker and the top again.
