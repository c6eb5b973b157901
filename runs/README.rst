Runs
====

Each run that decided something has a record beside this table. WNS, TNS and
hold are the worst over the corners timed at that stage, in ps; placement
stages have ideal clocks and no hold figure. Overflow counts gcell edges,
DRC counts the router's markers, and area is the level's design area in um2
(standard cells and macros; the top's includes its blocks).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - ``synth-1``
     - 84779e5
     - all
     - synthesis
     - tracker -317 (estimate)
     -
     -
     -
     -
     - bank 10,880, tracker 16,080 (cells and SRAMs), top 6,831
     - first_synthesis.rst
   * - ``place-1``
     - 79c7997
     - ``dir_bank``
     - placement
     - -182.0
     - -81,900
     -
     -
     -
     - 11,559
     - first_placement.rst
   * - ``place-1``
     - 79c7997
     - ``dir_tracker``
     - placement
     - -201.2
     - -668,000
     -
     -
     -
     - 18,239
     - first_placement.rst
   * - ``place-1``
     - 79c7997
     - ``aweigh_dir``
     - placement
     - -248.9 (scan), -50.5 (functional)
     - -5,000
     -
     -
     -
     -
     - first_placement.rst
   * - ``place-2``
     - 33583c4
     - ``dir_bank``
     - placement
     - +45.2
     - 0
     -
     -
     -
     - 12,031
     - first_placement.rst
   * - ``place-2``
     - 33583c4
     - ``dir_tracker``
     - placement
     - +18.4
     - 0
     -
     -
     -
     - 19,183
     - first_placement.rst
   * - ``place-2``
     - 33583c4
     - ``aweigh_dir``
     - placement
     - +14.6
     - 0
     -
     -
     -
     - 132,801
     - first_placement.rst
   * - ``trial-ir``
     - c57b6b1
     - ``dir_bank``
     - IR trial on the placed bank
     -
     -
     -
     -
     -
     - drop 0.26% VDD, 0.27% VSS
     - trials.rst
   * - ``trial-groute``
     - c57b6b1
     - ``aweigh_dir``
     - global route trial
     -
     -
     -
     - 1,548
     -
     -
     - trials.rst
   * - ``bench-workload``
     - 3e1c91f
     - ``aweigh_dir``
     - testbench
     -
     -
     -
     -
     -
     - 1.69 to 1.75 requests a cycle
     - throughput.rst
   * - ``route-1``
     - 9a9db61
     - ``dir_bank``
     - finish, views, GDS
     - +11.0
     - 0
     - +9.6
     - 0
     - 0
     - 12,571
     - first_route.rst
   * - ``route-1``
     - 9a9db61
     - ``dir_tracker``
     - finish, views, GDS
     - +29.0
     - 0
     - +6.7
     - 0
     - 0
     - 21,121
     - first_route.rst
   * - ``route-2``
     - 49a0a81
     - ``aweigh_dir``
     - detailed route
     - +546.9
     - 0
     - +1.7
     - 0
     - 1,128
     - 135,960
     - top_route.rst
   * - ``flat-1``
     - d987345
     - all, flat
     - flat timing, clock trees
     - +11.0
     - 0
     - +5.2
     -
     -
     -
     - flat_timing.rst
   * - ``route-3``
     - 8b137d4
     - all
     - GDS, views
     - +11.3, +29.3, +24.3
     - 0
     - +9.6, +6.7, +5.2
     - 0
     - 0
     - 12,571, 21,121, 135,667
     - full_pass.rst
   * - ``route-4``
     - 9ee5c1e
     - ``dir_tracker``, ``aweigh_dir``
     - GDS, views
     - +41.1, +26.2
     - 0
     - +4.6, +4.2
     - 0
     - 0
     -
     - full_pass.rst
   * - ``flat-2``
     - 9ee5c1e
     - all, flat
     - flat timing, clock trees
     - +11.0
     - 0
     - +4.2
     -
     -
     -
     - flat_timing.rst
   * - ``mutants-2``
     - a01002e
     - all, scratch copy
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``signoff-top-timing-1``
     - 9195f34
     - ``aweigh_dir`` (``route-3``)
     - sign-off timing group
     - +34.2
     - 0
     - +6.0
     -
     -
     -
     - full_pass.rst
   * - ``route-5``
     - c7e5766
     - ``aweigh_dir``
     - GDS
     - +1.9
     - 0
     - +4.0
     - 0
     - 0
     - 136,115
     - full_pass.rst
   * - ``flat-3``
     - c7e5766
     - all, flat
     - flat timing, clock trees
     - +11.0
     - 0
     - +4.0
     -
     -
     -
     - full_pass.rst
   * - ``signoff-bank-2``
     - 9195f34
     - ``dir_bank``
     - whole sign-off
     - +24.5
     - 0
     - +10.1
     - 0
     - 0
     - 12,571
     - signoff_pass.rst
   * - ``signoff-tracker-1``
     - 901a143
     - ``dir_tracker`` (``route-4``)
     - whole sign-off
     - passed
     - 0
     - passed
     - 0
     - 0
     - 21,121
     - signoff_pass.rst
   * - ``bench-resend``
     - a01002e
     - ``aweigh_dir``
     - testbench
     -
     -
     -
     -
     -
     - deadlock, fixed in c519d43
     - deadlock.rst
   * - ``route-6``
     - c0d0a2f
     - ``dir_tracker``, ``aweigh_dir``
     - GDS, views
     - +24.4, +5.4
     - 0
     - +2.0, +16.4
     - 0
     - 0
     - 21,118, 136,502
     - deadlock.rst
   * - ``flat-4``
     - c0d0a2f
     - all, flat
     - flat timing, clock trees
     - +5.4
     - 0
     - +7.2
     -
     -
     -
     - flat_timing.rst
   * - ``route-7``
     - 909c097
     - ``aweigh_dir``
     - GDS, superseded (make order)
     - +19.0
     - 0
     - +16.0
     - 0
     - 0
     - 136,323
     - flat_timing.rst
   * - ``flat-5``
     - 909c097
     - all, flat
     - flat timing, clock trees
     - +11.0
     - 0
     - +7.2
     -
     -
     -
     - flat_timing.rst
   * - ``route-8``
     - ba61dab
     - ``aweigh_dir``
     - GDS
     - +19.4
     - 0
     - +8.2
     - 0
     - 0
     - 135,948
     - flat_timing.rst
   * - ``flat-6``
     - ba61dab
     - all, flat
     - flat timing, clock trees
     - +11.0
     - 0
     - +7.2
     -
     -
     -
     - flat_timing.rst
   * - ``signoff-tracker-2``
     - ba61dab
     - ``dir_tracker`` (``route-6``)
     - whole sign-off
     -
     -
     - -1.2 (SS)
     -
     -
     -
     - signoff_pass.rst
   * - ``route-9``
     - b0d3225
     - ``dir_tracker``, ``aweigh_dir``
     - GDS, views (eco stage)
     - +24.4, +22.4
     - 0
     - +10.1, +6.7
     - 0
     - 0
     - 21,255, 136,070
     - signoff_pass.rst
   * - ``flat-7``
     - b0d3225
     - all, flat
     - flat timing, clock trees
     - +11.0
     - 0
     - +6.7
     -
     -
     -
     - flat_timing.rst
   * - ``mutants-3``, ``mutants-4``
     - 909c097, 55ec29e
     - all, scratch copy
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``signoff-tracker-slack-3``
     - b0d3225
     - ``dir_tracker`` (``route-9``)
     - sign-off slack and electrical
     - +31.1
     - 0
     - +8.4
     -
     -
     -
     - signoff_pass.rst
   * - ``signoff-top-*``
     - 909c097 to b0d3225
     - ``aweigh_dir`` (``route-7`` to ``route-9``)
     - sign-off groups
     - +31.6
     - 0
     - +7.9
     -
     -
     -
     - signoff_pass.rst
   * - ``bench-weak-1``
     - dea32cb
     - all, bench
     - runs ``park_order``, ``wb_err_owner`` (both fail)
     -
     -
     -
     -
     -
     -
     - weaknesses.rst
   * - ``bench-fix-1``
     - df9eea9
     - all, bench
     - 11 runs pass, seeds 1 to 3
     -
     -
     -
     -
     -
     -
     - weaknesses.rst
   * - ``signoff-tracker-3``
     - 5662e6f
     - ``dir_tracker`` (``route-9``)
     - whole sign-off, stopped after 2 h 20 min
     -
     -
     -
     -
     -
     -
     - signoff_pass.rst
   * - ``route-10``
     - df9eea9
     - ``dir_tracker``, ``aweigh_dir``
     - GDS, views, project checks
     - +24.2, +32.0
     - 0
     - +10.1, +6.6
     - 0
     - 0
     - 21,346, 135,981
     - late_layout.rst
   * - ``flat-8``
     - df9eea9
     - all, flat
     - flat timing, clock trees
     - +11.0
     - 0
     - +6.6
     -
     -
     -
     - late_layout.rst
   * - ``signoff-tracker-4``
     - 7736cfc
     - ``dir_tracker`` (``route-10``)
     - whole sign-off, stopped after 93 min (ir failed)
     -
     -
     -
     -
     -
     -
     - signoff_pass.rst
   * - ``mutants-5``
     - df9eea9, 7736cfc
     - all, scratch copy
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``route-11``
     - 70e9a95
     - ``dir_tracker``, ``aweigh_dir``
     - GDS, views, project checks
     - +26.6, +22.4
     - 0
     - +7.6, +4.0
     - 0
     - 0
     - 21,275, 136,055
     - late_layout.rst
   * - ``flat-9``
     - 70e9a95
     - all, flat
     - flat timing, clock trees
     - +11.0
     - 0
     - +4.0
     -
     -
     -
     - late_layout.rst
   * - ``mutants-6``
     - c829572 (bench)
     - ``aweigh_dir``, scratch copy
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``route-12``
     - 23a566d
     - all, from an empty build on a new machine
     - GDS, views
     - +24.5, +26.6, +23.1
     - 0
     - +10.1, +7.6, +10.0
     - 0
     - 0
     - 20,480 (core), 21,275, 136,440
     - late_layout.rst
   * - ``signoff-bank-3``
     - 23a566d
     - ``dir_bank`` (``route-12``)
     - whole sign-off: OPEN, mutants only (tool)
     - +24.5
     -
     - +10.1
     -
     -
     -
     - signoff_pass.rst
   * - ``signoff-tracker-5``
     - 23a566d
     - ``dir_tracker`` (``route-12``)
     - whole sign-off, every check but the audits ended (all pass, mutants
       open); no verdict at the session's end
     -
     -
     -
     -
     -
     -
     - signoff_pass.rst
   * - ``route-13``
     - 12de97f
     - all, from an empty build on a second new machine
     - GDS, views; every level the same bytes as ``route-12``
     - +24.5, +26.6, +23.1
     - 0
     - +10.1, +7.6, +10.0
     - 0
     - 0
     - 20,480 (core), 21,275, 136,440
     - late_layout.rst
   * - ``signoff-bank-4``
     - 12de97f
     - ``dir_bank`` (``route-13``)
     - whole sign-off: OPEN, mutants only (tool); as ``signoff-bank-3``
     - +24.5
     -
     - +10.1
     -
     -
     -
     - signoff_pass.rst
   * - ``checks-13``
     - 12de97f
     - all (``route-13``), flat
     - the project's checks: floorplan, feed points, SLVT, clock trees, scan
       shift, reset, FIFO proofs, flat timing; all pass
     - +11.0
     - 0
     - +1.4
     -
     -
     -
     - late_layout.rst
   * - ``signoff-tracker-6``
     - d0f644e
     - ``dir_tracker`` (``route-13``)
     - whole sign-off: OPEN, on the 'tool:' rows only (mutants and the four
       audits, stopped by their 120-minute time-out)
     - +34.0
     -
     - +2.6
     -
     -
     -
     - signoff_pass.rst
   * - ``signoff-top-1``
     - 7cd3d0a
     - ``aweigh_dir`` (``route-13``)
     - whole sign-off: static drop (6.10%) and routing (13 markers at the
       notch) fail, mutants open (tool), the rest that ended passes
     - +14.0
     -
     - +8.2
     -
     - 13
     -
     - signoff_pass.rst
   * - ``route-14``
     - 47c6226
     - ``aweigh_dir``, with five M8 and M9 straps a rail between feed points
     - GDS, views
     - +14.6
     - 0
     - +15.8
     - 0
     - 0
     - 136,300
     - signoff_pass.rst
   * - ``signoff-top-ir-3``
     - 50a4677
     - ``aweigh_dir`` (``route-14``)
     - power and ir: 3.43% / 3.41%, the point model's share (tool row)
     -
     -
     -
     -
     -
     -
     - signoff_pass.rst
   * - ``route-15``
     - fdbc0c1
     - ``aweigh_dir``, with the notch strip obstructed between pin windows
     - GDS
     - +29.4
     - 0
     - +10.0
     - 0
     - 0
     - 136,262
     - signoff_pass.rst
   * - ``signoff-top-routing-2``
     - fdbc0c1
     - ``aweigh_dir`` (``route-15``)
     - routing: every rule item passes, no marker
     -
     -
     -
     -
     - 0
     -
     - signoff_pass.rst
   * - ``checks-14``
     - 57841f7
     - all (``route-15`` top), flat
     - the project's checks: floorplan, SLVT, clock trees, scan shift, reset,
       FIFO proofs, power sources, flat timing; all pass
     - +8.1
     - 0
     - +7.8
     -
     -
     -
     - signoff_pass.rst
   * - ``signoff-top-2``
     - f061a92
     - ``aweigh_dir`` (``route-15``)
     - whole sign-off: OPEN, on the tool rows (mutants, static drop) and the
       partitions' open runs (levels); routing and drc pass
     - +30.9
     -
     - +9.0
     -
     - 0
     -
     - signoff_pass.rst
   * - ``eco-a-1``
     - 4214611
     - ``dir_bank``, change A patched into the finished bank
     - GDS
     - -348.5
     - -205,700
     - +10.3
     - 677
     - 0
     - 12,646
     - eco_a.rst
   * - ``eco-a-4``
     - be94e30
     - ``dir_bank``, change A patched into the finished bank
     - GDS
     - -2.0
     - -2
     - +10.4
     - 2,255
     - 0
     - 12,836
     - eco_a.rst
   * - ``hook-1``
     - 0e1d16e
     - all, from the clock tree on, with the router's commands in the layout
       hooks
     - GDS, views; every level the same bytes as ``route-13`` and ``route-15``
     - +11.0, +26.6, +29.4 (finish reports)
     - 0
     - +9.6, +7.6, +10.0
     - 0
     - 0
     - 12,571, 21,275, 136,262
     - late_layout.rst
   * - ``mutants-7``
     - f2612a9
     - all
     - mutants on the RTL itself
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``signoff-bank-5``
     - 400e247
     - ``dir_bank``
     - whole sign-off, SIGNOFF PASS
     - +24.5
     - 0
     - +10.1
     - 0
     - 0
     - 12,571
     - signoff_pass.rst
   * - ``bench-cases-1``
     - a7693f8
     - all, bench
     - 8 runs of the open review cases fail as listed, 11 runs pass; both
       simulators
     -
     -
     -
     -
     -
     -
     - protocol_cases.rst
   * - ``handoff-1``
     - dc81a32
     - all (``route-13`` partitions, ``route-15`` top)
     - hand-off of the base; every file the flow also makes has the same bytes
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - ``handoff-2``
     - dc81a32
     - all, change A's bank from ``make eco-a``, the base tracker standing in
       for change B
     - trial of the ECO path; every pin of the ECO bank as in the base
     - +1.2 (the ECO bank)
     -
     - +10.3
     -
     - 0
     -
     - handoff.rst
   * - ``ir-1``
     - f8afb48
     - ``aweigh_dir``, with M7 pairs on the partitions' middles and 2 um M8
       and M9 straps
     - GDS; sign-off ir 1.89% (VDD) and 1.59% (VSS), passes
     - +17.9
     - 0
     - +10.2
     - 0
     - 0
     - 136,217
     - top_ir.rst
   * - ``signoff-top-routing-3``
     - f8afb48
     - ``aweigh_dir`` (``ir-1``)
     - routing: every rule item passes, no marker
     -
     -
     -
     -
     - 0
     -
     - top_ir.rst
   * - ``signoff-top-slack-1``
     - f8afb48
     - ``aweigh_dir`` (``ir-1``)
     - slack: 36 of 36 items pass
     - +18.3
     -
     - +9.3
     -
     -
     -
     - top_ir.rst
   * - ``eco-a-8``
     - uncommitted, before 6bf1cbd
     - ``dir_bank``, 44-cell masking patch
     - GDS
     - -274.1
     -
     - +9.7
     - 1
     - 0
     -
     - eco_a.rst
   * - ``eco-a-14``
     - 6bf1cbd
     - ``dir_bank``, 100-cell masking patch
     - GDS
     - -351.2
     - -63,056
     - +8.9
     - 226
     - 0
     - 12,590
     - eco_a.rst
   * - ``eco-b-1``
     - 62eb8bf
     - ``dir_tracker``, 111-cell stray-ack patch
     - GDS
     - +26.7
     - 0
     - +7.6
     - 0
     - 0
     - 21,287
     - eco_b.rst
   * - ``signoff-top-3``
     - 0526431
     - ``aweigh_dir`` (``ir-1``)
     - whole run stopped by lack of memory after equiv; no verdict
     -
     -
     -
     -
     -
     -
     - top_ir.rst
   * - ``signoff-top-drc-3``
     - 0526431
     - ``aweigh_dir`` (``ir-1``)
     - drc (605 of 3,025 windows) and lvs pass
     -
     -
     -
     -
     -
     -
     - top_ir.rst
   * - ``protocol-synth-1``
     - 30e459d (bank), b63b1a9 (tracker)
     - ``dir_bank``, ``dir_tracker``
     - synthesis
     - bank +5, tracker -33 (estimates)
     -
     -
     -
     -
     -
     - protocol_cases.rst
   * - ``protocol-sim-1``
     - 30e459d
     - all, bench (four-state)
     - 19 runs pass, seeds 1 to 5
     -
     -
     -
     -
     -
     -
     - protocol_cases.rst
   * - ``protocol-sim-2``
     - 30e459d
     - all, bench (Verilator)
     - 19 runs pass, seed 1
     -
     -
     -
     -
     -
     -
     - protocol_cases.rst
   * - ``protocol-model-1``
     - 70e2236
     - message and pipeline models
     - ``make model``, faults and open cases
     -
     -
     -
     -
     -
     -
     - protocol_cases.rst
   * - ``trial-a``
     - f2612a9 and scratch RTL
     - ``dir_tracker``, set pool alone (not committed)
     - finish, GDS
     - +23.6
     - 0
     - +5.4
     -
     - 0
     - 16,107
     - tracker_ports.rst
   * - ``trial-b``
     - f2612a9 and scratch RTL
     - ``dir_tracker``, set pool, packed lanes, pins cut (not committed)
     - finish, GDS
     - +31.7
     - 0
     - +7.5
     -
     - 0
     - 15,328
     - tracker_ports.rst
   * - ``mutants-8``
     - 7765b0a
     - all
     - mutants after the protocol fixes: bank 25/30 (fails its 85% bar),
       tracker 27/30 and 16/20, top 28/30 and 17/20
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``route-16a``
     - f6d54f9
     - all, the fixed RTL
     - partitions to GDS; top stopped in its route stage
     - +38.3 / +22.0
     - 0
     - +8.0 / +2.3
     - 1 (top, after repair)
     - 0
     -
     - fixed_rtl_layout.rst
   * - ``route-16b``
     - 5aba29a
     - all, plain rule on the partitions' clock leaf nets
     - GDS; flat SS -3.4 ps
     - +16.0 (top)
     - 0
     - +10.6 (top)
     - 0
     - 0
     -
     - fixed_rtl_layout.rst
   * - ``route-16``
     - e6464db
     - all, scan ports at 60% in every mode
     - GDS
     - +45.2 / +12.4 / +23.8
     - 0
     - +8.7 / +0.8 / +10.9
     - 0
     - 0
     - 12,554 / 21,525 / 136,123
     - fixed_rtl_layout.rst
   * - ``checks-16``
     - e6464db
     - all (``route-16``), flat
     - equivalence, floorplan, flow gate, scan shift, reset, flat timing (SS +12.4 ps,
       FF hold +0.8 ps), clock report, SLVT, FIFO proofs: all pass
     -
     -
     -
     -
     -
     -
     - fixed_rtl_layout.rst
   * - ``model-pool-1``
     - 8b75e42
     - message and pipeline models with the set pool and message credits
     - ``make model``, faults and open cases; no deadlock, held sets not
       reached
     -
     -
     -
     -
     -
     -
     - pool_model.rst
   * - ``mutants-9``
     - 9bd6bb0
     - all
     - bench, coverage and mutants with the grouped bench runs (eleven) and
       two new bank cases: bank 26/30 and 16/20, tracker 27/30 and 16/20, top
       28/30 and 17/20
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``eco-a-17``
     - 8f9a2f0
     - ``dir_bank`` of the present RTL, masking patch fitted to it (141 cells)
     - GDS
     - -378.5
     - -71,940
     - +8.2
     - 4
     - 0
     - 12,487
     - eco_a.rst
   * - ``eco-a-18``
     - between 8f9a2f0 and 4504a03
     - ``dir_bank`` of the present RTL, first second pick (140 cells)
     - GDS
     - -216.3
     - -32,357
     - +8.1
     - 8
     - 0
     - 12,480
     - eco_a.rst
   * - ``eco-a-23``
     - between 8f9a2f0 and 4504a03
     - ``dir_bank`` of the present RTL, flat second pick (189 cells), base cells sized
     - GDS
     - -1.6
     - -2
     - +8.8
     - 16
     - 0
     - 12,495
     - eco_a.rst
   * - ``eco-a-29``
     - 4504a03
     - ``dir_bank`` of the present RTL, second pick (205 cells), 238 added, 55 resized
     - GDS
     - +1.3
     - 0
     - +8.2
     - 16
     - 0
     - 12,489
     - eco_a.rst
   * - ``so-eco-a-29``
     - 4504a03
     - ``dir_bank`` with change A (``eco-a-29``)
     - slack, electrical, frozen, goals: slack and frozen pass, electrical fails on 17 scan
       enable pins at SS, goals error on the die area
     - +11.3
     -
     - +7.8
     -
     -
     -
     - eco_a.rst
   * - ``route-17``
     - e715a3e
     - all, the mended RTL; bank placement density 0.58
     - GDS; the same bytes from committed files in a second build
     - +37.2 / +27.4 / +21.5
     - 0
     - +10.4 / +10.1 / +16.3
     - 0
     - 0
     - 12,426 / 21,680 / 137,509
     - function_defects.rst
   * - ``checks-17``
     - e715a3e
     - all (``route-17``), flat
     - equivalence, floorplan, flow gate, scan shift, reset, flat timing (SS
       +3.9 ps, FF hold +10.1 ps), clock report, SLVT, FIFO proofs: all pass
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``eco-a-30``
     - e715a3e
     - ``dir_bank``, change A on the bank of ``route-17``
     - GDS; both proofs pass
     - -14.5
     -
     - +28.6 / +10.3
     - 0
     - 0
     -
     - function_defects.rst
   * - ``eco-b-2``
     - e715a3e
     - ``dir_tracker``, change B on the tracker of ``route-17``
     - GDS; both proofs pass
     - +10.2
     -
     - +25.9 / +10.1
     - 0
     - 0
     -
     - function_defects.rst
   * - ``signoff-tracker-fn-7``
     - 585f164
     - ``dir_tracker``, ``--only lock,design,bench,mutants,coverage``
     - all pass: workload 1.713, latency 10, lines 98.3%, branches 95.0%,
       mutants 27/30 and 16/20
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-bank-fn-7``
     - 585f164
     - ``dir_bank``, ``--only lock,design,bench,mutants,coverage``
     - all pass: workload 1.713, latency 10, lines 100%, branches 99.5%,
       mutants 26/30 and 15/20
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-bank-7``
     - 585f164
     - ``dir_bank`` of ``route-17``, whole run, ``--record``
     - SIGNOFF PASS, 28 checks pass; workload 1.713, mutants 26/30 and 15/20,
       lines 100%, branches 99.5%, IR 0.38%, 97.9 mW; the case
       ``older_line_waiter`` is not among its runs
     - +44.0
     -
     - +10.1
     -
     - 0
     - 21,896 (die)
     - function_defects.rst
   * - ``signoff-top-3``
     - 4f87f8e
     - ``aweigh_dir`` of ``route-17``, whole run, ``--record``
     - SIGNOFF FAIL: 24 checks pass (slack, drc, lvs, routing, audits); bench,
       gatesim, coverage and mutants fail on ``older_line_waiter``, then still
       in ``cases_order``; levels finds no partition run of these GDS files
     - +20.9
     -
     - +15.8
     -
     - 0
     -
     - function_defects.rst
   * - ``route-18``
     - a8df765
     - all, RTL of ab1b57d; clock pin delays at the top, router outputs held
       40 ps, SRAM feed buffers resized
     - GDS; first top route stopped at -111.4 ps on global routes (f0d9568
       fixed it)
     - +45.0 / +15.8 / +15.8
     - 0
     - +10.2 / +4.1 / +14.7
     - 0
     - 0
     - 12,485 / 21,726 / 136,994
     - function_defects.rst
   * - ``checks-18``
     - a98f456
     - all (``route-18``), flat
     - equivalence, floorplan (with its 24 fault cases), scan shift, reset,
       flat timing (SS +2.2 ps, FF hold +5.0 ps), clock report (port skew
       30.1 / 20.3 / 24.6 ps at SS), SLVT, FIFO proofs: all pass
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``eco-a-32``
     - a8df765
     - ``dir_bank``, change A on the bank of ``route-18``
     - GDS; both proofs pass; 290 added, 52 moved
     - +4.0
     -
     - +31.1 / +10.2
     - 0
     - 0
     -
     - function_defects.rst
   * - ``eco-b-3``
     - a8df765
     - ``dir_tracker``, change B on the tracker of ``route-18``
     - GDS; both proofs and the scan shift pass; 104 added
     - +15.7
     -
     - +10.0 / +4.2
     - 0
     - 0
     -
     - function_defects.rst
   * - ``signoff-bank-8``
     - 4d8c119
     - ``dir_bank`` of the first ``route-18`` bank, whole run, ``--record``
     - SIGNOFF FAIL: 27 checks pass; clocks fails on port skew at SS, 53.1 ps
       against 47.6 (twenty ``msg_victim_tag`` registers behind a slow feed
       buffer)
     - +52.3
     -
     - +10.7
     -
     - 0
     - 21,896 (die)
     - function_defects.rst
   * - ``signoff-bank-9``
     - a8df765
     - ``dir_bank`` of ``route-18``, whole run, ``--record``
     - SIGNOFF PASS, 28 checks pass; workload 1.713, latency 10, lines 100%,
       branches 99.5%, mutants 26/30 and 15/20, IR 0.38%, port skew 20.0 ps,
       98.1 mW
     - +57.5
     -
     - +9.6
     -
     - 0
     - 21,896 (die)
     - function_defects.rst
   * - ``signoff-tracker-fn-9``
     - a8df765
     - ``dir_tracker``, ``--only lock,design,bench,mutants,coverage``
     - all pass: workload 1.713, latency 10, lines 98.5%, branches 95.3%,
       mutants 26/30 and 16/20
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``trk-audit-1.6d``
     - 585f164
     - ``dir_tracker`` of ``route-17``, ``--only clocks``, signoff 1.6d
     - OPEN: the func audit traced 798 of 1,828 ports before its 120-minute
       time-out
     -
     -
     -
     -
     -
     -
     - signoff/pending
   * - ``signoff-top-4``
     - 4d8c119
     - ``aweigh_dir`` of the first ``route-18`` top, whole run
     - stopped after coverage (lock to coverage passed), when flat timing
       showed the router outputs' hold and the top was to be laid out again
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``model-18``
     - ea6953c
     - the six models, 24 faults and 2 open cases (``make model``,
       ``model-faults``, ``model-open``)
     - all pass, every fault found, both open cases fail as listed
     -
     -
     -
     -
     -
     -
     - doc/model.rst
   * - ``signoff-top-5``
     - a8df765
     - ``aweigh_dir`` of ``route-18``, whole run, ``--record``, after
       ``signoff-bank-9`` in the same build
     - SIGNOFF FAIL: 28 checks pass (slack, drc, lvs, routing, ir 1.89%, the
       four audits, bench, gatesim, mutants 90% and 85%, lines 99.3%, branches
       97.6%); levels fails on the tracker, which has no whole run of this GDS
       (a 'tool:' row since dddec81)
     - +18.3
     -
     - +14.5
     -
     - 0
     - 296,280 (die)
     - function_defects.rst
   * - ``route-19``
     - ba6df91
     - all, RTL of fd1ed18; the bank's GDS as in ``route-18``; a kept wiring
       fault routed again from its global route; router outputs at 0 ps of
       minimum delay again
     - GDS
     - +45.0 / +25.0 / +13.8
     - 0
     - +10.2 / +3.1 / +15.2
     - 0
     - 0
     - 12,485 / 21,736 / 137,652
     - function_defects.rst
   * - ``checks-19``
     - ba6df91
     - all (``route-19``), flat, with the top's own port references
     - equivalence, floorplan, scan shift, reset, flat timing (SS +10.1 ps,
       FF hold +3.1 ps), clock report, SLVT (16.2%, 10.1%, 9.6%): all pass
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``eco-a-33``, ``eco-b-4``
     - ba6df91
     - changes A and B on ``route-19``
     - GDS; proofs and counts pass; A 290 added, 52 moved; B 98 added
     - +4.0 / +10.0
     -
     - +10.2 / +3.1
     - 0
     - 0
     -
     - function_defects.rst
   * - ``eco-sim-19``
     - ba6df91
     - the ECO revision's bench (``make eco-sim``, four-state simulator)
     - 13 pass, ``deferred_during_final_pass`` the listed miss
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-tracker-fn-10``, ``signoff-top-fn-10``
     - fd1ed18
     - ``dir_tracker`` and ``aweigh_dir``, ``--only
       lock,design,bench,mutants,coverage``
     - all pass: tracker lines 98.5%, branches 95.3%, mutants 26/30 and
       16/20; top lines 99.3%, branches 97.6%, mutants 90% and 85%; workload
       1.713
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``model-19``
     - 81f1376
     - the six models, 25 faults, 1 open case
     - all pass, every fault found, ``MSG_CREDITS`` fails as listed
     -
     -
     -
     -
     -
     -
     - doc/model.rst
   * - ``signoff-bank-eco-3``
     - a8df765 (ECO bench of ba6df91)
     - ``dir_bank`` with change A (``eco-a-33``), whole run
     - SIGNOFF FAIL: 28 checks pass (frozen among them, 67 cells moved);
       design fails on 13 bench runs against a limit of 12, and record has no
       row yet
     - +15.7
     -
     - +9.5
     -
     - 0
     - 21,896 (die)
     - function_defects.rst
   * - ``signoff-bank-eco-4``
     - f325e36
     - ``dir_bank`` with change A (``eco-a-33``), whole run, ``--record``, the
       ECO bench's twelve runs
     - SIGNOFF PASS, 29 checks pass; workload 1.713, 98.2 mW
     - +15.7
     -
     - +9.5
     -
     - 0
     - 21,896 (die)
     - function_defects.rst
   * - ``route-20``
     - 5d5a566
     - all, RTL of 5d5a566 (late deferrals, named readers, spare entries, paced quiet time, same-line evict hold)
     - GDS
     - +21.8 / +12.2 / +10.9
     - 0
     - +9.3 / +10.0 / +15.4
     - 0
     - 0
     - 12,896 / 23,539 / 141,812
     - function_defects.rst
   * - ``checks-20``
     - 5d5a566
     - all (``route-20``)
     - all pass but the top's floorplan check: chain 181 ends on a synchronizer first stage; flat SS +8.0 ps, FF hold +9.3 ps
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-bank-10``
     - 3e24b9e
     - ``dir_bank`` of ``route-20``, whole run
     - stopped after electrical failed: slew at two scan enable buffers 0.359 ns (at most 0.32)
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``route-21``
     - 72a68eb
     - all; the bank's repairs see its enable tree; chains end on no first stage
     - GDS
     - +42.4 / +12.2 / +22.3
     - 0
     - +9.4 / +10.0 / +16.4
     - 0
     - 0
     - 12,906 / 23,539 / 141,091
     - function_defects.rst
   * - ``checks-21``
     - 72a68eb
     - all (``route-21``)
     - all pass but the top's floorplan check: 27 loads on ``scan_en_l1_0_net`` (at most 24)
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-bank-11``
     - 7db9170
     - ``dir_bank`` of ``route-21`` (and of ``route-22`` and ``route-23``), whole run
     - SIGNOFF FAIL: 27 checks pass; goals (die 22,516 um2, at most 21,900) and record (figures moved)
     - +48.8
     -
     - +9.3
     -
     - 0
     - 22,516 (die)
     - function_defects.rst
   * - ``route-22``, first
     - bd806e2
     - top, its enable tree held through placement's repairs
     - route: -22.3 ps on global routes (``req0_flit[87]`` to the ingress), below the stage's -19.0 ps
     - -22.3
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``route-22``
     - e48d86f
     - top, its placement timing repair taking out no buffer; partitions as ``route-21``
     - GDS
     - +13.4
     - 0
     - +15.0
     - 0
     - 0
     -
     - function_defects.rst
   * - ``checks-22``
     - 63181e1
     - all (``route-22``)
     - all pass; flat SS +12.2 ps, FF hold +9.4 ps
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``route-23``
     - 4a97b41
     - tracker and top, RTL of 7de999e; the bank's GDS as in ``route-21``
     - GDS
     - +42.4 / +17.7 / +21.4
     - 0
     - +9.4 / +7.1 / +16.3
     - 0
     - 0
     - 12,906 / 22,308 / 140,993
     - function_defects.rst
   * - ``checks-23``
     - 4a97b41
     - all (``route-23``), flat, equivalence, floorplan, scan, reset, SLVT
     - all pass: flat SS +17.7 ps, FF hold +7.1 ps; SLVT 25.3%, 10.8%, 12.8%; at most 24 loads on an enable net
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-bank-fn-13``, ``signoff-top-fn-13``
     - 3e24b9e
     - ``dir_bank`` and ``aweigh_dir``, ``--only lock,design,bench,mutants,coverage``
     - bank: mutants 25 of 30 (83.3%, at least 85); top: all pass
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-bank-fn-14``, ``signoff-tracker-fn-14``
     - 72a68eb
     - ``dir_bank`` and ``dir_tracker``, function only
     - bank: all pass (with ``evdone_deferral_granted``); tracker: mutants 25 of 30 (83.3%)
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``eco-sim-23``
     - 6d2cd51
     - the ECO revision's bench (``make eco-sim``, four-state simulator)
     - 12 pass; the drain after the core reset 26,650 cycles in ``cases_resets``
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``route-24``, four tries
     - b659bb0, beedeec, 2c3d76d, f5f380d
     - top, its input nets held through the tree, route and repair stages' timing repairs in turn
     - not taken: 46 router markers (first and third); logic still on ``req1_flit[86]`` (second, +13.6 ps) and on ``req1_flit[86]`` and ``[87]`` (fourth, +15.7 ps)
     -
     -
     -
     -
     - 46 / 0
     -
     - function_defects.rst
   * - ``eco-a-50``, ``eco-b-8``
     - 4e9ccce
     - changes A and B on ``route-23``
     - GDS; proofs and counts pass; A 338 added, 85 resized; B 138 added; A misses setup
     - -27.3 / +5.7
     -
     - +9.5 / +7.1
     -
     - 0
     -
     - eco_a.rst, eco_b.rst
   * - ``model-23``
     - 7974841
     - the seven models, 28 faults, 1 open case
     - all pass, every fault found, ``CHECK_EVDONE_DEFERS`` fails as listed
     -
     -
     -
     -
     -
     -
     - doc/model.rst
   * - ``signoff-tracker-fn-15``
     - 528ae93
     - ``dir_tracker``, function only
     - mutants 24 of 30 (80%); lines 98.2%, branches 94.4%; the rest pass
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``bank-record-1``
     - 528ae93
     - ``dir_bank`` of ``route-23``, ``--only size,placement,routing,slack`` and ``--only constrained``, ``--record``
     - figures renewed in runs/signoff.csv
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-top-6``
     - 528ae93
     - ``aweigh_dir`` of ``route-23``, whole run
     - SIGNOFF FAIL: 27 checks pass; electrical (2 inputs meet logic beside their port buffers) and record (power without partition runs in the build, wire length 2.6% off) fail; levels open (tracker)
     - +24.5
     -
     - +15.4
     -
     - 0
     - 296,280 (die)
     - function_defects.rst
   * - ``route-25``
     - b3c7226, 4e53bca
     - every level, RTL of b3c7226
     - not taken (the second mend followed); the tracker at density 0.64 stopped at one gcell edge over, at 0.62 it closed at +15.4 / +6.8; the top's repair stage moved six gates behind the port buffer of ``req1_flit[88]``
     - +42.4 / +15.4 / +15.4
     -
     - +9.4 / +6.8 / +10.1
     - 1 / 0
     - 0
     - 12,906 / 23,265 / 142,199
     - function_defects.rst
   * - ``checks-25``, ``eco-b-9``, ``signoff-tracker-fn-16``
     - 0f750aa
     - ``route-25``: project checks, change B, the tracker's function checks
     - the scan trace stopped at a CKINVDCx20 on the tracker's chain 39 (f09fe41 follows clock inverters), then every check passes; change B passes; tracker mutants 24 of 30 (80%)
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-bank-12``
     - f09fe41
     - ``dir_bank`` of ``route-21`` to ``route-26``, whole run
     - SIGNOFF FAIL: 27 checks pass, record among them; mutants 25 of 30 (83.3%), since the tracker no longer names a read that its EVDONE pass deferred; goals open (die 22,516 um2)
     - +48.8
     -
     - +9.3
     -
     - 0
     - 22,516 (die)
     - function_defects.rst
   * - ``route-26``
     - 52f14db, 0f750aa
     - tracker and top, RTL of 52f14db; the bank's GDS as in ``route-21``
     - GDS
     - +42.4 / +11.5 / +20.7
     - 0
     - +9.4 / +4.8 / +10.9
     - 0
     - 0
     - 12,906 / 24,007 / 142,220
     - function_defects.rst
   * - ``checks-26``, ``floorplan-26``
     - 228c204
     - all (``route-26``), flat, scan, reset, SLVT, FIFO proofs; ``make check-floorplan``
     - all pass: flat SS +11.5 ps, FF hold +4.8 ps; SLVT 25.3%, 15.4%, 12.1%; utilization 55.99% and 54.99%, channels 6.48 to 6.91 um
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``eco-b-10``
     - 228c204
     - change B on ``route-26``
     - GDS; proofs, count (83 added) and scan shift pass
     - +6.1
     -
     - +4.8
     -
     - 0
     -
     - eco_b.rst
   * - ``model-26``
     - 070b031
     - the eight models, 30 faults, no open case
     - all pass, every fault found (31 runs), ``make model-open`` has no open case; the new ``pipeline_pool_full`` keeps no spare entry
     -
     -
     -
     -
     -
     -
     - doc/model.rst
   * - ``signoff-tracker-fn-17``, ``signoff-bank-fn-15``
     - 228c204, 1b9b1f2
     - ``dir_tracker`` and ``dir_bank``, ``--only lock,design,bench,mutants,coverage``
     - tracker: mutants 26 of 30 (86.7%), 70% of control logic, failed only on its stale pending row; bank: all pass, mutants 26 of 30 with ``recount_after_kept_deferral``
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``eco-sim-26``
     - 2e94e34
     - the ECO revision's bench (``make eco-sim``)
     - 12 pass; the drain after the core reset 26,650 cycles in ``cases_resets``
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``tracker-clocks-3``
     - f09fe41
     - ``dir_tracker`` of ``route-25``, ``--only clocks``
     - the first timing audit (SS, before the exceptions) traced 689 of 1,826 ports in 87 minutes; stopped
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-top-7``
     - 228c204
     - ``aweigh_dir`` of ``route-26``, whole run, ``--record``
     - SIGNOFF FAIL: 27 checks pass; electrical and record fail only on their stale pending rows; levels open (tracker)
     - +29.7
     -
     - +10.5
     -
     - 0
     - 296,284 (die)
     - function_defects.rst
   * - ``top-elec-1``, ``signoff-tracker-fn-18``
     - 2b09fa6
     - ``aweigh_dir`` ``--only electrical`` and ``dir_tracker`` function checks, the stale rows removed
     - both pass: 13 of 13 electrical items; tracker mutants 26 of 30, lines 98.2%, branches 94.5%
     -
     -
     -
     -
     -
     -
     - function_defects.rst
   * - ``signoff-bank-13``
     - 46fc0d1
     - ``dir_bank`` of ``route-21`` to ``route-26``, whole run
     - SIGNOFF OPEN: 28 checks pass (mutants 26 of 30 with ``recount_after_kept_deferral``); goals open (die 22,516 um2, at most 21,900)
     - +48.8
     -
     - +9.3
     -
     - 0
     - 22,516 (die)
     - function_defects.rst
   * - ``area-trials-1``
     - 5c83fda and scratch settings
     - ``dir_tracker``, synthesis alone: derates, periods, effort, area weight, two bounds
     - synthesis; the settings give 17,451 to 17,903 um2 and the bounds 16,685 and 17,218, all above the 16,100 that a die of 35,000 allows
     -
     -
     -
     -
     -
     - 16,685 to 17,903 (synthesized)
     - tracker_area.rst
   * - ``signoff-tracker-7``
     - 8edfaa6
     - ``dir_tracker`` of ``route-26``, whole run, ``--record``
     - SIGNOFF OPEN: 23 checks pass; goals open (die 38,029 um2, at most 35,000); the four timing audits time out (547 ports traced in the first)
     - +22.1
     -
     - +3.6
     -
     - 0
     - 38,029 (die)
     - tracker_area.rst
   * - ``drain-loads-1``
     - 5c83fda (RTL of 52f14db), base and ECO revision
     - ``aweigh_dir``, a probe at the ports (not in this tree)
     - simulation; drains after a core reset of 10,137 to 36,506 cycles under the load of ``backlog_after_core_reset`` and up to 74,058 (ECO revision) and 60,390 (base) under loads that keep 16 or more lines of one set in use
     -
     -
     -
     -
     -
     -
     - weaknesses.rst
