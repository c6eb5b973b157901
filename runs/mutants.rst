Mutants
=======

Run ``mutants-1``: ``signoff run signoff/LEVEL.toml --only mutants -j 4`` to
``-j 6`` on the RTL of commit 3e1c91f with the bench of that time.

No level drew a mutant. Before drawing, the command runs the bench on the RTL
as its mutant flow reads it, and there the workload run failed at every level:

.. code-block:: text

   ERROR mutants 0 of 1 items passed, 147 s
     error run: with no mutant on, run test=workload of aweigh_tb does not pass
     on the RTL as Yosys reads it: BENCH FAIL response type 0 to core 0 for line
     000000080d5 that it has not requested, after: ERROR cycle 250

The same bench passes on the RTL in Verilator and in four-state simulation
(``make sim-all``), in the sign-off's own bench check at every level and in its
gate-level runs of the bank, and equivalence proves each level's netlists equal
to the RTL. Comparing the two readings at the bank's ports led to two lines
that write a variable part-select inside a loop:

.. code-block:: systemverilog

   grant_list[8 * grant_count[1:0] +: 8] = grantee_core[grantee];   // rtl/bank_decide.sv
   build_cores[8*build_step +: 8] <= entry_core[grant_entry];         // rtl/trk_control.sv

A scratch copy with both written as shifts and masks reads alike in both, and
there the mutants ran:

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 85%)
     - control logic (bar 70%)
   * - ``dir_bank``, first bench
     - 21 of 30
     - 11 of 20
   * - ``dir_bank``, with the added tests
     - 26 of 30 (86.7%), passed
     - 15 of 20 (75%), passed
   * - ``dir_tracker``, with the added tests
     - 25 of 30 (83.3%)
     - 14 of 20 (70%)
   * - ``aweigh_dir``, with the added tests
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)

The first difference at the bank's ports is bank 3's ``rsp_cores`` at cycle
249: ``b07030f0`` on the RTL, ``000030f0`` as the mutant flow reads it, so the
third and fourth cores of a grouped grant read as zero. The flow writes the
byte write at a variable position as a part-select with a negative signed
offset, which its simulator warns about (SELRANGE) and reads unshifted. A ten
line test of the construct alone gives the same wrong value in that simulator
and the right one in another.

The added tests caught nine bank mutants and two tracker mutants. The bank's
remaining survivors change only the chained flags and links that no output
reads yet, an unreachable bad-op check (the hub answers ops 6 and 7 itself),
message fields that the tracker ignores, or registers whose effect the bench
cannot see at the ports; one (an owner's own RDS) is not yet analysed.

Coverage on the real configurations passes at every level: the bank 100% of
lines and 99.5% of branches, the tracker 98.2% and 97.2%, the top 99.2% and
98.2%. What is left uncovered is mostly counter saturation, the tracker's
configuration retry and a few abort and fabric-error branches.

The fault is in the command's reading of the design, not in the design, so the
RTL keeps its form and the three levels' mutants stand in signoff/pending as
'tool:' rows. The tests added for the bank's survivors (in tb/tb_tests.sv) stay
in the bench. The tracker's survivors (the release order of waiting requests,
the invalidation pick, the WB_ACK timing of a matched writeback and the flush's
start) still need better tests, and the top has drawn no mutant yet.
