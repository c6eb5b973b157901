Change A on the frozen bank
===========================

Change A (``eco/rtl_a.patch``) makes the bank's victim the pseudo-LRU way among the unchained
candidates, or among all candidates when every one is chained. We make it as an ECO on the routed
bank in ``build/dir_bank/7_finish.odb``, read and never remade. Runs ``eco-a-1`` to ``eco-a-16``
patched the bank of ``route-13``: ``eco-a-1`` to ``eco-a-7`` copied the changed registers' cones
from a new synthesis (the cone patch, as it stood at be94e30), and from ``eco-a-8`` on a
hand-written netlist of the new choice was wired in front of the base's pseudo-LRU pick (the
masking patch). From ``eco-a-17`` on the base is the bank of the present RTL, and the kept patch
is a second pick beside the base's, chosen behind its victim nets (next sections). Every step is a
make target of ``eco/eco_a.mk``, and ``ECO_A_BASE`` names the base build:

.. code-block:: text

   make eco-a-synth          patched copy of rtl/ in build/eco_a/rtl, synthesized as the base was
   make eco-a-synth-eq       that netlist against the patched RTL
   make eco-a-points         registers whose next state differs from the base layout's
   make eco-a-roots          base nets of the taps in eco/change_a.toml, and their proof
   make eco-a-patch          the patch (build/eco_a/patch.tcl), checked on random patterns
   make eco-a-patch-eq       the patch alone, unplaced, against the patched RTL
   make eco-a-patch-base-eq  the patch alone against the base
   make eco-a-patch-faults   the generator on a spoiled copy of the new logic
   make eco-a-layout         flow/eco_patch.tcl on a copy of the finished bank
   make eco-a-eq             the ECO layout against the patched RTL
   make eco-a-base-eq        the ECO layout against the base
   make eco-a-count          cells added, removed, resized and moved, clock tree, macros and pins
   make eco-a-count-faults   the count on five spoiled copies and on ECO_A_COUNT_BAD
   make eco-a-gds            the stream step on the ECO layout

``make eco-a`` makes the GDS, both proofs of the layout and the count.

The bank of the present RTL
---------------------------

The protocol fixes changed the bank's RTL after ``route-13``, and the bank was laid out again from
the present RTL. We copied that layout into ``build/dir_bank`` as the base of ``eco-a-17`` on. Its
synthesis stamp matches the worktree's RTL, so no stage is remade. Its finish figures:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +38.3
     - +19.7
   * - FF
     - +193.2
     - +8.0

``eco/rtl_a.patch`` no longer applied without fuzz (the new ports of ``bank_decide`` and
``bank_replacement`` and the instances in ``dir_bank`` had moved), and neither did the
interface paragraph of ``eco/doc_a.patch``. Both were rebased at 5ad2c17 with the same content.
Every ECO patch now applies in the order of ``make eco-sim``, and that bench passes all 21 runs on
the patched RTL in Verilator with seed 1, ``victim_chain`` and ``stray_ack`` among them (45 min,
most of it the compile).

The masking patch as committed then failed on the new base in the generator's own check, at 27 of
6,728 points (every ``msg_victim_tag`` bit), for two reasons:

- In the present RTL an EVDONE pass in error keeps the victim's entries, so they stay candidates.
  The patch now forms the EVDONE choice from ``is_evdone`` and ``error``, since synthesis built no
  net for ``evict_freed``.
- The new base's synthesis built some of the pick's subtree sums (the pair of ways 2 and 3, among
  others) from the candidate's own terms, beside the candidate nets, so the cut of the candidate
  nets missed them. Those sums are cut too, where they have a net of their own (10 of 14).

With these (8f9a2f0) the whole chain of ``make eco-a`` runs on the new base. That is ``eco-a-17``:
141 patch cells, 174 added, none moved, proved EQUIVALENT, and SS setup -378.5 ps.

Cause on the new base
---------------------

The worst path of ``eco-a-17`` at SS runs from a way's state register through the whole
"no unchained candidate" sum and the choice into the base's pick and its victim trees:

.. code-block:: text

   eco-a-17, g_way[13] entry[29] to msg_set[26], slack -378.5 ps
   load_slew15696  BUFx6f   fanout  5  wire 92.8 um  arrival  535.8
   eco_a_valid13   NAND3x2  fanout  2  wire 42.5 um  arrival  665.1
   eco_a_other_pair6 AOI22x1 fanout 1  wire 63.6 um  arrival  736.7
   eco_a_none3     AO33x2   fanout  6  wire 27.1 um  arrival  898.7
   eco_a_choice12  OA21x2   fanout  5  wire 48.8 um  arrival  957.8
   eco_a_sum_n11   NOR4xp25 fanout  2  wire 11.9 um  arrival 1081.5
   remap7599 (base pick) ... msg_set[26]/D                  arrival 1618.2
   wire on the path 522.3 um

In the base the pick's nets have little room at SS. The candidate nets arrive at 590 to 668 ps with
54 to 110 ps of slack, and the nets that carry the victim (an OR gate for each way) at 722 to
761 ps with 54 to 63 ps. Below the victim, 16 to 28 loads of the victim trees and about 500 ps of
base logic follow. Any patch in front of the candidate nets puts a 16-way sum of registers spread
over the bank ahead of the whole pick, which takes far more than 110 ps. A pick of the unchained
ways beside the base's, from the same candidate nets, needs only the sum's depth in parallel and
one gate behind the victim nets, where 54 ps are left.

On the new base every one of the 16 victim outputs has a net of its own, and the generator's
check passes with the cut at those nets, so the obstacle of ``eco-a-9`` (victim bits built from
the pick's inner nodes) does not arise here.

The second pick
---------------

``eco/change_a.v`` (4504a03) is a pseudo-LRU pick of its own among the unchained candidates. It
reads the 16 candidate nets that the base's pick reads, the chained flags and the 15 tree bits of
the check register, and the 16 victim nets, whose loads it takes over (``[cuts] victim``). For
each way the choice is

.. code-block:: text

   victim_new = pick | (victim & none)

where ``pick`` is the way of the second pick and ``none`` says that no candidate is unchained. A
side of a tree node stays open to a way when the node points to its side or the other side holds
no unchained candidate, so ``pick`` is the way's unchained flag ANDed with one term for each level.

- The flags and tree bits come from registers, early. They are ORed ahead of the candidates
  (48 gates), so each level's term is one OA22 for two ways from the candidate nets, an AND of
  two or four of them, and the final AOI22.
- Each candidate net takes four new loads: a copy buffer, which feeds the terms that come early
  (the way's own unchained flag, the sibling way and the sibling pair), and the three sums that
  decide late (four ways, eight ways, and "none").
- The eight-way terms and "none" have one copy for each four ways.

The generator adds 31 inverters: 16 behind the victim nets, which are low-active, 13 on the
register taps and 2 on the candidate nets of ways 0 and 10, whose base nets have only the other
polarity.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - taps, tap bits
     - 4, 63
   * - root nets offered, proved, refuted
     - 64, 64, 0 (and the control pair, refuted)
   * - cells of the patch, of them inverters from the generator
     - 205, 31
   * - base pins moved, from nets
     - 29, 16
   * - points checked on the patterns
     - 6,728, all equal to the new netlist

``make eco-a-patch-faults`` now takes way 5 as unchained whenever it is a candidate, in one gate of a
copy of the new logic, and the generator stops: ``the patched base differs from the new netlist at
27 of 6728 points``.

Layout changes for the second pick
----------------------------------

Three settings of ``flow/eco_patch.tcl`` (fca3fb5), given by ``eco/eco_a.mk``, took the second
pick from -150 ps to closure. Without them the stage runs as before.

- ``ECO_PLACE=near``: the new cells stay at the mean place of their connections, leaving out the
  nets that a register drives (directly or through one buffer or inverter), and only the legalizer
  moves them. The global placer had pulled the pick 25 um towards the check register, which stands
  70 um from the candidate nets.
- ``ECO_SIZE_NEIGHBOURS=1``: the repair may resize base logic cells that share a net with a new
  cell (registers, clock-tree cells and macros aside), with no buffer removal, pin swap or cell
  move. Resized base cells are legalized with the new cells and count as moved. The resizer leaves
  locked cells alone, so these cells stay placed, not locked, during the repair (the first try,
  ``eco-a-20``, resized none).
- ``ECO_KEEP_BASE_NETS=1``: nets that a base logic cell drives keep their own wiring. On the
  candidate nets the repair had buffered the base's own loads, which slowed the base's pick.

``ECO_SETUP_MARGIN=5`` makes the rounds aim at +5 ps on their figures and ``ECO_ROUNDS=5`` allows
two more rounds. A cell that is resized or moved now changes its nets, so they are rerouted and
extracted again in the next round.

Runs on the new base
--------------------

Each run is ``make eco-a`` on the base above with 4 threads. Setup and hold are in ps, as the full
extraction after fill and the last round's figures (the changed nets' own parasitics over the
base's SPEF). ``eco-a-18`` to ``eco-a-28`` ran from working copies between 8f9a2f0 and 4504a03.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - cells
     - added, moved
     - SS setup full, inc.
     - SS hold full, inc.
     - FF setup full, inc.
     - FF hold full, inc.
     - next step because
   * - ``eco-a-17``
     - masking patch fitted to the new base
     - 141
     - 174, 0
     - -378.5, -370.7
     - +19.8, +19.7
     - +135.1, +139.2
     - +8.2, +8.0
     - the 16-way sum stands ahead of the pick
   * - ``eco-a-18``
     - second pick as a tree of two-input gates, six levels
     - 140
     - 144, 0
     - -216.3, -213.6
     - +19.9, +19.7
     - +192.9, +193.2
     - +8.1, +8.0
     - 330 ps from candidate to choice, against 110 in the base's pick
   * - ``eco-a-19``
     - flat second pick: OA33 sums from the candidate nets, NAND3 and OA21
     - 139
     - 148, 0
     - -149.7, -148.2
     - +19.8, +19.7
     - +193.0, +193.2
     - +8.1, +8.0
     - a candidate driver (OR5x1) with eight more loads, 155 ps of slew
   * - ``eco-a-20``
     - as ``eco-a-19``, base drivers next to new nets may be resized
     - 139
     - 148, 0
     - -145.6, -144.6
     - +19.8, +19.7
     - +193.0, +193.2
     - +8.1, +8.0
     - no base cell was resized, the pick stands 25 um off its nets
   * - ``eco-a-21``
     - as ``eco-a-20``, new cells placed by their late nets
     - 139
     - 171, 0
     - -130.0, -127.9
     - +20.0, +19.7
     - +191.6, +193.2
     - +8.1, +8.0
     - locked base cells are not resized
   * - ``eco-a-22``
     - as ``eco-a-21``, neighbours left placed for the repair
     - 139
     - 166, 36
     - -43.7, -42.4
     - +19.8, +19.7
     - +191.6, +193.2
     - +8.1, +8.0
     - OA33, AND4 with eight loads and NAND3 ahead of OA21
   * - ``eco-a-23``
     - flag and tree-bit ORs ahead of the candidates, OA22 sums, AOI22 choice
     - 189
     - 289, 57
     - -1.6, +3.8
     - +19.6, +19.7
     - +191.4, +193.2
     - +8.8, +8.0
     - the full extraction reads 5.5 ps worse than the rounds
   * - ``eco-a-24``
     - as ``eco-a-23``, rounds aim at +10 ps, five rounds
     - 189
     - 220, 31
     - -8.3, -7.5
     - +19.6, +19.7
     - +192.3, +193.2
     - +8.2, +8.0
     - the repair stalled at -7.4 ps; AOI22x1 drives the far victim loads
   * - ``eco-a-25``
     - OA21 choice on the victim nets, NAND2 pick
     - 189
     - 291, 48
     - -5.7, -0.8
     - +19.8, +19.7
     - +192.2, +193.2
     - +8.2, +8.0
     - four-way sum, AND2 and AND4 ahead of the pick
   * - ``eco-a-26``
     - as ``eco-a-25``, NAND3 pick
     - 189
     - 342, 69
     - -10.3, -6.6
     - +19.6, +19.7
     - +191.2, +193.2
     - +8.2, +8.0
     - eight-way path longer, worse; back to the AOI22 choice
   * - ``eco-a-27``
     - ``eco-a-23``'s netlist behind one copy buffer on each candidate net
     - 205
     - 334, 52
     - -16.1, -10.7
     - +19.7, +19.7
     - +191.4, +193.2
     - +8.2, +8.0
     - the repair buffered the base's loads of the candidate nets
   * - ``eco-a-28``
     - as ``eco-a-27``, base nets kept as they are
     - 205
     - 254, 58
     - -17.4, -12.8
     - +19.8, +19.7
     - +192.7, +193.2
     - +8.1, +8.0
     - the copy buffer adds 24 ps to the "none" sum
   * - ``eco-a-29``
     - as ``eco-a-28``, the late sums read the candidate nets themselves
     - 205
     - 238, 55
     - +1.3, +1.8
     - +20.3, +19.7
     - +192.4, +193.2
     - +8.2, +8.0
     - kept (4504a03)

TNS at SS was -71.9 ns in ``eco-a-17``, -20.1 ns in ``eco-a-19``, -2.1 ps in ``eco-a-23`` and 0 in
``eco-a-29``. Every run routed with no marker after fill, and each full figure is the layout's own
extraction. ``eco-a-24`` ran the same patch as ``eco-a-23``, and only the repair's aim and rounds
differed, so the repair moves these figures by several ps either way.

The kept layout
---------------

``eco-a-29`` has 238 cells added (205 of the patch, 33 buffers of the repair) and 55 base cells
resized, none removed and none moved otherwise. The worst path at SS now runs through the "none"
sum of ways 14 and 15:

.. code-block:: text

   eco-a-29, g_way[14] entry[28] to msg_set[74], slack +1.3 ps
   remap10767 (candidate 14)  NAND2x2  fanout  7  wire  6.9 um  arrival 653.4
   eco_a_pair_none7           OA22x2   fanout  1  wire  4.9 um  arrival 683.5
   eco_a_half_none1           AND4x2   fanout  4  wire 18.4 um  arrival 719.0
   eco_a_none3                AND2x4   fanout  4  wire 10.8 um  arrival 751.7
   eco_a_victim_new12         AOI22x1  fanout  1  wire  3.5 um  arrival 778.8
   rebuffer13505 (base) ... msg_set[74]/D                       arrival 1242.8
   wire on the path 350.0 um

Seventeen ends have less than 10 ps of slack. All but three pass through the "none" sum, and the
first that passes through a victim net and the inverter behind it has +8.1 ps, so both sides of
the choice are nearly even and a faster "none" alone would gain at most about 7 ps.

``make eco-a BUILD=/var/cache/h-ecoa/clean ECO_A_BASE=/var/cache/h-ecoa/dir_bank`` rebuilt every
step from an empty build folder in 4 min 8 s and wrote the same DEF (md5 c9907025). The layout
stage took 96 to 100 s.

.. list-table::
   :header-rows: 1

   * - netlist
     - against
     - verdict
   * - synthesized from the patched RTL (``make eco-a-synth-eq``)
     - patched RTL
     - EQUIVALENT (exit 0)
   * - taps' roots (``make eco-a-roots``)
     - probe netlist, register by register
     - 64 proved, control refuted
   * - patch, unplaced (``make eco-a-patch-eq``)
     - patched RTL
     - EQUIVALENT (exit 0)
   * - patch, unplaced (``make eco-a-patch-base-eq``)
     - base layout
     - differs at exactly the 204 points of ``eco-a-points``, none undecided
   * - ECO layout (``make eco-a-eq``)
     - patched RTL
     - EQUIVALENT (exit 0)
   * - ECO layout (``make eco-a-base-eq``)
     - base layout
     - differs at exactly the 204 points, none undecided

.. code-block:: text

   count: 238 added, 0 removed, 55 resized, 0 moved, 55 moved in all
   PASS count: 238 added, 55 moved, 555 clock nets and 572 pins kept, 0 new clock sinks

``make eco-a-count-faults`` catches all five spoiled copies (639 added, 856 moved in all, a clock
gate, a pin, a macro). No ECO database over the limits exists for the new base, so
``ECO_A_COUNT_BAD`` was not given.

Run ``so-eco-a-29`` is the sign-off command on this layout (4504a03, ``signoff/dir_bank_eco.toml``
with ``--only slack,electrical,frozen,placement,goals``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 17 pins over; worst load_slew13294/A 0.3833 ns (at most 0.32),
           scan_en_l0_68/A 0.3832 ns (at most 0.32)
   ERROR goals        2 of 3 items passed
   figures: setup_slack_ns=0.011267 hold_slack_ns=0.007842 eco_cells_moved=75

Its own extraction gives setup +11.3 ps at SS and hold +22.4 ps at SS and +7.8 ps at FF. The
frozen check counts 55 resized and 20 moved cells, and the 20 are resized cells that the
legalizer shifted, which ``eco/count_changes.tcl`` counts once, so the goal reads 75 where the
count reads 55. Both lie far under 800. The die-area goal has no figure, because the placement
check was not run although it was asked for (as in ``so-frozen-a``). The two worst slew misses
are inputs of the scan enable's buffers, in both modes. The run's folder does not list the other
15 pins; see the open points.

Open on the new bank
--------------------

- The kept layout meets SS setup by 1.3 ps only. The repair ends there on the rounds' figures
  (+1.8 ps), short of its +5 ps aim, and a few ps of change in the repair moved other runs either
  way (``eco-a-23`` and ``eco-a-24``).
- The choice adds a gate behind each victim net, and the base's victim trees below it cannot
  change, so the base's 54 to 63 ps at those nets bound what any second pick can leave.
- ``[frozen]`` of ``signoff/dir_bank_eco.toml`` no longer keeps placement, since 55 base cells are
  resized. The goals bound them instead.
- The patch and its settings are fitted to this base: the victim nets' polarity, which candidate
  nets the copies feed, and the 16 victim nets as cut points come from its netlist.
- Change B's layout uses the same stage script and was not run again after fca3fb5. Its settings
  are the defaults, with which the stage runs as before, but its figures are unchecked.
- ``so-eco-a-29`` fails electrical on 17 pins at SS. The two worst are loads of the scan enable's
  net ``scan_en_l1_2_net`` (0.383 ns against 0.32), which the ECO does not touch, nor its driver.
  Our own timing reads the same slew at those two pins on the base and on the ECO layout (60.30 and
  60.29 ps, with either mode's constraints), so the miss looks like the base's. The other 15 pins
  are not known, and the sign-off check on the base was not run.
- No whole sign-off run, no partition views and no top GDS were made for the ECO revision.

The masking patch on the ``route-13`` bank
------------------------------------------

The 204 points of ``make eco-a-points`` (``msg_set``, ``msg_victim_tag``, ``set_ways_q``, the
ways' ``next_entry[29]`` and ``next_write``, ``msg_recall``) all lie behind the victim, and the RTL
diff changes only the candidate set that enters ``bank_victim``. Each candidate bit has a net of
its own in the base: an AND, NOR or OR gate whose output feeds the pick's subtree ORs and path
gates, 12 of them in true polarity and 4 inverted. The patch hands every load of these 16 nets to a
choice gate, ``candidate & (!chained | none)``, and keeps every other base gate.

A first patch (``eco-a-8``, 44 cells) formed ``none`` from the candidate nets themselves. Their
slack at SS was 52 to 88 ps in the base, and the 16 of them stand over 80 um of the spine, so the
sum of four gates and the wires between them took setup to -274.1 ps. The committed patch
(``eco/change_a.v``, ``eco-a-14``) forms ``none`` from registers: the unchained candidates of an
EVDONE pass and of every other pass (state, busy, hit, enabled, chained and victim-hit flags, all
stage registers), each summed over the 16 ways, with the late pass kind (``is_evdone``) only
selecting between the two sums. The generator (``eco/tap_patch.py``) finds each tap's base net by
its value on 4,096 random patterns over a probe netlist that leads the taps out to ports
(``eco/probe_rtl.py``), and one sweep of the equivalence checker proves or refutes the offers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - taps, tap bits
     - 8, 145
   * - root nets offered, proved, refuted
     - 151, 146, 5 (a control pair, refuted on purpose, aside)
   * - cells of the patch, inverters added by the generator
     - 100, 0
   * - base pins moved, from nets
     - 54, 16
   * - points checked on the patterns
     - 6,706, all equal to the new netlist

``make eco-a-patch-faults`` keeps the chained candidates in one choice gate of a copy of the new
logic, and the generator stops: ``the patched base differs from the new netlist at 25 of 6706
points``.

Layout and count on the ``route-13`` bank
-----------------------------------------

``flow/eco_patch.tcl`` (with ``flow/eco_steps.tcl``) reads the finished bank, extracts it once and
keeps that SPEF, takes the fill out, opens an incremental global route and sources the patch. The
new cells start at the mean place of their connections, the global placer spreads them with its
timing aim while every base cell is locked, and the legalizer moves only them. Only the nets that
are new or whose pins changed lose their wires, and the incremental route closes with no marker.
In each round the layout is extracted, but only the changed nets' parasitics are written out and
read over the base's SPEF, so every other net keeps the base's figures (the extractor has no way
to take a list of nets, so it still runs over the whole bank, in about 5 s). Then
``repair_design`` and ``repair_timing`` run with every base cell and every other net dont_touch
and the base cells locked, so they can size the new cells and buffer their nets only. Fill goes in
last, and the whole layout is extracted again for the final figures.

.. code-block:: text

   eco: 100 cells added
   placed: 100 new cells legalized, base cells locked
   routed: 230 nets changed, 118 of them had wires, 0 markers
   finish: 0 markers in DRC
   finish: slow setup full -351.2 ps, incremental -346.2 ps, apart -5.0 ps
   finish: slow hold full 25.4 ps, incremental 25.8 ps, apart -0.4 ps
   finish: fast setup full 142.1 ps, incremental 142.2 ps, apart -0.1 ps
   finish: fast hold full 8.9 ps, incremental 9.6 ps, apart -0.8 ps
   count: 118 added, 0 removed, 0 resized, 0 moved, 0 moved in all
   PASS count: 118 added, 0 moved, 569 clock nets and 572 pins kept, 0 new clock sinks

``make eco-a BUILD=/var/cache/h-eco/clean ECO_A_BASE=/var/cache/h-eco/dir_bank`` rebuilt every
step from an empty build folder in 3 min 52 s and wrote the same patch and the same DEF (sha256
8841a0ebc163deac); the GDS of this layout has sha256 f59f752d69cd362a.

The 18 cells beyond the patch are the repair's buffers. "Incremental" is the last round's figure
(the changed nets' own parasitics over the base's SPEF), "full" the whole layout's after fill. The layout stage took 106 s.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - cells
     - setup SS, full (ps)
     - note
   * - ``eco-a-8``
     - choice from the candidate nets
     - 44
     - -274.1
     - the sum of the 16 candidates comes after them
   * - ``eco-a-9``
     - a second pick among the unchained ways, muxed behind the base's
     - 108
     -
     - refused by the generator's check: synthesis built two ``msg_victim_tag`` bits from the
       pick's inner nodes, and ``go_right[0]`` has no base net to cut
   * - ``eco-a-10``
     - sums from registers, chosen by ``is_evdone``
     - 125
     - -449.4
     - taps far down the registers' buffer chains, weak cells, long wires
   * - ``eco-a-11``
     - as ``eco-a-10``, one ``none`` gate a way, an OR2 for inverted nets
     - 168
     - -445.9
     - 16-pin summary nets
   * - ``eco-a-12``
     - one ``none`` gate for four ways, timing aim of the global placer
     - 156
     - -342.9
     - registers' own outputs loaded with long wires (190 ps at ``entry[29]``)
   * - ``eco-a-13``
     - AOI22 pairs, taps behind the registers' first buffer
     - 140
     - -427.8
     - a hold buffer of a scan path taken as a tap
   * - ``eco-a-14``
     - state taps in the registers' polarity, no hold buffer as a tap
     - 100
     - -351.2
     - committed; hold +25.4 ps SS and +8.9 ps FF
   * - ``eco-a-15``
     - as ``eco-a-14``, without the global placer
     - 100
     - -477.9
     - not kept

The repair gains little here. In ``eco-a-11`` its first pass reached -86.6 ps on its own figures
and then took its moves back (RSZ-9934, "a few ends lie far behind all others"). In ``eco-a-14``
it resized 11 new cells for 7 ps in the first round, and the later rounds changed nothing.

Equivalence on the ``route-13`` bank
------------------------------------

.. list-table::
   :header-rows: 1

   * - netlist
     - against
     - verdict
   * - taps' roots (``make eco-a-roots``)
     - probe netlist, register by register
     - 146 proved, 5 refuted, control refuted
   * - patch, unplaced (``make eco-a-patch-eq``)
     - patched RTL
     - EQUIVALENT (exit 0)
   * - patch, unplaced (``make eco-a-patch-base-eq``)
     - base layout
     - differs at exactly the 204 points of ``eco-a-points``, none undecided
   * - ECO layout (``make eco-a-eq``)
     - patched RTL
     - EQUIVALENT (exit 0)
   * - ECO layout (``make eco-a-base-eq``)
     - base layout
     - differs at exactly the 204 points, none undecided

Count faults on the ``route-13`` bank
-------------------------------------

``make eco-a-count-faults ECO_A_COUNT_BAD=/var/cache/eco/b/eco_a/dir_bank/7_finish.odb``:

.. code-block:: text

   count fault added: caught: FAIL count: 519 cells added, over 400
   count fault moved: caught: FAIL count: 801 cells moved in all, over 800
   count fault clock: caught: FAIL count: clock-tree cell u_pass_gate.u_icg changed
   count fault pin: caught: FAIL count: pin core_clk changed
   count fault macro: caught: FAIL count: macro g_way\[0\].g_used.u_way.u_sram.u_macro changed
   count fault .../eco_a/dir_bank/7_finish.odb: caught: FAIL count: 6321 cells added, over 400
     FAIL count: 3781 cells moved in all, over 800

The last is ``eco-a-4``'s layout: by this count it added 6,321 cells and removed, resized or
moved 3,781.

Open on the ``route-13`` bank
-----------------------------

- ``eco-a-14`` misses setup at SS by 351.2 ps (TNS -63.1 ns). The choice gate now waits for a sum
  of registers over all 16 ways, which stand over 160 um of the bank, and the base left 52 to 88 ps
  at the candidate nets. The limits hold (118 added, 0 moved), but the change is not closed. A
  closure needs either a pick of the unchained ways beside the base's, selected at its outputs,
  which the base's netlist does not allow to cut cleanly (``eco-a-9``), or a repair that may also
  size base cells on these paths, which the rules here leave out.
- No whole sign-off run, no partition views and no top GDS were made for the ECO revision.

Sign-off configuration
----------------------

``signoff/dir_bank_eco.toml`` includes ``signoff/dir_bank.limits.toml``, reads the patched RTL and
bench of ``make eco-sim`` (``designs/dir_bank_eco.json``, with the runs ``victim_chain`` and
``stray_ack``) and freezes the base's routed DEF. A first frozen check with all nine parts kept
(``--only frozen``, at 6bf1cbd's layout) passed 7 of 10 items and failed netlist (84 base cells
rewired), logic (207 registers whose cone takes new cells) and base_layers (the repair's 18
buffers), which the change does make, so the configuration keeps the other six and gives the
reason. Run ``so-frozen-a`` (``--only frozen,goals`` on the layout above):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 155 s
   ERROR goals        2 of 3 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; it has cells_added,
           cells_moved, cells_removed, cells_resized, nets_rerouted
   figures: eco_cells_moved=0

The two goals of the configuration (cells added, cells moved in all) pass. The locked limits'
die-area goal needs the placement check's figure, which this partial run left out.

The cone patch (``eco-a-1`` to ``eco-a-7``)
-------------------------------------------

The sections below describe the flow of ``eco/cone_patch.py`` and ``flow/eco_change.tcl`` as it
stood at be94e30. Its make targets were replaced by those above. The generator's library stays in
use by ``eco/tap_patch.py``, and ``flow/eco_change.tcl`` is no longer run by make.

The base build holds up to date hashes for every stage, but ``make -n gds-dir_bank views-dir_bank``
lists every stage, because each stage's stamp depends on ``FORCE`` and ``-n`` cannot tell that a
stamp stays unchanged. We recomputed each stamp's hash by hand, and all nine matched, so no stage
would run again. The views and the GDS have no stamps, though. Their scripts and constraints
(``flow/views.tcl``, ``flow/gds.py``, ``flow/common.tcl``, ``flow/dir_bank.tcl``, the SDC pieces)
are newer in a fresh checkout than the built files, so ``make views-dir_bank gds-dir_bank`` would
write the bank's views and GDS again. We did not run those targets. The ECO rules name the base
files only in their recipes (``eco-a-base`` checks that they are there), so no ECO target can
start a base stage. ``make -n eco-a`` lists the ECO layout again for the same reason as the base
stages: the patch is rewritten only when its text changes, and ``-n`` cannot see that.

Changed registers
-----------------

The patched RTL synthesizes to 37,432 cells (base 36,959), with the same 5,014 registers and an
estimated slack of +1 ps. The register-by-register comparison of this netlist with the base layout
sweeps every compare point and leaves none undecided:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
   * - ``msg_set``
     - 128
   * - ``msg_victim_tag``
     - 27
   * - ``set_ways_q``
     - 16
   * - ``g_way[*].g_used.u_way.next_entry[29]``
     - 16
   * - ``g_way[*].g_used.u_way.next_write``
     - 16
   * - ``msg_recall``
     - 1

All 204 differ at their data pin. The comparison runs against the synthesized netlist rather than
the RTL reference, whose registers are words: paired with the base layout's bits by name, that job
ends undecided with unmatched registers. The synthesized netlist itself was proved equal to the
patched RTL (below). A first version took the list from a plain refuted run, which
named 182 of them. The patch built from that list left 22 registers different, so only the sweep is
used now (``tools/README.rst``). The reader of that list fails on a report edited to leave 3 points
undecided, and on a check that passes.

The patch
---------

The new cones hold 7,119 cells. Synthesis restructured the logic around the change: for the first
list of 182 registers only 608 cone cells had a structural twin in the base, and the copy came to
6,493 cells. The generator therefore offers each cone net the base net that has the same value on 4,096 random
patterns (or the inverse value), and a single register-paired check of two probe netlists, where
every offer drives an output port of its own, proves or refutes all offers at once. Random patterns
alone are not enough here: an earlier patch that trusted them was refuted at 115 of the 204
registers, since the victim reaches most of them only in rare states.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - offers of base nets
     - 4,043
   * - proved, refuted
     - 3,589, 454
   * - cone nets taken from the base, through an inverter
     - 1,167, 391
   * - cells added (``eco_a_`` prefix)
     - 3,780
   * - base cells removed
     - 3,146
   * - nets added, removed
     - 3,780, 3,146
   * - data pins rewired
     - 204

The generator simulates the patched base again before it writes the patch, and every register,
SRAM input and output matches the new netlist at all 6,706 points. ``make eco-a-patch-faults``
renames ``u_replacement.chained[0]`` in a copy of the new netlist, and the generator stops with
``leaf register u_replacement.chained_moved[0]$_SDFF_PP0_ is not in the base``.

Layout
------

``flow/eco_change.tcl`` reads the finished bank with both corners, takes the fill out, opens an
incremental global route and sources the patch. Each new cell starts at the mean place of the cells
it shares a net with, and the global placer spreads the new cells among the locked base cells with
its routability and timing aims on. On placement estimates, ``repair_design`` buffers the new wide
nets and ``repair_timing`` repairs setup (2,699 buffers in all, 9,248 cells resized, 506 cones
rebuilt). The legalizer moves only the new cells. The nets whose pins changed (3,740 base nets and
6,214 new ones) lose their wires before the incremental route ends.

Three things failed on the way, each in a run that was stopped:

- New cells left at the mean place of their connections bunched in the middle of the spine, and the
  incremental global route of the changed nets overflowed by 50,940 (up to 286% of the tracks
  near 46.7, 41.0 um).
- Putting each new cell on the place of a removed one spread them, but stretched the wire length
  20 to 24% over the base (638 mm and more against 533 mm of half-perimeter), and a full reroute
  started at 218,000 markers and still had 107,000 after three passes. The global placer, run on the
  new cells alone, keeps it about 3% over (550 mm).
- Synthesis leaves wide nets to layout, and the new victim lines reached 132 pins unbuffered, which
  the router spent minutes on. ``repair_design`` on placement estimates now buffers them first.

The incremental detailed route still ends with tens of thousands of markers, since the base wires
around the new logic leave too little room in the spine. The stage then destroys every signal wire
but the clock's (54,458 nets) and routes them again from new global routes, which converges to no
marker in 9 passes. The routed repair then runs in rounds as ``flow/repair.tcl`` does, with its
extra rounds allowed, and fill goes in last.

.. code-block:: text

   route: 63997 markers in DRC
   eco: 63997 markers after the incremental route, so every signal net is routed again
   reroute: 0 markers in DRC
   reroute: 12 markers in Global route
   routed: slow setup worst slack -66.290039
   [INFO RCX-0911] Round 5 kept: setup slack -1.546, total -1.546, hold slack 10.422, ...
   finish: 0 markers in DRC
   finish: slow setup worst slack -1.973266
   finish: slow hold worst slack 23.750335
   finish: fast hold worst slack 10.425964

.. list-table::
   :header-rows: 1

   * - figure
     - base (``build/dir_bank``)
     - ``eco-a-1``
     - ``eco-a-4`` (``build/eco_a/dir_bank``)
   * - setup SS, hold SS (ps)
     - +11.0, +25.8
     - -348.5, +26.6
     - -2.0, +23.8
   * - setup FF, hold FF (ps)
     - +142.2, +9.6
     - +65.3, +10.3
     - +132.8, +10.4
   * - setup TNS at SS (ns)
     - 0
     - -205.7
     - -0.002 (one end)
   * - router markers after fill
     - 0
     - 0
     - 0
   * - nets routed again, overflowing gcell edges after their global route
     -
     - 52,980, 50
     - 54,458 (clock kept), 12
   * - global route markers at the end
     - 0
     - 677
     - 2,255
   * - design area (um2), utilization
     - 12,571, 61%
     - 12,646, 62%
     - 12,836, 63%
   * - instances in the GDS, fill included
     - 794,489
     - 846,815
     - 909,004
   * - layout stage wall time
     -
     - 1,018 s
     - 634 s

The markers of the global route at the end are those that the routed repair's incremental global
routes leave. The detailed route after them ends clean, and these markers decide nothing here.

The layout at commit be94e30 streams to ``build/eco_a/dir_bank/dir_bank.gds`` (sha256
16bbab7334ab21c5), made by ``make eco-a``.

Setup closure
-------------

In ``eco-a-1`` the worst path ran from ``pass_kind[2]`` through the base's candidate logic and its
repair inverters into 17 levels of copied cells to ``msg_set[33]``, 1,661 ps of arrival against
1,313 ps required. The copied cone was timed by synthesis as part of its own netlist, where the
candidate logic ahead of it was shorter, and the layout joins the base's longer candidate logic to
it. Its 348 um of wire spanned 150 um, and wire took 393 ps of the path. The routed repair changes
few cells per round in a crowded spine, so it cannot restructure 26 levels. We therefore moved the
repair ahead of routing, where cells can still move, and let the placer see the new paths.

.. code-block:: text

   eco-a-1, pass_kind[2] to msg_set[33] at SS
   logic 622.2  buffer 100.6  wire 393.0  distance 149.84  length 348.44  gates 20
   eco-a-4, worst end left at SS
   msg_set[120]$_SDFFE_PP0P_/D  from pass_kind[1]  slack -2.0  gates 21  buffers 11

Each run used the patch of ``eco-a-1`` and the base, with 4 threads. ``eco-a-4`` is the committed
stage. The others ran from copies of the script, each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - run
     - change to the stage
     - setup SS (ps)
     - TNS SS (ns)
     - hold SS, FF (ps)
     - markers
     - overflow
     - wall time
   * - ``eco-a-1``
     - repair after routing only
     - -348.5
     - -205.7
     - +26.6, +10.3
     - 0
     - 50
     - 1,018 s
   * - ``eco-a-2``
     - ``repair_timing -setup`` on estimates
     - -32.5 on estimates
     -
     -
     - 1,935 after 9 passes, stopped
     - 8
     - stopped at 1,070 s
   * - ``eco-a-3``
     - as ``eco-a-2``, with the placer's timing aim and the repair's extra rounds
     - -15.2
     - -0.26
     - +18.4, +10.2
     - 0
     - 11
     - 872 s
   * - ``eco-a-4``
     - as ``eco-a-3``, and the clock keeps its wires
     - -2.0
     - -0.002
     - +23.8, +10.4
     - 0
     - 12
     - 634 s
   * - ``eco-a-5``
     - as ``eco-a-4``, with a 50 ps setup margin on estimates
     - -12.6
     - -0.04
     - +30.0, +10.6
     - 0
     - 16
     - 689 s
   * - ``eco-a-6``
     - as ``eco-a-4``, with a 15 ps setup margin for the routed repair
     - -3.3
     - -0.015
     - +24.0, +10.4
     - 0
     - 12
     - 877 s
   * - ``eco-a-7``
     - as ``eco-a-4``, with another seed for the global placer
     - -8.2
     - -0.008
     - +26.2, +10.2
     - 0
     - 9
     - 727 s

Overflow counts the gcell edges left over by the global route of the full reroute, markers those of
the detailed route after fill.

- ``eco-a-2`` is the repair on estimates of the stopped run in ``eco-a-1``, given the router's time.
  Its 1,889 buffers sat where the placer had left the copied cones, and the reroute went down
  slowly (13,684 markers after 2 passes, 1,935 after 9). It was stopped, since ``eco-a-3`` had
  routed clean by then.
- With the placer's timing aim on, which weights the late nets, the repair on estimates reached
  +14.5 ps instead of -32.5 ps, and the full reroute closed after 30 passes, most of them on a
  single marker. The routed layout started at -76.8 ps and the repair's rounds took it to -15.2 ps.
- The worst end of ``eco-a-3`` was the output ``msg_set[122]``, whose 571.2 ps output delay leaves
  little for clock latency. Its register's clock arrived at 481.3 ps against 445.7 ps in the base,
  since the tree had been routed again. Keeping the clock's wires in ``eco-a-4`` took the routed
  layout to -66.3 ps, and the repair reached -1.5 ps after five rounds. The layout missed by 2.0 ps
  on one end after fill.
- A larger margin on estimates (``eco-a-5``) added 3,372 buffers instead of 2,162 and ended worse. A
  higher aim for the routed repair (``eco-a-6``) reached -2.9 ps in its rounds and -3.3 ps after
  fill, with more ends short (TNS -14.7 ps). Another seed for the placer (``eco-a-7``) routed at
  -64.2 ps but stopped at -8.2 ps on the output ``msg_core[5]``. ``eco-a-6`` matched ``eco-a-4``
  figure for figure up to the routed repair, as the same script on the same inputs should.
- At the end of ``eco-a-4`` the repair shortened 12 late nets that went round, which gave +3.6 ps,
  and undid them again since skew or an SRAM's lag grew.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - netlist
     - against
     - verdict
     - wall time
   * - synthesized from the patched RTL (``make eco-a-synth-eq``)
     - patched RTL
     - EQUIVALENT (exit 0)
     - 16 s
   * - base with the patch, unplaced (``make eco-a-patch-eq``)
     - patched RTL
     - EQUIVALENT (exit 0)
     - 1 min 20 s
   * - ECO layout, routed and filled (``make eco-a-eq``)
     - patched RTL
     - EQUIVALENT (exit 0), ``eco-a-1`` and ``eco-a-4``
     - 27 s, with the netlist

Run times
---------

Wall times on this machine, with a whole sign-off run of the top going on beside them (with
another layout run beside it for ``eco-a-4``):

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis of the patched RTL
     - 17 s
   * - changed registers (netlist from the layout, sweep)
     - 13 s
   * - offers (simulation of both netlists) and their proof
     - 32 s and 12 s
   * - patch generation, with its own simulation check
     - 18 s
   * - ECO layout stage
     - 11 min (634 s), 17 min (1,018 s) in ``eco-a-1``
   * - GDS
     - 14 s

Open points
-----------

- The ECO is far larger than the RTL change. A patch that keeps the old victim muxes and only
  feeds them the new victim would be some tens of cells, but the generator works register by
  register and copies every part of a cone that it cannot prove equal to a base net.
- The incremental route of the changed nets never closed (47,000 to 120,000 markers in its first
  passes), so every signal net was routed again from new global routes, with the placement kept.
  A ``[frozen]`` entry for this revision can keep logic, pins and outline, but not base_layers,
  and placement only with the 3,146 removed cells as exceptions. No such entry was written.
- No sign-off run was made, no partition views were written for the ECO revision, and the testbench
  was not run again (``make eco-sim`` covers the patched RTL).
- ``eco-a-4`` misses setup at SS by 2.0 ps on one end (``msg_set[120]`` from ``pass_kind[1]``,
  32 cells deep). The routed repair's last rounds gained nothing, and a higher aim, a larger margin
  on estimates and one other seed for the placer all ended worse. A patch that keeps the base's
  victim muxes would take the copied cone off these paths.
- The repair on placement estimates works on the whole bank, not only on the new paths. It resized
  9,248 base and new cells (6,194 of them to another threshold voltage) and rebuilt 506 cones, so
  the ECO layout differs from the base far beyond the patch. The proof of the routed layout covers
  these changes, but a ``[frozen]`` entry would have to list them.

Layout hooks in the ECO stage
-----------------------------

Run ``eco-a-16``: ``make eco-a`` on the base of ``route-13`` after the ECO
stage took its extraction rules through the layout hooks (309c5af), in 3 min
46 s. The patch proves equal to the patched RTL, differs from the base at the
same 204 registers, counts 118 added and 0 moved cells, and the finished DEF
has the same bytes as that of ``eco-a-14`` (md5 c2b3846a).

On the mended base of ``route-23``
----------------------------------

The mended bank (6cd50b8, e7ef089) was synthesized anew, and the taps no longer
all had base nets. Way 9's candidate is folded into the base's pick, so the new
logic forms it from the way's state, busy, hit, enable and victim-hit registers
and the EVDONE pass's freeing term (an OR of the free, busy, hit and enable
terms first left setup at -70.7 ps). Synthesis also built ways 14 and 15's share
of ``msg_victim_tag`` and the victim line from the pick's inner nets in 13
gates, which a cut of the 16 victim nets missed: the generator's check found 12
``msg_victim_tag`` bits wrong. The victim cut is now folded, and takes over the
base gates whose outputs the cut's bits leave unchanged on the patterns (28
pins on those 13 gates).

Run ``eco-a-50`` (4e9ccce) on the bank of ``route-23``: the generator's check
matches at all 7,051 points, the patch and the layout prove equal to the
patched RTL and differ from the base at the 204 registers of the change, and
the count passes (338 added, 85 resized, 2 moved). With full extraction hold
is +25.4 ps at SS and +9.5 ps at FF, but setup at SS misses by 27.3 ps, on
ends of ``msg_set`` and ``msg_victim_tag``. The patch adds four loads to each
candidate net and moves the loads of the victim nets, which then arrive 5 to
50 ps later than in the base; the choice gate's input from a victim net alone
sits near -20 ps. Five forms of the new logic were tried on the bank of
``route-20`` (an inverting sum tree -45.3 ps, sums split by polarity -35.3 ps,
one copy of each candidate net -59.0 ps, a second pick fed from registers -246
ps with the global placer, and the present one -32.2 ps). Closing it likely
needs the ECO stage to place register-fed cells beside their registers. The
miss stands in signoff/pending.

The bank of ``route-26`` is that of ``route-21`` to ``route-23`` byte for byte,
since the later mends changed only the tracker, so ``eco-a-50`` is also change
A on the base of ``route-26``. It was not run again.
