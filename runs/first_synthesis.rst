First synthesis
===============

Run ``synth-1``, ``make synth`` at commit 84779e5 with the RTL of the three
levels as it first linted, eight threads, SS Liberty. Figures from
``build/LEVEL/synth/cells.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - SLVT
     - cell area (um2)
     - estimate in the plan
   * - ``dir_bank`` (WAYS 16)
     - 37,122
     - 5,030
     - 6.4%
     - 5,032
     - 56,000
   * - ``dir_tracker``
     - 94,273
     - 29,536
     - 5.0%
     - 15,622
     - 50,000
   * - ``aweigh_dir`` (own cells)
     - 39,739
     - 11,658
     - 2.6%
     - 6,831
     - 30,000

The bank is a third under its estimate with 16 ways, the most the requirements
accept, so ``WAYS`` stays 16 and the plan's bank size is corrected to the
synthesized figure rather than padded. The tracker is nearly twice its
estimate. Its 64 invalidation sets alone are 16,384 flops, and its message
queues, ack counters and entry state add 13,000 more. The locked cell limit of
the tracker (100,000) still holds it, with the layout's buffers on top. The top
carries the two 16-flit ingress buffers, the egress queues, the hub registers
and the fabric FIFOs, 11,658 flops in all.

Decisions:

- ``WAYS`` stays 16.
- The scan chain counts follow the flop counts at 390 flops a chain with room
  for the late changes: 16 for a bank, 80 for the tracker (56 were planned),
  and 32 for the top's core domain (24 were planned), so 178 scan ports.
- doc/plan.rst carries the corrected sizes.

Synthesis estimated the tracker 317 ps short of 952 ps on deep paths in its
entry control and ack counters, and met the bank and the top. The placed
timing in runs/first_placement.rst is the figure that counts.
