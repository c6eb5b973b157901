Flat timing and clock trees
===========================

Run ``flat-1`` times the whole slice as one netlist: the top's finished netlist
with the finished netlists of ``dir_bank`` (four instances) and ``dir_tracker``,
each instance annotated with its own level's SPEF (``read_spef -path``). The
layouts are those of the flow at d987345, whose layout inputs are unchanged up
to 92d7383. The SPEFs were extracted from these databases:

.. code-block:: text

   da115a7fc6aa606b02567ab32871bd0c20b01a4d1891f3a34b8d6f4df4981a7e  build/dir_bank/7_finish.odb
   f1bd8b0b6ebbbd10ec1543b73aae6e0610235f282d30200565cb48635bb17954  build/dir_tracker/7_finish.odb
   1bd89d61ef209701e330e45f6e1a8f3411c71907a0b900037ed83f279588815c  build/aweigh_dir/7_finish.odb

Every session ran with ``THREADS=4``. Wall time and peak memory are those of
the session, as ``/usr/bin/time`` gives them.

Extraction
----------

We extract each level once. The platform's rules file holds a single model, so
the slow and the fast corner read the same SPEF. ``make spef-LEVEL`` redoes the
extraction when the hash of the database, ``flow/spef.tcl``, ``flow/common.tcl``,
the rules file or the router's version changes. A new date alone does nothing
(``touch flow/spef.tcl`` left the SPEF as it was, and a changed line redid it).

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - SPEF size
     - wall
     - peak memory
   * - ``dir_bank``
     - 51,959
     - 103 MB
     - 4.9 s
     - 0.40 GB
   * - ``dir_tracker``
     - 129,175
     - 174 MB
     - 8.8 s
     - 0.85 GB
   * - ``aweigh_dir``
     - 95,820
     - 192 MB
     - 11.1 s
     - 0.89 GB

As a check of the SPEF itself, the bank timed alone from ``7_finish.v`` and its
SPEF reads +10.96 ps setup at SS and +9.64 ps hold at FF, the same as the
finish stage's own extraction.

Flat timing
-----------

Each mode and corner is one session with one corner's Liberty loaded, the top's
constraints of that mode, the 5% derate of ``constraints/derates.sdc`` and twice
that on the SRAMs. A run passes only with no negative slack, no untimed endpoint,
no input without a delay (unless a path bound times it), no loaded driver
without parasitics and no warning from the SPEF reader or in the log.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup ps
     - hold ps
     - wall
     - peak memory
   * - func
     - SS
     - +11.0
     - +14.2
     - 27.9 s
     - 2.44 GB
   * - func
     - FF
     - +280.7
     - +5.2
     - 29.6 s
     - 2.44 GB
   * - shift
     - SS
     - +606.0
     - +14.2
     - 33.7 s
     - 2.44 GB
   * - shift
     - FF
     - +778.4
     - +5.2
     - 36.8 s
     - 2.44 GB

All four pass. The worst paths are these:

.. code-block:: text

   func SS setup  u_bank1/pass_kind[1]$_SDFF_PP0_/QN -> u_bank1/g_way[5].g_used.u_way.next_entry[50]$_SDFF_PP0_/D
   func SS hold   ack1_flit[6] -> u_ack_ingress.ack_flit[22]$_SDFF_PP0_/D
   func FF setup  u_ingress0.u_credit.credit$_SDFF_PP0_/QN -> req0_credit
   func FF hold   u_ingress1.g_slot[5].stored[55]$_DFF_P_/QN -> u_ingress1.g_slot[13].stored[55]$_DFF_P_/SI
   shift setup    core_rst_n -> u_reset.u_core_to_fabric.first_stage$_DFF_P_/D

Every run reads 2,651 drivers without parasitics, all of them open outputs
(2,635 inverted carry outputs of full adders and 16 unread data bits of the
tracker's register files), and none partly annotated. The setup check
lists 24 endpoints that we count apart: 20 input bits that drive nothing (the
low bits of the request flits and of the memory response) and the first stage
of the four reset synchronizers, whose only start is a reset port bounded by
``set_max_delay``. ``core_rst_n`` and ``fabric_rst_n`` are the only inputs
without a delay.

Inside the partitions the flat figures match each level timed alone to 0.1 ps,
where the alone figure is taken over paths from its own registers. Paths that
enter from the top count in the flat column only, and one of them is the
tracker's worst setup at FF (from ``u_bank3/msg_core[1]``, 1.1 ps below its own
worst). The top's row compares its own endpoints in flat timing with the whole
top of the finish stage, which also times the partitions' pins by their views.

.. list-table::
   :header-rows: 1

   * - endpoints in
     - corner
     - alone setup / hold ps
     - flat setup / hold ps
   * - each bank
     - SS
     - +10.96 / +25.83
     - +11.0 / +25.8
   * - each bank
     - FF
     - +399.07 / +9.64
     - +399.1 / +9.6
   * - tracker
     - SS
     - +28.96 / +28.84
     - +29.0 / +28.8
   * - tracker
     - FF
     - +416.80 / +6.73
     - +415.7 / +6.7
   * - top's own endpoints
     - SS
     - +24.1 / +32.6 (finish stage)
     - +19.1 / +14.2
   * - top's own endpoints
     - FF
     - +285.6 / +5.2 (finish stage)
     - +280.7 / +5.2

The 4 to 6 ps of extra hold inside a block that ``flow/common.tcl`` allows for
was not seen. The top's worst setup path in flat timing runs from a tracker scan
flop to ``scan_out[93]`` (+19.1 ps), 5 ps below the finish stage's figure, which
times the tracker by its view.

Clock trees
-----------

``make clock-report`` times each level's finished layout with its own SPEF and
its functional constraints, one corner a session. Latency is the earliest early
and the latest late arrival at register clock pins, and at the SRAM and partition
clock pins apart. The port registers are those whose D is reached from an input
port through logic, or whose output reaches an output port, and their skew is
the spread of their mean arrivals. All times are in ps.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - clock
     - registers
     - latency
     - macros
     - macro latency
     - worst slew
     - port registers
     - port skew
   * - ``dir_bank``
     - SS
     - core_clk
     - 5,014
     - 359.1 to 463.7
     - 17
     - 334.7 to 410.3
     - 45.8
     - 549
     - 35.0
   * - ``dir_bank``
     - FF
     - core_clk
     - 5,014
     - 190.0 to 249.6
     - 17
     - 178.9 to 220.9
     - 25.7
     - 549
     - 23.1
   * - ``dir_tracker``
     - SS
     - core_clk
     - 29,930
     - 374.7 to 472.5
     - 4
     - 369.0 to 434.0
     - 47.9
     - 1,637
     - 30.2
   * - ``dir_tracker``
     - FF
     - core_clk
     - 29,930
     - 203.0 to 254.9
     - 4
     - 197.8 to 231.4
     - 28.0
     - 1,637
     - 16.9
   * - ``aweigh_dir``
     - SS
     - core_clk
     - 12,980
     - 653.9 to 786.3
     - 5
     - 256.3 to 299.2
     - 47.5
     - 543
     - 40.3
   * - ``aweigh_dir``
     - SS
     - fabric_clk
     - 537
     - 210.1 to 250.5
     - 0
     -
     - 23.9
     - 179
     - 2.0
   * - ``aweigh_dir``
     - FF
     - core_clk
     - 12,980
     - 343.6 to 419.6
     - 5
     - 134.2 to 159.1
     - 30.3
     - 543
     - 28.5
   * - ``aweigh_dir``
     - FF
     - fabric_clk
     - 537
     - 109.6 to 129.8
     - 0
     -
     - 12.7
     - 179
     - 3.1

The bank's latencies agree with ``report_clock_latency`` in the same setting
(334.7 to 463.7 at SS, 178.9 to 249.6 at FF over all its clock pins). The top's
macro columns are the partitions' clock pins, so its latency into a partition
is that column plus the partition's own row. Each session took 3 to 8 s and at
most 1.05 GB.

Spoiled inputs
--------------

``make flat-timing-faults`` runs each case of ``tests/cases/flat_timing`` at
func SS after the good inputs, and ``make clock-report-faults`` each case of
``tests/cases/clock_report`` on the bank at SS. Every case was caught:

.. list-table::
   :header-rows: 1

   * - case
     - line that caught it
   * - ``bank_given_tracker_spef``
     - SPEF of u_bank0 is written for 'dir_tracker', not dir_bank
   * - ``cut_tracker_spef``
     - 127350 loaded drivers unannotated
   * - ``dropped_input_delay``
     - no input delay: mem_rsp_data[65]
   * - ``dropped_output_delay``
     - unconstrained: mem_req_valid
   * - ``missing_tracker_spef``
     - no file .../dir_tracker.spef
   * - ``stale_bank_spef``
     - SPEF of u_bank0: the reader warned once (there is no net retired_net)
   * - ``stray_warning``
     - warnings in the log (1), port 'retired_port' not found
   * - ``tight_core_clock``
     - core_clk setup -289.0 ps at 32782 endpoints
   * - ``tight_hold``
     - core_clk hold -277.8 ps at 128049 endpoints
   * - ``clock_on_reset``
     - no clock reaches a register or macro
   * - ``cut_spef``
     - 51959 loaded drivers without parasitics
   * - ``missing_spef``
     - no file .../dir_bank.spef
   * - ``stale_spef``
     - the SPEF reader warned once
   * - ``stray_warning`` (clock report)
     - warnings in the log (1), port 'retired_port' not found
   * - ``wrong_level_spef``
     - .../dir_tracker.spef is written for 'dir_tracker'

Limits
------

- Coupling capacitance is timed as grounded, and no crosstalk analysis was run.
- The SRAMs have a typical view only, at every corner, with the doubled derate.
- The port budgets of the top's constraints count from the register nearest
  the mean clock arrival. In the flat netlist that register is taken among the
  partitions' registers too (at SS, ``u_tracker/u_inv.pending[142]``), while the
  top's own stages take it among the top's registers alone.
- A SPEF of the right level but an older layout, with every net name still
  present, would not be seen by the check. The hash stamp of ``spef-LEVEL`` is
  what keeps the SPEF in step with its database.
- The clock report refuses registers clocked on the falling edge; the design
  has none.
- The typical corner was not timed.

Second run
----------

Run ``flat-2`` repeated ``make flat-timing`` and ``make clock-report`` on the
layouts of 9ee5c1e, where the tracker and the top repair their scan enable
trees with the case analysis lifted. The bank's layout is unchanged. All four
flat runs pass with every driver annotated.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup ps
     - hold ps
   * - func
     - SS
     - +11.0
     - +20.1
   * - func
     - FF
     - +276.5
     - +4.2
   * - shift
     - SS
     - +589.6
     - +20.1
   * - shift
     - FF
     - +774.1
     - +4.2

The worst hold path at FF is now inside the top's message relay
(``g_relay[2].u_relay.credits[1]`` to ``held_header[55]``, a scan link), 4.2 ps,
the same figure as the top's own finish stage. The clock report changed only
at the tracker and the top, by less than 7 ps in latency; the top's core port
skew is now 34.7 ps at SS and 23.4 ps at FF.

Run ``flat-4`` repeated both on the layouts of ``route-6`` (commit c0d0a2f:
the tracker with the matched-writer change and its register files' grid, and
the top around it). All four flat runs pass.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup ps
     - hold ps
   * - func
     - SS
     - +5.4
     - +25.8
   * - func
     - FF
     - +282.7
     - +7.2
   * - shift
     - SS
     - +552.1
     - +25.8
   * - shift
     - FF
     - +760.0
     - +7.2

The clock report first failed on the new tracker: ten open driver pins with no
net made the timer warn, which the report counts as a failure. The report now
skips such pins, and its six fault cases are still caught. Port skew is 34.5
and 28.1 ps in the tracker, 27.2 and 21.5 ps at the top's core clock (SS, FF).

Thread count and run ``flat-5``
-------------------------------

CI failed on commit 4e14795 in its flat timing, which passed here on the same
commit:

.. code-block:: text

   worst setup -5.3 ps: u_tracker/u_control.older[555]$_SDFFE_PP0P_/QN -> scan_out[69]
   FAIL flat func slow: core_clk setup -5.3 ps at 2 endpoints
   PASS aweigh_dir: SLVT 13456 of 97801 cells, 13.8% (at most 35.0%)

The bank and the tracker came out with the same cell counts as here, the top
with 97,801 cells against 101,535. The flow asked for 8 threads, and the router
takes no more threads than the machine gives cores. The top, laid out again
here from synthesis under ``taskset`` on 4 cores, printed ``Using 4 thread(s)``
and gave CI's layout exactly: 97,801 cells, 13.8% SLVT and the same -5.3 ps
flat. Its global placement parted from the 8-thread run at the first
timing-driven step (``repair_design delta area`` 1,168.9 against 1,212.1 um2),
and its route met at +2.0 ps, so the routed repair, which ran only below 0 ps,
left it alone. The bank and the tracker laid out with 4 threads are identical
to those with 8, DEF, GDS, netlist, LEF and both views alike.

The failing path starts at the tracker's last register of a chain: 133 ps of
clock to output into ten loads, 357 ps of slew buffers inside the tracker, and
305 ps of buffers across the top to the port. Flat timing reads such a path up
to 7 ps worse than the top's own timing by the tracker's view, whose clock port
has no driver.

Mended in 909c097: the Makefile pins 4 threads and stops on a machine with
fewer cores, and the top aims for 15 ps of setup (5 before) and repairs a
routed layout with less than 10 ps. Run ``route-7`` (that commit, built from
an empty folder) gave the top +20.5 ps after a routed repair, and ``flat-5``
on it passed, but a second empty build of the same commit placed the top
otherwise again. The thread count was not the whole cause.

Make order
----------

The top's floorplan and placement read each partition's LEF and slow view.
The partition's placement wrote both, and its views stage overwrote them with
those of the finished layout. The top's placement waited only for the
partitions' placement, so under ``make -j2`` it read whichever file was there:

.. list-table::
   :header-rows: 1

   * - build
     - views read by the top's placement
     - first timing-driven repair
   * - 8 threads (``route-6``), and ``route-7``
     - placed
     - +1,212.1 um2
   * - ``route-7`` rebuilt
     - placed, partly finished
     - +1,259.8 um2
   * - 4 cores, and CI
     - finished
     - +1,168.9 um2

Four placements from one database with the finished views, two with 1 thread
and two with 4, all gave the same DEF. Since ba61dab the top's floorplan
depends on the partitions' finished views and abstracts, and the partitions'
placement writes no view. Run ``route-8`` is that commit from an empty folder,
with the bank and tracker of ``route-6``: the top placed exactly as the 4-core
build did, met setup after routing at +19.8 ps (SS) with hold +8.2 ps (FF),
so the routed repair left it, and finished at +19.4 and +8.2 ps with 94,481
cells, 12.2% SLVT, no router marker and 135,948 um2. It is EQUIVALENT to its
RTL, and the flow's gate, floorplan, scan-shift, reset, clock, SLVT and FIFO
checks pass on it. Run ``flat-6`` on it:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup ps
     - hold ps
   * - func
     - SS
     - +11.0
     - +17.6
   * - func
     - FF
     - +291.7
     - +7.2
   * - shift
     - SS
     - +559.2
     - +17.6
   * - shift
     - FF
     - +767.3
     - +7.2

The worst setup path at SS is the bank's own (+11.0 ps, as the bank alone
reads it), and the worst hold at FF is inside the tracker (+7.2 ps, a scan
link). The clock report gives the top's core clock 624.3 to 746.2 ps of
latency with 30.3 ps of port skew at SS (324.1 to 390.4 ps and 15.7 ps at
FF), and the fabric clock 2.0 and 3.7 ps.

Run ``flat-7`` repeated the checks on ``route-9`` (commit b0d3225), whose
``eco`` stage repairs hold one corner at a time (runs/signoff_pass.rst): the
tracker with its new hold buffers, the top laid out again around its views,
and the bank unchanged. All four flat runs pass.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup ps
     - hold ps
   * - func
     - SS
     - +11.0
     - +25.8
   * - func
     - FF
     - +284.3
     - +6.7
   * - shift
     - SS
     - +521.4
     - +25.8
   * - shift
     - FF
     - +749.1
     - +6.7

The clock report gives the top's core clock 614.1 to 732.6 ps of latency with
30.8 ps of port skew at SS (323.1 to 394.2 ps and 20.1 ps at FF), and the
tracker 34.6 and 28.1 ps, as before.
