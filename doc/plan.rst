Aweigh-DIR plan
===============

Aweigh-DIR is one slice of the segmented sparse coherence directory of a
256-core server processor. The chip groups its cores into 16 segments of 16 and
has 64 slices, one for each four-core tile. A slice tracks 8,192 directory
entries in four banks of 16 ways by 128 sets, keeps up to 64 open transactions,
sends segment-multicast invalidations into the mesh and orders its reads and
writes to the memory side. We harden it in ASAP7 at 1.05 GHz as three levels.

The contract at the ports, the flit formats, the protocol and the registers are
in doc/interface.rst. This note covers the structure, the clocks, the pipeline,
the floorplan and the budgets that the implementation is held to.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - memories
     - own cells, estimate
   * - ``aweigh_dir`` (top)
     - one
     - none
     - 30,000
   * - ``dir_bank``
     - ``u_bank0`` to ``u_bank3``
     - 16 way SRAMs and one replacement SRAM (``fakeram7_128x64``)
     - 56,000
   * - ``dir_tracker``
     - ``u_tracker``
     - two payload SRAMs (``fakeregfile_64x64``, two-port)
     - 50,000

That gives 70 SRAM macros. The bank keeps one layout for all four copies,
placed R0 or mirrored about the x axis (MX), never rotated. Every SRAM sits
behind a wrapper (``sram_128x64``, ``sram_64x64_2p``), every clock gate behind
``clock_gate`` (the kit's ICG with its SE pin on ``scan_en``) and every
synchronizer behind ``sync_cell``. The kit ships no simulation model that
matches the SRAM views, so the project keeps its own in models/.

The bank's way count ``WAYS`` (``dir_pkg``) is 16 as planned. The requirements
accept 6 to 16, and the value is set from the first synthesis; see "Sizes from
the first synthesis" below.

Sizes from the first synthesis
------------------------------

The first synthesis (runs/first_synthesis.rst) gave the bank 37,122 cells with
16 ways, a third under its estimate of 56,000. Sixteen is the most ways the
requirements accept, so ``WAYS`` stays 16 and the planned size of the bank is
corrected to about 37,000 cells (45,000 after placement and repair). The
tracker came to 94,273 cells, nearly twice its estimate, because its 64
invalidation sets (16,384 flops), its four message queues, the ack counters
and the entry state hold 29,536 flops. Its planned size is corrected to about
95,000 cells. The top's own logic came to 39,739 cells, with 11,658 flops in
the ingress buffers, egress queues, hub registers and bridge FIFOs, so its
planned size is corrected to about 40,000 cells. The slice then has about
290,000 synthesized cells and 70 SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - first synthesis
     - corrected plan
   * - ``dir_bank`` (each)
     - 56,000
     - 37,122
     - 37,000
   * - ``dir_tracker``
     - 50,000
     - 94,273
     - 95,000
   * - ``aweigh_dir`` (own)
     - 30,000
     - 39,739
     - 40,000

Addresses and the entry
-----------------------

We assume 48-bit physical addresses and 64-byte lines, so a line address has 42
bits. Bits [5:0] choose the slice, [7:6] the bank, [14:8] the set, and [41:15]
are the 27-bit tag.

A directory entry is one 64-bit SRAM word: 57 data bits and 7 check bits of a
SEC-DED code.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [26:0]
     - tag
   * - [29:27]
     - state: 0 invalid, 1 shared, 2 owned, 4 busy (new), 5 busy (shared),
       6 busy (owned)
   * - [33:30]
     - segment
   * - [49:34]
     - presence of the segment's 16 cores
   * - [50]
     - link valid
   * - [54:51]
     - way of the line's next entry
   * - [56:55]
     - free, written as zero
   * - [63:57]
     - check bits

A line shared across segments keeps one entry for each segment, all in its set,
each with the full tag, linked in ascending way order. Tag match finds every
entry of a line in one read, so the links serve as a check and as the chained
flags of victim choice, not as a walk. The replacement word of a set holds the
pseudo-LRU tree (15 bits) and one chained flag for each way under the same
code.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup / hold uncertainty
   * - core
     - ``core_clk``
     - 952 ps (1.05 GHz)
     - 30 / 8 ps
   * - fabric
     - ``fabric_clk``
     - 1,250 ps (800 MHz), asynchronous to core
     - 40 / 8 ps
   * - scan shift, both ports
     - as above
     - 8,000 ps (125 MHz)
     - as above

The modes are ``func`` and ``shift``. Timing is signed off at SS (0.63 V,
100 C) with 5% OCV, and hold also at FF. The SRAM views are typical only, so
they get a 10% derate, and every figure that rests on them is an estimate.

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each
domain samples its own reset through a two-stage ``sync_cell`` and resets every
other flop synchronously from it, because the ASAP7 scan flop has no reset pin.
The partitions take the synchronized core reset on their ``core_rst_n`` port and
register it before fan-out. What a reset of either domain alone does is
specified in doc/interface.rst (section Resets): the sweep, the credits, the
epoch, the flush and the fabric bridge's joint reset.

Scan is full scan in chains of at most 400 flops, one clock domain to a chain,
stitched by location after placement. Each level's chains stop at 390 flops so
that the flops of a late change can join them. ``scan_en`` gets a buffer tree.
The top's ``scan_in`` and ``scan_out`` are 182 bits: 16 chains for each bank, 80
for the tracker, 36 for the top's core domain and 2 for its fabric domain, in
that order. The counts come from synthesis (5,030 flops in a bank, 29,930 in
the tracker and 13,517 in the top) with room for the late changes, and every
script reads them from ``dir_pkg``.

Pipeline
--------

A bank takes a pass every two cycles: a read of all ways and the replacement
word, then one write of all touched ways five cycles after the read. The write
slot falls on even offsets from the pass's input register and the reads on odd
ones, so a single-port SRAM serves both.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 1
     - ingress
     - flit registered at the port
   * - 2
     - ingress
     - virtual queue for its bank, bank arbitration with the set rule
   * - 3
     - crossbar
     - hub register at the inner corner
   * - 4
     - bank
     - input register beside the pins
   * - 5
     - bank
     - SRAM read
   * - 6
     - bank
     - read data registered beside each macro
   * - 7
     - bank
     - ECC correction and tag match, way by way
   * - 8
     - bank
     - chain merge into the 256-bit sharer view, hit or miss, allocation,
       victim choice, response
   * - 9
     - crossbar
     - hub register
   * - 10
     - egress
     - response flit registered at the port

A hit without contention is answered in ten cycles, one under the target of 11,
so no stage may be added on this path. Cycle 9 of the bank (ECC encoding and
the drive down the spine) ends in the write at cycle 10, which is why the
write comes five cycles after the read. Two younger passes read before that
write, so the crossbar never issues to a bank a pass whose set equals that of
either of the last two passes it issued there. The bank never holds a pass and
has no bypass.

Throughput budget
-----------------

Every pass counts. A request that completes in the bank takes one pass, a
transaction two (its first pass and its final update), and a miss that evicts
three. Four banks give 2.0 passes a cycle. The sustained workload of
doc/interface.rst has 5% transactions, so it needs 1.05 passes a request, and
1.6 requests a cycle need 1.68 passes a cycle, 84% of the banks' capacity. The
set rule and bank collisions take the rest of the margin. A bank's message path
must never cost it a pass, so each bank lane holds five message credits: the
tracker's four-place queue covers one pass every two cycles exactly, and a
one-message relay in the top absorbs the cycles in which the tracker is busy
with another bank. Without the relay the workload reached only 1.52 requests a
cycle (runs/throughput.rst).

Tracker
-------

The tracker holds 64 transactions. Numbers 16b to 16b+14 are bank b's pool and
16b+15 its eviction entry, so an eviction never waits for a pool entry and the
crossbar's count never includes it. Line addresses for matching sit in flops
(a 64 by 42-bit compare), and the payload in the two ``fakeregfile_64x64``
SRAMs, 128 bits a transaction. Each transaction keeps its 256-bit invalidation
set in flops until its flits are sent. The four-channel ack decrement and the
completion detect stay in one cycle.

Partition budgets
-----------------

Every partition port is registered inside, within a few microns of its pin.
The partitions' own constraints give 60% of the period to the outside and 40%
to the inside, so an input or output delay of 571 ps at the partition pins.
The top's paths between a hub register and a partition register then have
381 ps for the wire across the channel, less the clock skew between the levels,
which the top's trunk balances to the partitions' insertion delay.

Power and IR drop
-----------------

The limit of 3% static drop a rail is shared between the levels, because their
drops add: 0.5% inside a partition and 2.5% in the top. The macros are counted
at 2.5 mW for each 128x64 and 2 mW for each 64x64. A bank's 17 macros alone
draw 42.5 mW, about 1.85 W/mm2 over a bank of 23,000 um2, so the top's feeds
are modelled as the chip grid's via stacks no more than about 40 um apart on
each rail, and an IR trial over one bank comes before the floorplan is fixed.

The grid of each partition ends in M5 and M6 straps, and its pins are the M6
straps. The top runs M7 straps over the partitions and M8 and M9 above, fed at
the via stacks, which are sign-off's ``power.sources``. Each rail has five M8
and five M9 straps between via stacks (8 um apart), since with one strap a
stack the banks' current ran up to 20 um along M7 and M8 and the top dropped
over 6% (runs/signoff_pass.rst).

Late changes
------------

Both late changes are functional ECOs on the frozen, routed databases. Change A
makes victim choice prefer unchained lines in each bank's allocation path
(about 80 gates); change B adds a sticky status bit, set by an ack for a
transaction that is not outstanding, in the tracker (about 40 gates and two
flops). So victim choice sits in its own small module with about 100 ps of
slack, the floorplan leaves placement room beside the allocation logic and the
tracker's status register, TRK_STATUS bit 1 is kept free, and the scan chains
leave room for the new flops.

RTL freeze
----------

The RTL is frozen as of commit c519d43, the last change to ``rtl/`` (the
matched writer's answer after a fabric reset, which the bench run
``fabric_reset_resend`` called for). From here on a change to ``rtl/`` needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit message and in its run record. Two such changes followed, both
called for by failing bench runs: the replay of requests that wait for their
bank in arrival order (018b6dc, ``park_order``) and the second send of a fabric
WRITE that a fabric reset catches, which changed the interface (df9eea9,
``wb_err_owner``). The late changes A and B are made as
ECOs on the routed databases and then carried into the RTL, which equivalence
compares with the changed netlists.

Floorplan
---------

The floorplan, its sizes and their derivation are in doc/floorplan.rst. In
short, a bank is 107.1 by 205.2 um at 56% with its SRAMs in two columns facing
a central spine, the tracker is 169.8 by 205.2 um at 55%, and the top is the
L of quadrant side 272.16 um, with banks 0 and 1 mirrored in the north-west
arm, the tracker and banks 2 and 3 along the south edge, and 64.8 um of top
logic under the notch.
