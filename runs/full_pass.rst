First full pass
===============

Run ``route-3``: ``make -j2 gds views`` from an empty build folder at commit
8b137d4, eight threads a stage, then the top's GDS again at 24c97dc. Every
level went from synthesis to GDS in about twelve minutes. The partitions'
finished DEFs and GDS are the same as those of the earlier runs (the bank's
GDS hash is bf07322e... both times), so only the top changed.

Three changes decided the top's result.

- The notch obstruction now stops 0.192 um short of the pin edges on M4 and
  M5 (``plan_keepouts`` in flow/aweigh_dir.tcl). The 1,128 shorts and
  end-of-line markers of ``route-2``, where each notch pin met the region
  outside the L, are gone.
- The stage reports took the first path group's slack as the corner's worst.
  The top's "+546.9 ps" of ``route-2`` was the scan ports' group. Its real
  routed setup slack at SS was -36.0 ps, on crossbar adder paths and lane
  pass registers with 60 to 90 ps of clock skew against them. The reports
  and the flow gate now take the worst over every group (``worst_slack`` in
  flow/common.tcl).
- ``repair_design`` now buffers the scan enable tree before it is held, and a
  scripted ``repair`` stage on the routed database runs the router's routed
  repair only where a corner misses or a pin breaks a slew, capacitance or
  fanout limit. The top's ``scan_en`` tree had slews up to 624 ps against a
  limit of 320 ps; it now has 597 buffers after the tree and 789 after
  routing. With the tree repaired before routing, no corner missed, so the
  repair stage passed the database through at every level.

.. code-block:: text

   route: slow setup worst slack 24.324218
   route: fast hold worst slack 5.177459
   repair: 0 corner checks missed, 0 pins past a limit
   repair: 0 markers in DRC

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold FF (ps)
     - overflow
     - router markers
     - design area (um2)
     - utilization
   * - ``dir_bank``
     - +11.3
     - +9.6
     - 0
     - 0
     - 12,571
     - 61%
   * - ``dir_tracker``
     - +29.3
     - +6.7
     - 0
     - 0
     - 21,121
     - 63%
   * - ``aweigh_dir``, ``route-2``
     - -36.0 (reported +546.9)
     - +9.5
     - 0
     - 1,128
     - 135,960
     - 47%
   * - ``aweigh_dir``, ``route-3``
     - +24.3
     - +5.2
     - 0
     - 0
     - 135,667
     - 47%

Figures are those of the route stage's report with the partitions' views.
The finish stage reads +24.1 ps setup and +5.2 ps hold at the top. The
finished netlists hold 50,682 cells in each bank, 125,930 in the tracker and
93,125 in the top (fill, decap and taps left out), 421,783 in all, against
288,883 after synthesis; the clock trees, hold buffers and the scan enable
trees make the difference.

The top's GDS first failed: the GDS merge gave its LEF paths relative to the
project, and the layout reader takes them from the DEF's folder, so it read no
partition LEF and left both blocks empty. The merge now passes absolute paths.
The top streams with 1,983,384 instances into a 457 MB file.

.. image:: pictures/aweigh_dir_finish.png
   :width: 400

Scan enable slews
-----------------

The first sign-off timing of the top (``signoff run --only timing``) failed
its electrical check on a single pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_bank1/scan_en 0.2025 ns (at most 0.1952)
           fail slew/shift/SS: 1 pins over; worst u_bank1/scan_en 0.2025 ns (at most 0.1952)

The limit is the bank view's own ``max_transition`` on its ``scan_en`` pin. In
every stage of the flow the modes' case analysis holds ``scan_en`` at a
constant, which has no slew, so ``repair_design`` and the repair stage's count
passed the enable tree by. With the case lifted, the routed top read 199 ps at
that pin, and the routed tracker had 38 enable buffers at up to 407 ps against
320 ps, which its own sign-off would have failed. The bank had none.

Run ``route-4`` (commit 9ee5c1e) repairs the design with the case lifted at
the tracker and the top (``with_scan_enable_live`` in flow/common.tcl), and
the repair stage counts limits the same way. The bank keeps its layout: a
trial of the same repair there moved its tree and overflowed one gcell edge
at global routing, and its finished DEF and GDS are unchanged with the flag
off (same hashes).

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold FF (ps)
     - enable pins past a limit
     - router markers
   * - ``dir_tracker``, ``route-3``
     - +29.3
     - +6.7
     - 38
     - 0
   * - ``dir_tracker``, ``route-4``
     - +41.1
     - +4.6
     - 0
     - 0
   * - ``aweigh_dir``, ``route-3``
     - +24.3
     - +5.2
     - 1
     - 0
   * - ``aweigh_dir``, ``route-4``
     - +26.2
     - +4.2
     - 0
     - 0

Scan output budget
------------------

The same timing run of the top also failed the sign-off's sdc check, which
takes no zero output budget:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed
           fail output_delay/func: scan_out[0], scan_out[100], scan_out[101] and 179 more:
             [0, 0] ns against the mean clock arrival at SS (max above 0)

Its slack check had passed on that layout (setup +34.2 ps at SS, hold +6.0 ps
at FF, and +86.9 ps on ``scan_out[93]``). Run ``route-5`` (commit c7e5766)
gives the scan outputs 2% of the period outside in func mode. The top was
synthesized and laid out again from that SDC.

.. code-block:: text

   finish: slow setup worst slack 1.93103
   finish: fast hold worst slack 3.969543
   repair: 0 corner checks missed, 0 pins past a limit

The worst setup path is now ``scan_out[93]`` itself: the tracker's chain end
(``u_tracker/scan_out[29]``) leaves the tracker 1,031 ps after its clock pin
at SS, and five buffers take 255 ps across the top to the port. The next paths
are the crossbar's tracker queue (+11.6 ps) and an egress port register
(+26.2 ps). Flat timing (``make flat-timing``) passes in both modes, func SS
+11.0/+15.0 ps and FF +274.9/+4.0 ps.

The whole sign-off of each level follows in runs/signoff_pass.rst.
