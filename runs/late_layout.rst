Layout after the two late changes
=================================

Run ``route-10``: ``make -j2 gds views`` at commit df9eea9 (the replay order of
018b6dc and the second fabric write of df9eea9, runs/weaknesses.rst), in a
build that held the finished levels of ``route-9``. Only ``rtl/trk_control.sv``
changed. The bank's netlist came out of synthesis unchanged, so its layout and
GDS (bf07322e) stayed as they were, and the tracker and then the top were laid
out again, about 20 minutes in all. The project's checks ran on the result
(``make ci-eq ci-gate ci-checks check-floorplan check-power-sources``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-9`` (b0d3225)
     - ``route-10`` (df9eea9)
   * - tracker: synthesized cells, registers
     - 95,528, 29,983
     - 94,357, 30,111
   * - tracker: cells at the end, SLVT share
     - 126,290, 11.1%
     - 128,754, 11.7%
   * - tracker: design area (um2)
     - 21,255
     - 21,346
   * - tracker: setup SS, hold FF (ps)
     - +24.4, +10.1
     - +24.2, +10.1
   * - top: cells at the end, SLVT share
     - 95,845, 12.1%
     - 97,088, 11.7%
   * - top: setup SS, hold FF (ps)
     - +22.4, +6.7
     - +32.0, +6.6
   * - router markers, every level
     - 0
     - 0
   * - flat timing, func SS setup and hold (ps)
     - +11.0, +25.8
     - +11.0, +25.8
   * - flat timing, func FF setup and hold (ps)
     - +284.3, +6.7
     - +284.2, +6.6
   * - flat timing, shift SS and FF setup (ps)
     - +521.4, +749.1
     - +544.3, +753.1
   * - placed cells, all levels (bank four times)
     - 424,863
     - 428,570

Equivalence passes at every level. The scan shift passes through 80 tracker
chains of 328 to 377 flops and 182 top chains of at most 377, the four-state
reset runs leave no control output unknown, the SLVT shares, the floorplan
check, the feed points and the FIFO proofs pass. The clock report of the
tracker reads 382.7 to 482.5 ps of latency at SS, 41.1 ps of worst slew and
30.7 ps of skew at the port registers, and at FF 204.1 to 262.6 ps, 23.9 ps
and 14.6 ps.

.. code-block:: text

   eq dir_tracker (finish)  Verdict: EQUIVALENT (exit 0)
   eq aweigh_dir (finish)   Verdict: EQUIVALENT (exit 0)
   PASS flat func slow: setup +11.0 ps, hold +25.8 ps, 0 unconstrained, 0 undelayed, 0 unannotated
   PASS flat func fast: setup +284.2 ps, hold +6.6 ps, 0 unconstrained, 0 undelayed, 0 unannotated
   PASS dir_tracker: SLVT 15033 of 128754 cells, 11.7% (at most 35.0%)

The pictures are runs/pictures/aweigh_dir_finish.png and
runs/pictures/dir_tracker_finish.png. The worst flat path is still inside a
bank, so the tracker's change moved no path that limits the design.

The clock buffers of the register files
---------------------------------------

The tracker's whole run on ``route-10`` failed its static drop on VSS, 0.615%
against 0.5%, at two SRAM clock buffers that shared a rail
(runs/signoff_pass.rst, ``signoff-tracker-4``). Run ``route-11`` at commit
70e9a95 starts each further clock buffer of one macro four rows below its pin.
The bank, whose SRAMs have one clock pin each, came out of the clock tree
stage unchanged (GDS bf07322e), and the tracker and the top were laid out
again. The buffers of the left register file now sit at y = 170.64 and
169.29 um, those of the right one likewise.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-10`` (df9eea9)
     - ``route-11`` (70e9a95)
   * - tracker: cells at the end, SLVT share
     - 128,754, 11.7%
     - 127,247, 11.8%
   * - tracker: design area (um2)
     - 21,346
     - 21,275
   * - tracker: setup SS, hold FF (ps)
     - +24.2, +10.1
     - +26.6, +7.6
   * - top: cells at the end, SLVT share
     - 97,088, 11.7%
     - 98,297, 11.9%
   * - top: setup SS, hold FF (ps)
     - +32.0, +6.6
     - +22.4, +4.0
   * - flat timing, func SS and FF (setup, hold, ps)
     - +11.0 and +25.8, +284.2 and +6.6
     - +11.0 and +15.6, +282.6 and +4.0
   * - router markers, every level
     - 0
     - 0
   * - placed cells, all levels (bank four times)
     - 428,570
     - 428,272

Equivalence, the flow's gate, scan shift, the reset runs, the SLVT shares,
the FIFO proofs, the floorplan check and the feed points pass again. The
clock report of the tracker reads 383.3 to 483.0 ps of latency, 41.2 ps of
slew and 31.2 ps of port skew at SS. The worst flat hold path is the top's
own, ``u_crossbar.g_lane[0].u_lane.in_valid`` to the scan input of
``in_kind[1]`` at FF, +4.0 ps. The routed repair runs only below zero hold, so
the top keeps 4 ps where it aimed at 10 before routing. The tracker's static
drop on this layout is judged by its next whole run.

Rebuild on a new machine (``route-12``)
---------------------------------------

The build folder was lost with the machine. ``make -j3 gds views`` at commit
23a566d, whose layout inputs are those of 70e9a95, rebuilt every level from
an empty build in 8 minutes 18 seconds (29 minutes of processor time, four
threads a stage). A second build of the top on the same machine, from the
same partition views, gave the same bytes (DEF edf10b8d, GDS b79f119e).

.. list-table::
   :header-rows: 1

   * - level
     - ``route-11`` (as recorded)
     - ``route-12``
   * - ``dir_bank``
     - GDS bf07322e, +24.5 / +10.1
     - GDS bf07322e (the same bytes)
   * - ``dir_tracker``: setup SS, hold FF (ps)
     - +26.6, +7.6
     - +26.6, +7.6
   * - ``aweigh_dir``: setup SS, hold FF (ps), design area (um2)
     - +22.4, +4.0, 136,055
     - +23.1, +10.0, 136,440

The partitions came out as before, but the top did not: with unchanged
inputs and tool versions its design area grew by 385 um2 and its fast-corner
hold by 6 ps. The cause is not found; the old database is gone, so the
stages cannot be compared. It stands as an open weakness: the top's layout
repeats on one machine but was not seen to repeat across machines. Flat
timing and the project checks were not run again on ``route-12``.

Rebuild on a second new machine (``route-13``)
----------------------------------------------

The machine was replaced again and the build folder was empty.
``make -j3 gds views`` at commit 12de97f (layout inputs still those of
70e9a95) rebuilt every level in 22 minutes 41 seconds of wall time (82
minutes of processor time, four threads a stage; for its last quarter hour the
bank's whole sign-off ran beside it at eight cores). Every file that the
sign-off reads came out with the same bytes as in ``route-12``:

.. list-table::
   :header-rows: 1

   * - level
     - ``route-12``
     - ``route-13``
   * - ``dir_bank`` GDS
     - bf07322e
     - bf07322e
   * - ``dir_tracker`` GDS
     - 70f29109
     - 70f29109
   * - ``aweigh_dir`` GDS, DEF
     - b79f119e, edf10b8d
     - b79f119e, edf10b8d

So the top's layout repeats across machines as well, and its figures are
those of ``route-12`` (+23.1 ps setup at SS, +10.0 ps hold at FF, 136,440
um2). Only the ``route-11`` record differs; its database is gone, and the
cause of that difference stays unknown.

The project's checks ran again on ``route-13`` (``checks-13``, the same
layouts as ``route-12``; ``make check-floorplan check-power-sources
check-vt-share clock-report scan-shift reset-x prove-fifo flat-timing``, one
after another, at 12de97f), all passing:

.. list-table::
   :header-rows: 1

   * - check
     - ``route-13``
   * - floorplan
     - bank 55.77%, tracker 54.89%, top 60.18% utilization; channels 6.480,
       6.480 and 6.912 um; chains of at most 314, 377 and 361 flops
   * - SLVT share
     - bank 22.2% (of 50,682 cells), tracker 11.8% (127,247), top 17.5%
       (99,231)
   * - scan shift, reset
     - every chain of every level shifts (top: 182 chains, 63,684 flops);
       no control output unknown after reset at any level
   * - clock trees, SS
     - bank 359.1 to 463.7 ps, tracker 383.3 to 483.0 ps, top core clock
       603.6 to 757.0 ps; worst port skew 35.0, 31.2 and 53.9 ps
   * - flat timing, func SS (setup, hold, ps)
     - +11.0, +25.8
   * - flat timing, func FF (setup, hold, ps)
     - +262.8, +1.4
   * - flat timing, shift SS and FF (setup, hold, ps)
     - +469.0 and +25.8, +726.1 and +1.4

Excerpt of ``make flat-timing``::

   worst setup +11.0 ps: u_bank2/pass_kind[1]$_SDFF_PP0_/QN -> u_bank2/g_way[5].g_used.u_way.next_entry[50]$_SDFF_PP0_/D
   PASS flat func slow: setup +11.0 ps, hold +25.8 ps, 0 unconstrained, 0 undelayed, 0 unannotated
   worst hold +1.4 ps: u_inv_egress.port_payload[48]$_SDFF_PP0_/QN -> inv_flit[73]
   PASS flat func fast: setup +262.8 ps, hold +1.4 ps, 0 unconstrained, 0 undelayed, 0 unannotated

The worst flat hold path is now the top's own output ``inv_flit[73]`` at FF,
+1.4 ps, where the flow's final report of the same top reads +10.0 ps at FF
(build/aweigh_dir/finish.log). On ``route-11`` the two agreed (+4.0 ps). A likely
cause, read from the constraints but not measured: the port budgets are set
against the register clock pin nearest the mean clock arrival of every
register in the session (``at_mean_arrival``), and in the flat session that
mean takes in the partitions' registers, clocked later through their own
trees, so the output's hold reference moves later. The slack is positive
either way, and the routed repair runs only below zero. The top's whole sign-off run times the same
path with one corner loaded.

Router commands moved to the layout hooks (``hook-1``)
------------------------------------------------------

The layout scripts called a few of the router's own commands and options
directly. These calls now go through the procs of the layout hooks in tools/
(64d76ff), and the scripts call those procs (0e1d16e). Each proc makes the
call that the script made, with the options in the same order, so no layout
should change. The moved calls:

- the extraction rules for the estimates and the extraction for the timer
  (route, routed repair, ECO, finish, views, change A)
- the clock tree's skew limit and the repair of the built tree (clock tree)
- the repair of ports under case analysis (clock tree, route)
- the routed repair, with the extra rounds for change A (routed repair, ECO,
  change A)
- the wiring count and the check-only rule pass (route, routed repair, ECO,
  finish, change A)

Run ``hook-1`` proves it for every level. The build was a copy of the
partitions of ``route-13`` and the top of ``route-15``. Before the run, each
stage's stamp was computed again at 0e1d16e, and only those from the clock
tree on had changed, since floorplan, grid and placement do not read the
hooks. Then at 0e1d16e, one level at a time with four threads:

- ``make -o build/dir_bank/synth/dir_bank.v gds-dir_bank views-dir_bank``,
  4 minutes 22 seconds
- ``make -o build/dir_tracker/synth/dir_tracker.v gds-dir_tracker
  views-dir_tracker``, 6 minutes 5 seconds
- ``make -o`` on the three netlists, then ``gds-aweigh_dir``, 12 minutes 45
  seconds, on the new partition views

Each level redid the clock tree, route, routed repair, ECO and finish
stages, its GDS and, for a partition, its views. Every file came out with
the same bytes as before (md5sum against the files of the earlier runs):

.. list-table::
   :header-rows: 1

   * - level
     - ``7_finish.def``
     - GDS
   * - ``dir_bank``
     - ad8244bdb74dc82f871c9840b2cbc402
     - c76e0041bd4738593504aa8170b92518 (bf07322e in sha256, as
       ``route-13``)
   * - ``dir_tracker``
     - 76c7ca2aa09186ba92733bf07f401362
     - 9d115c86a1eab053eb83f06d69908ed8 (70f29109, as ``route-13``)
   * - ``aweigh_dir``
     - 66165f4997ff2c1988d7b6649adef416
     - ef5b050fcaeebb9c20c45b00978081f1 (23f3f43e, as ``route-15``)

The DEF of every stage from the clock tree on, the ``.odb`` databases, the
finished netlists, the GDS arguments and the partitions' LEF and Liberty
views at all three corners matched as well. The logs differ only in run
times and memory. The finish reports read +11.0, +26.6 and +29.4 ps setup
at SS and +9.6, +7.6 and +10.0 ps hold at FF, for the bank, tracker and top.
The bank's +24.5 ps of the earlier rows is the sign-off's figure.

The top's routed repair ran through the new proc::

   repair: 1 corner checks under their floor, 0 pins past a limit
   repair: 0 pins past a limit after the repair

The partitions met their floors and passed through it unchanged. No level
takes the extra rounds, which only the layout of change A
(flow/eco_change.tcl) asks for, and that layout was not run again. Its calls
were compared instead. In tclsh, with stand-ins for the router's commands
that record their words, each original line and the proc that replaced it
gave the same command, for all nine pairs. The comparison was seen to fail
on a copy of the hooks without ``-all_gains``. It is not kept in the
repository.

One comment in flow/common.tcl still names the repair option for ports
under case analysis. It stays because an edit there changes the stamps of
every stage and of synthesis, at every level. The sign-off was not run on
``hook-1``, since its inputs are the same bytes.
