Trial synthesis and the lane count
==================================

We synthesized the full RTL at the slow corner (1.08 V, 125 C) with the committed synthesis script and ``constraints/func.sdc``, once with ``LANES = 4`` and once with ``LANES = 3``, on the RTL of commit 12ef1a8. Both runs keep every register by name, as the sign-off checks need.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area incl. SRAMs (um2)
     - Standard-cell area (um2)
     - Worst slack, ideal clocks (ns)
   * - 4
     - 47,603
     - 10,321
     - 1,631,712
     - 861,580
     - -1.33
   * - 3
     - 36,241
     - 7,870
     - 1,232,136
     - 654,536
     - -1.25

The plan counted about 7,000 cells a lane. A lane came out at about 11,400 cells, counting its share of the broadcast registers and counters. The angle pipeline alone is about 4,400 cells, of which about 1,800 are the four split multipliers, and the 24-bit hit time is carried through eleven stages. The registers outnumber the plan's estimate for the same reasons.

The requirement asks for the lane count between 3 and 5 that comes nearest 32,000 placed cells. Clock tree, hold buffers and repair add cells after synthesis, so four lanes would place well over 50,000 and three lanes about 40,000. We set ``LANES = 3``, which gives six SRAMs in three rows.

- The worst slack by ideal clocks and fan-out wires is -1.25 ns with three lanes. The synthesis estimate that counts layout repair says the clock is met with 0.02 ns to spare. Placement decides which is nearer.
- Both runs took under a minute on 8 threads.
