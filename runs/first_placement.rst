First placement
===============

Runs ``place-1`` and ``place-2``: floorplan, grid, scan swap, global placement,
scan stitch, repair and detailed placement of every level at full size, SS
with 5% derates, uncertainty and ideal clocks.

``place-1`` (the first layout scripts, commit 79c7997 with the RTL of that
time) missed the period at every level:

.. code-block:: text

   dir_bank     worst -182.0 ps  pass_core[5] -> g_way[11].g_used.u_way.next_entry[43]
   dir_tracker  worst -201.2 ps  u_control.entry_state[162] -> u_control.entry_slot[108]
                worst -126.8 ps  u_sets.g_entry[42].set_high[111] -> scan_out[1]
   aweigh_dir   worst  -50.5 ps  -> u_crossbar.places_free[9]
                worst -248.9 ps  u_bank3 scan pin -> scan_out[50]

Two causes stood out in the paths. The placement stage ran only
``repair_design`` (slew, capacitance, fanout), so every path still had the
sizes that synthesis gave it without wires. And the chains end wherever the
stitch by location ends them, so a partition's ``scan_out`` was timed from a flop
up to 200 um away against the same 60% outside budget as a functional port,
although the chains carry no functional data while ``scan_en`` is low.

Fixes, in commit 33583c4:

- ``repair_timing -setup`` after ``repair_design`` in flow/place.tcl;
- in func mode the partitions' scan ports keep 10% of the period outside
  (constraints/partition.sdc and the partitions' sign-off ports), and shift
  mode holds them to the 60% budget of its 8 ns period.

``place-2`` (the same commit, with the tracker's chains at 80):

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - utilization
     - design area (um2)
     - cells
   * - ``dir_bank``
     - +45.2
     - 0
     - 55.9%
     - 12,031
     - 44,950
   * - ``dir_tracker``
     - +18.4
     - 0
     - 55.0%
     - 19,183
     - 108,412
   * - ``aweigh_dir``
     - +14.6
     - 0
     - 60.1% (strips and hub)
     - 132,801 with the blocks
     - 58,282

Utilization is from ``make check-floorplan`` on the floorplan DEF (scan flops
in, before repair). The clocks are ideal here, so hold, skew and the tree's
insertion delay are not yet judged. The SLVT share after repair is 13.0% in the
bank and 7.8% in the tracker.
