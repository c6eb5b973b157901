Integration
===========

Aweigh-DIR goes into the tile as one hard block, ``aweigh_dir``, with the four
bank partitions and the tracker partition already placed and routed inside it.
The tile owner places the block, feeds its grid, routes to its pins on the L's
inner edges and its outer west and south edges, and places the mesh router in
the quarter that the L leaves out. This note gives what the tile needs for
that. The interface itself (flits, credits, ordering) is doc/interface.rst.

Unless a figure names another run, the layout is that of the partitions of
``route-13`` (commit 12de97f) and the top of ``route-15`` (fdbc0c1), which
``make handoff`` delivers unchanged (run ``handoff-1``, runs/handoff.rst). All
times are in ps, the unit of the kit's libraries and of the block's views.

Deliverables
------------

``make handoff`` writes ``build/handoff/REVISION/LEVEL/`` for the top and for
each partition, from the level's finished database and nothing else, and
stops before any session when one of those inputs is missing. ``REVISION`` is
``base`` (the default) or ``eco``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout; the top's holds the partitions' layouts of its revision
   * - ``LEVEL.lef``
     - abstract: outline, pins, supply pins and obstructions
   * - ``LEVEL.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - timing views at SS (0.63 V, 100 C), TT and FF
   * - ``LEVEL.v``
     - finished netlist, fill, decap and tap cells included
   * - ``LEVEL.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - parasitics of the level's own nets
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints by mode
   * - ``manifest.sha256``, ``inputs.sha256``
     - sha256 of every file above (``sha256sum -c manifest.sha256`` in the
       revision's folder), and of the databases they came from

The SDC files are the constraints of ``constraints/LEVEL.MODE.sdc`` as the
timer holds them once read on the finished layout, so every sourced piece and
port budget is written out and nothing outside the folder is needed. The
partitions' views are those that the top was laid out and signed off with. The
top's netlist and SPEF hold the top's own cells and nets only, and the
partitions come in as blocks: flat timing reads each partition's SPEF under its
instance (``make flat-timing`` does this).

Every corner's SPEF is the same extraction. The kit installs a single
extraction rules file (``rcx_patterns.rules`` in the ASAP7 platform), which
holds one model with no process corner and no temperature, so each level is
extracted once with that model and the three files are copies. Only the cell
delays differ between the corners, through the Liberty views. Wire resistance
at 100 C and any spread of wire width or thickness are therefore not in the
SS figures, and a tile that needs them must scale the parasitics itself.

Outline
-------

The die is the square of side 544.32 um less its north-east quarter, read
from the DEF of ``route-15``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline, clockwise from the origin
     - (0, 0), (0, 544.32), (272.16, 544.32), (272.16, 272.16),
       (544.32, 272.16), (544.32, 0) um
   * - area
     - 222,213 um2
   * - quarter left out (mesh router)
     - x and y from 272.16 to 544.32 um, 272.16 um square
   * - design area (cells, SRAMs and partitions)
     - 136,262 um2 (``route-15``)
   * - core margin
     - 2.16 um on every edge

.. list-table::
   :header-rows: 1

   * - instance
     - block, size (um)
     - origin (um)
     - orientation
   * - ``u_bank0``
     - ``dir_bank``, 106.272 by 205.2
     - (2.16, 336.96)
     - MX
   * - ``u_bank1``
     - ``dir_bank``
     - (114.912, 336.96)
     - MX
   * - ``u_tracker``
     - ``dir_tracker``, 170.208 by 205.2
     - (146.016, 2.16)
     - R0
   * - ``u_bank2``
     - ``dir_bank``
     - (322.704, 2.16)
     - R0
   * - ``u_bank3``
     - ``dir_bank``
     - (435.888, 2.16)
     - R0

The abstract's ``SIZE`` is the bounding box, 544.32 by 544.32 um, because a
LEF macro is a rectangle and the kit's technology LEF defines no overlap layer
that could carry the L. The obstructions cover the L alone, on every layer
from the wells to M9, and the quarter is free on every layer. The tile's
placer must be allowed to put the router there, for example by placing it
first and fixing the block around it. Pins on the two inner edges end on the
edge. The area outside the outline counts as wide metal for the block's own
routing, so the tile's wires in the quarter must keep the wide-metal spacing
(0.072 um on M4 and M5) from those pins, which the obstruction-free quarter
does not enforce by itself.

Ports
-----

The block has 1,127 signal pins. Every port belongs to one clock domain but
the two resets, each of which also reaches a synchronizer in the other domain.

.. list-table::
   :header-rows: 1

   * - ports
     - bits
     - clock
     - edge, layer
     - span along the edge (um)
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - core
     - inner south edge (y = 272.16), M5
     - x 276.5, 277.5
   * - ``ack3`` to ``ack0`` (valid, flit, credit)
     - 4 x 18
     - core
     - inner south edge, M5
     - x 278.4 to 346.6
   * - ``req1``, ``req0`` (valid, flit, credit)
     - 2 x 98
     - core
     - inner south edge, M5
     - x 347.5 to 534.7
   * - ``inv`` (valid, flit, credit)
     - 98
     - core
     - inner west edge (x = 272.16), M4
     - y 276.5 to 360.3
   * - ``rsp1``, ``rsp0`` (valid, flit, credit)
     - 2 x 98
     - core
     - inner west edge, M4
     - y 361.2 to 529.6
   * - ``mem_req_*``, ``mem_rsp_*``
     - 98, 98
     - fabric
     - outer west edge (x = 0), M4
     - y 2.2 to 270.0
   * - ``fabric_clk``, ``fabric_rst_n``
     - 1, 1
     - fabric
     - outer west edge, M4
     - y 215.1, 215.2
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 182, 182
     - both
     - outer south edge (y = 0), M5
     - x 2.2 to 143.8

Inner-edge pins are 0.12 um wide and 0.48 um long. Positions are pin centres,
from the top's abstract of run ``handoff-1``.

Budgets
~~~~~~~

Each budget is the time left outside the block, as the SDC's input or output
delay. It is counted from the mean arrival of the port's clock at the block's
registers: every delay names a reference register clock pin, chosen on the
finished layout, so the tile's own clock latency to ``core_clk`` or
``fabric_clk`` moves the budget with it. The block keeps the rest of the
period less the uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func: outside, of the period
     - shift: outside, of the period
   * - router channels, in and out (``req*``, ``ack*``, ``rsp*``, ``inv*``)
     - ``core_clk``
     - 380 of 952
     - 3,200 of 8,000
   * - memory side, in and out (``mem_*``)
     - ``fabric_clk``
     - 625 of 1,250
     - 3,200 of 8,000
   * - ``scan_in[179:0]``, ``scan_out[179:0]``
     - ``core_clk``
     - 95.2 in, 19.0 out (10% and 2%)
     - 3,200 of 8,000
   * - ``scan_in[181:180]``, ``scan_out[181:180]``
     - ``fabric_clk``
     - 125 in, 25 out (10% and 2%)
     - 3,200 of 8,000
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - at most 952 from the pin to the first synchronizer stage, no hold
       check
     - the same
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

Every minimum delay is 0. The mean is taken over the top's own registers, as
the top's timing sees them with the partitions as blocks; flat timing uses the
same reference registers. Inputs are driven by ``BUFx4_ASAP7_75t_R``, and
outputs see 4 fF, the memory side's 10 fF. The timing views are written with
the inputs undriven, so that the tile counts its own drivers once.

The figures that the block reaches against these budgets:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup and hold of the top, every mode and corner
     - +18.3 ps, +14.5 ps (``route-18``)
     - ``signoff-top-5``
   * - setup and hold across the hierarchy, SS and FF, both modes
     - +10.1 ps, +3.1 ps (``route-19``)
     - ``checks-19``
   * - core clock latency to the top's registers at SS
     - 627.6 to 755.5 ps, skew at the ports 35.0 ps (``route-19``)
     - ``checks-19``
   * - hit latency without contention
     - 10 cycles
     - ``signoff-bank-9``, ``signoff-tracker-fn-10``
   * - power on the sign-off's workload
     - 401.6 mW (``route-18``)
     - ``signoff-top-5``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup, hold uncertainty
     - shift mode
   * - ``core_clk``
     - 952 ps (1.05 GHz)
     - 30, 8 ps
     - 8,000 ps
   * - ``fabric_clk``
     - 1,250 ps (800 MHz)
     - 40, 8 ps
     - 8,000 ps

The two clocks are asynchronous, and the tile must not relate them. Both trees
are built inside the block from its clock pin, and their insertion delay is in
the views' arcs.

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Either may
be asserted at any time, alone or with the other, for at least four cycles of
its own clock. Each domain samples its reset through a two-stage synchronizer
and resets its other flops synchronously from it, and the partitions take the
synchronized core reset.

A core reset returns every core register to its reset value, while the SRAMs
keep their contents. Each bank then writes all 128 sets as empty, and no
ingress credit is granted before every bank has finished: after that the block
returns 16 credit pulses on each request channel and 2 on each ack channel, one
a cycle. The router must hold no egress credit of the block after the reset and
send its first egress credit pulse only after the block's first ingress credit
pulse, since a pulse in the first three core cycles after ``core_rst_n`` rises
is lost.

Every core reset is flushed, a reset of both domains and the one at power-on
included, because the other tiles' cores still hold lines that the directory
has forgotten. The block waits a quiet time of 1,024 core cycles after it has
granted its ingress credits, then sends FLUSH to all 16 segments (mask 0xFFFF,
transaction 63) and waits for 256 acks. The tile must meet two requirements
for this:

- Within the quiet time the mesh delivers every flit that the block sent
  before the reset and every flit that a core sent to it before the reset, and
  the acks of the invalidations that a core answers at once. In the quiet time
  the block takes the first 64 request flits of each channel at once and then
  one every 32 cycles, so the mesh must bring those sent before the reset to
  the block at that pace.
- Each core keeps the core-side rules of doc/interface.rst. On FLUSH it drops
  every line of this slice and every invalidation of it that it still holds,
  sends FLUSH_OPEN (request op 6) on its request channel, writes back its owned
  lines, sends again every WB of this slice not yet answered, acks once those
  WBs are answered, and sends again every other request not yet answered.

The block drops, without an answer, every request of a core that reaches it
before that core's FLUSH_OPEN, and returns its credit; in the quiet time it
holds back the credits of drops beyond the first 64 of a channel as above, so
that the cores, which keep sending until they see FLUSH, lose few requests.
While no more than five of a bank's tracker entries are free, a request that
would only wait is answered RETRY, so the last entries go to new transactions.
The drain after a core reset, from the load's stop until every request is
answered and the block is idle, has no bound on either revision. Every drain
seen has ended, but a load that keeps as many lines of one set in use as the
set has ways (16) or more drains far longer than one that does not. The
longest seen is 74,058 cycles on the ECO revision (18 cores on 18 lines of one
set, 0.52 requests a cycle a channel, six router places a response channel)
and 60,390 on the base (249 cores on 21 lines of one set, 0.58 requests a
cycle a channel, one router place). Under the load of the testbench's case
``backlog_after_core_reset`` (128 cores on 24 lines, 12 in each of two sets,
0.5 requests a cycle a channel, one router place a response channel), whose
limit is 50,000 cycles, the drain takes 10,137 to 17,721 cycles on the base
and 19,482 to 36,506 on the ECO revision, against 2,057 to 5,034 and 5,225 to
9,352 cycles without a reset (``drain-loads-1``, runs/weaknesses.rst). Until
the acks are in, every RDS and RDX is answered RETRY, EVS is acknowledged
without change, a WB is written to memory as from an unlisted core, and
TRK_STATUS[2] shows the flush. The first access that is served is therefore
the first RDS or RDX after the 256 acks. The epoch bit toggles at a core reset
alone and is cleared by a reset of both domains, and acks and fabric
responses of the other epoch are dropped and counted.

A fabric reset alone holds both halves of the bridge FIFOs in reset until both
sides have seen its release. Meanwhile ``mem_req_valid`` and
``mem_rsp_ready`` stay low and the mesh links keep working. Requests that need
the memory side wait in the tracker. The memory side is reset by the same pin
and must drop every request it took before. A WRITE caught by the reset is sent
again with the same version once the bridge is out of reset, and a caught READ
ends its transaction in error (ERR to the requester). TRK_STATUS[0] is
set. The reset is seen in the first core cycle of the synchronized fabric reset,
and a second pulse before the bridge leaves reset is the same reset.

Scan
----

Scan is full scan in 182 chains, one clock domain to a chain, with at most 390
flops a chain by design and at most 377 in the layout (``checks-14``, ``make
check-floorplan``). ``scan_en`` is the only test control: it selects shift in
every scan flop and holds every clock gate open, and there is no separate test
mode pin. Shift runs on the functional clock pins at 125 MHz.

.. list-table::
   :header-rows: 1

   * - chains (``scan_in``, ``scan_out`` bits)
     - level
     - clock
   * - 0 to 63, 16 a bank
     - ``u_bank0`` to ``u_bank3``
     - ``core_clk``
   * - 64 to 143
     - ``u_tracker``
     - ``core_clk``
   * - 144 to 179
     - top, core domain
     - ``core_clk``
   * - 180, 181
     - top, fabric domain
     - ``fabric_clk``

The counts come from ``rtl/dir_pkg.sv`` through constraints/scan_chains.tcl.
The scan flops (SDFH) have only an inverting output, so data inverts at every
stage, and a synchronizer's first stage is never the last flop of a chain.
Chain order is by placement and is read from the netlist. In shift mode every
port has 3,200 ps of the 8,000 ps period outside, on the clock of its domain.
Every chain shifts in four-state simulation of the finished netlists (``make
scan-shift``, ``checks-14``). No test patterns were generated.

Power
-----

The block has one supply pair, VDD and VSS, and one voltage domain. The tile's
chip grid feeds it at every crossing of an M8 and an M9 strap of the same net,
40 um apart for each net, VDD offset by 20 um from VSS, on the L alone: 133
VDD and 147 VSS feed points, listed in ``power.sources`` of
signoff/aweigh_dir.toml and written by the grid stage to
``build/aweigh_dir/power_sources.toml``. The feed points lie on the supply pins'
M9 shapes, and the chip grid reaches them from above M9.

.. list-table::
   :header-rows: 1

   * - layer
     - in the block
   * - M1, M2
     - cell rails
   * - M2 to M6
     - signal routing of the partitions and of the top around them; M5 straps
       0.12 um every 2.7 um, M6 straps 0.288 um every 5.4 um (the partitions'
       supply pins)
   * - M7
     - the top's signal routing, the only layer on which it crosses a
       partition, and straps 0.544 um every 10.8 um over the whole L, joined
       to the partitions' M6 pins
   * - M8, M9
     - straps 1.6 um wide, each net every 8 um (five a net between feed
       points); no signal
   * - Pad
     - nothing; left to the tile over the block

Every layer up to M9 inside the outline belongs to the block. The tile routes
no signal over it, and its abstract obstructs M1 to M9 over the L and leaves
Pad free.

.. list-table::
   :header-rows: 1

   * - static drop
     - limit
     - VDD
     - VSS
     - run
   * - top, sign-off's model (each partition's current from the middle of its
       pin straps)
     - 2.5%
     - 3.43%
     - 3.41%
     - ``signoff-top-2`` (open, a tool row)
   * - top, our solver with each partition's current along its pin straps
     - 2.5%
     - 2.33%
     - 1.27%
     - ``make check-ir-spread`` on ``signoff-top-2``'s power
   * - bank, of its 0.5% share
     - 0.5%
     - 0.38% on the worse net
     -
     - ``signoff-bank-4``
   * - tracker, of its 0.5% share
     - 0.5%
     - 0.32%
     - 0.31%
     - ``signoff-tracker-6``

Clock-domain crossings
----------------------

Every crossing is inside the bridge (rtl/top_bridge.sv), and none reaches a
port. Fabric requests go from the tracker to the memory side through an
asynchronous FIFO of four 83-bit words (flit bits [95:13]), and fabric
responses come back through another of four 84-bit words (bits [95:12]). Each
FIFO (rtl/top_async_fifo.sv) passes 3-bit Gray pointers through two-flop
synchronizers, writes its slots through clock gates on the write clock, and
reads a slot only once the synchronized write pointer shows it written. The
resets cross the same way: each pin is synchronized into both domains, and the
two halves of the bridge leave reset only after each has seen the other's.

The SDC bounds every path between the clocks to one core period (952 ps,
clock latency ignored) with no hold check, and the same bound applies from the
reset pins. The FIFOs' Gray pointers, slots and data order are proved by
``make prove-fifo``, which passes on ``route-15`` (``checks-14``), and the
sign-off's crossing check passes with the schemes of signoff/aweigh_dir.toml
(``signoff-top-2``). The top's timing views leave these clock-to-clock bounds
out (the writer warns that a model drops exceptions given with ``-to``). They
bound only paths inside the block, so no arc at the pins should change, but we
have not compared the views' arcs with flat timing.

Revisions
---------

The block is delivered twice. The base is frozen again at a later commit and
rebuilt, and the ECO revision adds two late changes as ECOs on the routed
partitions. Neither change touches a port of the top or a pin of a partition,
and the top is not laid out again: the ECO revision takes the base top with
its own partitions inside, streams the top's GDS again with their layouts and
writes the top's timing views from their views.

.. list-table::
   :header-rows: 1

   * - change
     - level
     - what it changes
   * - A
     - ``dir_bank``
     - Victim choice takes the pseudo-LRU way among the unchained candidates,
       or among all candidates when every one is chained. A way is chained
       when its line has more than one entry in the set, and the replacement
       word holds one chained flag a way.
   * - B
     - ``dir_tracker``
     - TRK_STATUS[1] becomes a sticky RW1C bit, set by an ack of the current
       epoch that names a transaction number with no open transaction that
       sent invalidations. In the base it reads 0.

``make handoff REVISION=eco`` takes each partition's finished ECO database from
``ECO_DATABASE_dir_bank`` and ``ECO_DATABASE_dir_tracker`` (the top's from
``ECO_DATABASE_aweigh_dir``, the base top by default), and fails when any pin
or outline of a partition's abstract differs from the base (``make
pin-table`` writes the same comparison into doc/partition_pins.rst).

Open items
----------

- The block is not signed off at every level on the mended RTL; the README
  gives each level's last run. The tracker's four timing audits need about
  eight hours on its ports and are 'tool:' rows in signoff/pending. The bank's
  die area (22,516 um2, goal 21,900) and the tracker's die area (38,029 um2,
  goal 35,000) are open.
- RETRY keeps no bound, and nor does the drain after a core reset: the longest
  seen is 74,058 cycles on the ECO revision and 60,390 on the base, under
  loads that keep 16 or more lines of one set in use (Clocks and resets).
- The ``route-11`` top differs from the later builds with the same inputs,
  and the cause is not found (runs/late_layout.rst).
- The drc check of every run covers a sample of a fifth of the die's windows.
- Neither late change has a whole sign-off run on the mended base, change A
  misses setup at SS by 27.3 ps there, and the ECO revision has no flat timing
  with its partitions' views.
- Each corner's SPEF comes from the kit's single extraction model, and the top's
  abstract is a rectangle in size (see Deliverables and Outline).
- No test patterns were generated, and the chains' order is only in the
  netlist.
