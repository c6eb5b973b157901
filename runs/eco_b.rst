Change B on the frozen tracker
==============================

Change B (``eco/rtl_b.patch``) adds a sticky status bit for an ack that names an entry waiting for
none (``stray_ack_seen``), its clear by bit 1 of a write to the status register (a register of
that data bit, ``access_clear_stray``), and its read path into bit 1 of the configuration answer.
We made it as an ECO on the routed tracker in ``build/dir_tracker/7_finish.odb`` (``route-13``),
read and never remade, with the same generator and layout stage as change A (runs/eco_a.rst).
``make eco-b`` makes the GDS, both proofs of the layout, the count and the scan shift of the ECO
netlist, and ``ECO_B_BASE`` names the base build. The targets are those of change A with
``eco-b`` in place of ``eco-a``, and ``make eco-b-scan-shift`` as well.

The patch
---------

The points of the base against the patched RTL's netlist are the four copies of answer bit 1 in
the configuration queue (``u_config.own_place[1]``, ``[41]``, ``[81]``, ``[121]``) and the two new
registers. Since the new registers have no twin in the base, both comparisons with the base take a
copy of it that holds them, each holding its own value (``--base-plus``), so only their own data
points can differ there.

``eco/change_b.v`` holds the OR of the 64 entries' ``any_hit & !waiting`` (32 OAI22 pairs and an
OR4 tree), the two registers, the clear, and an AND into the inverted net of answer bit 1, whose
four loads it takes over. Both registers are SDFH scan flops on ``clknet_leaf_314_core_clk``, the
leaf of ``u_config.access_clear``, and follow it in its chain (chain 70, 377 to 379 flops).
Synthesis had folded 10 entries' ``waiting`` flags (entries 19, 20, 21, 24, 26, 29, 32, 36, 49, 63)
into other logic, so the new logic builds those from the entries' state and kind registers
(``[fallbacks]`` in ``eco/change_b.toml``), and the generator keeps only the copies it uses.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - taps, tap bits
     - 10, 521
   * - root nets offered, proved, refuted
     - 843, 511, 332 (most of them nets that matched the reset on the patterns)
   * - cells of the patch, of them inverters added by the generator
     - 111, 29
   * - new registers
     - ``u_config.access_clear_stray$_DFF_P_``, ``u_config.stray_ack_seen$_SDFFE_PP0P_``
   * - base pins moved
     - 5 (four loads of answer bit 1, the chain's next scan input)
   * - points checked on the patterns
     - 30,962, all equal to the new netlist

``make eco-b-patch-faults`` drops the reset from the sticky bit in a copy of the new logic, and
the generator stops: ``the patched base differs from the new netlist at 1 of 30962 points, such
as u_config.stray_ack_seen$_SDFFE_PP0P_/D``.

Layout, count and scan
----------------------

.. code-block:: text

   eco: 111 cells added
   routed: 321 nets changed, 209 of them had wires, 0 markers
   incremental: slow hold worst slack -59.486755
   incremental: fast hold worst slack -37.177062
   round: 1 repaired 6 nets, 0 markers
   finish: 0 markers in DRC
   finish: slow setup full 26.7 ps, incremental 26.6 ps, apart 0.1 ps
   finish: slow hold full 11.1 ps, incremental 11.1 ps, apart 0.0 ps
   finish: fast setup full 202.8 ps, incremental 202.9 ps, apart -0.1 ps
   finish: fast hold full 7.6 ps, incremental 7.6 ps, apart 0.0 ps
   count: 116 added, 0 removed, 0 resized, 0 moved, 0 moved in all
   count: new sink u_config.access_clear_stray$_DFF_P_/CLK on the clock net clknet_leaf_314_core_clk
   count: new sink u_config.stray_ack_seen$_SDFFE_PP0P_/CLK on the clock net clknet_leaf_314_core_clk
   PASS count: 116 added, 0 moved, 2360 clock nets and 1828 pins kept, 2 new clock sinks
   PASS dir_tracker: 80 chains of 328 to 379 flops, 30113 flops, 822 shift cycles; 5.53 s

The GDS of this layout has sha256 343d899aea311818.

The new scan links missed hold after the first route, and the repair's 5 hold buffers on the
changed nets closed it. The layout stage took 84 s.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``route-13``)
     - ``eco-b-1``
   * - setup SS, hold SS (ps)
     - +26.6, +11.1
     - +26.7, +11.1
   * - setup FF, hold FF (ps)
     - +202.9, +7.6
     - +202.8, +7.6
   * - design area (um2), utilization
     - 21,275, 64%
     - 21,287, 64%
   * - cells added, moved in all
     -
     - 116, 0

The base's figures are its finish stage's own. The fast corner's hold of +7.6 ps is under the
10 ps that the project keeps for flat timing, as in the base.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - netlist
     - against
     - verdict
   * - patch, unplaced (``make eco-b-patch-eq``)
     - patched RTL
     - EQUIVALENT (exit 0)
   * - patch, unplaced (``make eco-b-patch-base-eq``)
     - base with the new registers
     - differs at exactly the 6 points of ``eco-b-points``, none undecided
   * - ECO layout (``make eco-b-eq``)
     - patched RTL
     - EQUIVALENT (exit 0)
   * - ECO layout (``make eco-b-base-eq``)
     - base with the new registers
     - differs at exactly the 6 points, none undecided

``make eco-b-count-faults`` caught every case (517 added, 801 moved, the clock gate
``g_bank[0].u_queue.g_place[0].u_place_gate.u_icg`` moved, pin ``ack_flit[0]`` moved, macro
``u_payload.u_data_word.u_macro`` moved).

Open
----

- No sign-off run, no partition views and no top GDS were made for the ECO revision.
  ``signoff/dir_tracker_eco.toml`` and ``signoff/aweigh_dir_eco.toml`` were read by
  ``signoff validate`` only. The top's configuration points at partition views and a top GDS
  (``build/eco_top/``) that no make target writes yet.
- The shift bench ran on the ECO netlist without delays, so it checks the chain's connections and
  polarity, not its shift timing. The shift mode's hold is left to the sign-off's slack check.

On the mended base of ``route-23``
----------------------------------

In the mended tracker entry 39's ack match (``any_hit[39]``) has no base net,
so the new logic forms it from the entry's four channel hit registers (a new
tap of ``u_acks.hit``), beside the ten waiting flags that it already built.
Run ``eco-b-8`` (4e9ccce) on the tracker of ``route-23``: 11 tap bits fall back
on the new logic, the generator's check and both proofs pass (the patch and
the layout equal the patched RTL and differ from the base at the 6 points of
the change), the count passes, and setup is +5.7 ps at SS, hold +12.4 ps at SS
and +7.1 ps at FF with full extraction.

On the mended base of ``route-26``
----------------------------------

Run ``eco-b-10`` (228c204) on the tracker of ``route-26``, whose control logic
changed again with the mends of the EVDONE deferral. The generator offered
1,089 root nets for 777 tap bits, proved 773 and refuted 316, and four tap bits
(``waiting[63]``, ``[62]``, ``[56]`` and ``[52]``) fall back on the new logic.
The patch adds 75 cells, chain 75 takes the two new registers, and the scan
shift passes through them (80 chains of 324 to 382 flops). Both proofs pass,
the layout differs from the base at the 6 points of the change, and the count
passes (83 added, nothing moved, two new clock sinks). With full extraction
setup is +6.1 ps at SS, hold +9.5 ps at SS and +4.8 ps at FF.
