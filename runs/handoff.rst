Hand-off of the block
=====================

Run ``handoff-1``: ``make handoff -o build/dir_bank/synth/dir_bank.v -o
build/dir_tracker/synth/dir_tracker.v -o build/aweigh_dir/synth/aweigh_dir.v``
with the scripts of commit dc81a32, on copies of the partitions of ``route-13``
and the top of ``route-15``, with 4 threads. It took 4 min 7 s. The cut of the
top's abstract to its outline came afterwards, and the top's slow views were
written again with it in 39 s. A
later call at dc81a32 ran no session and ended in 8 s, spent on the hashes of
the inputs. ``make -n`` on the same build lists the hand-off's own sessions
(views, SDC, extraction and the top's GDS) and no layout stage: the hand-off
names each finished database only in its recipes, so no stage stamp of the flow
is reached.

Every file that the flow also makes came out with the same bytes:

.. list-table::
   :header-rows: 1

   * - file
     - compared with
     - result
   * - partitions' Liberty at three corners and LEF
     - ``build/LEVEL/``, the views of ``route-13``
     - the same bytes
   * - partitions' GDS
     - ``signoff-bank-4``, ``signoff-tracker-6`` (bf07322e, 70f29109)
     - the same bytes
   * - top's GDS, streamed again with the partitions' views and layouts
     - ``signoff-top-2`` (23f3f43e)
     - the same bytes
   * - SPEF of every level
     - the extraction of ``checks-14``
     - the same bytes
   * - SDC of every level and mode, read again and written again
     - the file written by the hand-off
     - the same text, and no warning but the SRAM libraries read once a corner

.. list-table::
   :header-rows: 1

   * - level
     - GDS
     - LEF
     - Liberty (slow)
     - netlist
     - SPEF (each corner)
     - SDC (func)
   * - ``dir_bank``
     - 82,669,394
     - 92,842
     - 1,475,495
     - 8,676,380
     - 102,701,439
     - 234,093
   * - ``dir_tracker``
     - 178,645,616
     - 290,355
     - 4,742,039
     - 22,211,385
     - 175,991,096
     - 886,204
   * - ``aweigh_dir``
     - 464,619,310
     - 31,577,972
     - 2,797,658
     - 27,522,657
     - 200,125,434
     - 555,618

Sizes are in bytes. The revision's folder holds 2.6 GB.

The top's views are new. Its Liberty has 1,127 pins, with arcs on both clocks,
and the writer warns at every corner that it leaves out path exceptions given
with ``-to``, which are the two clock-to-clock bounds of the crossings. The
abstract writer's obstructions covered the whole 544.32 um square on every
layer up to Pad, the mesh router's quarter included::

   outline: 6 vertices, 2 rectangles, 19 obstructions cut to the outline, Pad left free

The cut fails on a DEF whose outline is not that of the abstract (the bank's
DEF given for the top's LEF).

Missing inputs and changed pins
-------------------------------

Each of these was run on purpose and failed as it should:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - ``BUILD`` pointing at an empty folder
     - all ten inputs listed, ``handoff-base-inputs`` fails, no session
   * - the tracker's GDS moved aside
     - ``FAIL handoff base: no build/dir_tracker/dir_tracker.gds``
   * - ``REVISION=eco`` with no layout of change B
     - ``FAIL handoff eco: no build/eco_b/dir_tracker/7_finish.odb``, and the
       same for its netlist and GDS
   * - ``REVISION=frozen``
     - make stops on the unknown revision
   * - the pin table with a copy of the bank's LEF in which ``core_clk`` moved
       0.048 um
     - ``dir_bank eco: pin core_clk differs``, exit 1, nothing written
   * - ``make pin-table`` with no layout of change B
     - stops on the missing database, doc/partition_pins.rst unchanged

The pin table written from the base views alone reproduces the committed
bank part, but the committed tracker part came from an older tracker (170.64
um wide), so it was written again from ``route-13``.

Trial of the ECO revision
-------------------------

Run ``handoff-2``: ``make handoff REVISION=eco
ECO_DATABASE_dir_tracker=build/dir_tracker/7_finish.odb`` at dc81a32, in 3 min
52 s. It tries the ECO path only and is not the ECO revision: the base tracker
stands in for change B, which has no layout. The bank came from ``make eco-a``
in the same build (commit dac43a8, the ECO scripts of ``eco-a-4`` with the
router's commands in the layout hooks, on the RTL of f2612a9), in 22 min 41 s:

.. code-block:: text

   cone patch: 3475 cells added, 3034 cells removed, 3475 nets added, 3034 nets removed
   eco: 66225 markers after the incremental route, so every signal net is routed again
   routed: slow setup worst slack -113.927978
   finish: 0 markers in DRC
   finish: slow setup worst slack 1.197631
   finish: fast hold worst slack 10.263488
   Verdict: EQUIVALENT (exit 0)

That layout meets setup at SS by +1.2 ps where ``eco-a-4`` missed by 2.0 ps.
It was not run again, and no sign-off ran on it.

.. list-table::
   :header-rows: 1

   * - file of the trial
     - against ``handoff-1``
   * - bank's LEF, SDC of both modes
     - the same bytes; the pin table finds every pin and the outline equal
   * - bank's Liberty, SPEF, netlist, GDS
     - differ
   * - top's LEF, SDC, SPEF, netlist
     - the same bytes
   * - top's Liberty, GDS
     - differ, with the ECO bank's views and layout inside
   * - tracker's files
     - the same bytes (the base stands in)

Not done: the trial's top was not timed flat with the ECO bank's views, the
top's Liberty was not compared with flat timing, and no test patterns or
tile-level checks were run on the delivered files.
