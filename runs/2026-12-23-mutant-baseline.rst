Mutant check baseline
=====================

The first ``signoff run --only mutants`` stopped before its first draw. With no mutant switched on, every bench run failed on the RTL as the check reads it, the first one as follows::

    run test=workload ... does not pass on the RTL as Yosys reads it:
    BENCH FAIL window 0 lane 0 beat 0: got 00010007 last 0, expected 00010161 last 0 (edge 889)

The same bench passed all twelve runs on the RTL in Verilator and in the four-state simulator, and ``test=workload`` passed on the synthesized netlist in the gate-level check.

Cause
-----

The check reads the RTL with Yosys, flattens it and simulates the result in Verilator. The histogram update wrote its incremented byte with a variable part-select, ``merged[8*u2_byte +: 8] = count_next``. Yosys turns that write into a mask and a select of the 8-bit count with a base of ``-8*u2_byte``, which is legal Verilog. Verilator 5.046 evaluates a select with a negative base as if the base were 0, and warns of it (``SELRANGE``) on the six copies, two banks in each lane. Every hit into bytes 1 to 3 of a word therefore wrote 0 into its byte, and only byte-0 bins counted.

A ten-line module with the same write, passed through the check's own Yosys commands, shows it (word 11223344, count ab):

.. list-table::
   :header-rows: 1

   * - Simulation
     - byte 0
     - byte 1
     - byte 2
     - byte 3
   * - Verilator, RTL
     - 112233ab
     - 1122ab44
     - 11ab3344
     - ab223344
   * - Verilator, Yosys output
     - 112233ab
     - 11220044
     - 11003344
     - 00223344
   * - Icarus and the four-state simulator, Yosys output
     - 112233ab
     - 1122ab44
     - 11ab3344
     - ab223344

Rewriting only those six lines of the flat model to the same function made all twelve runs pass under the check's own build command, so a race between gated clocks and the bench's SRAM model were ruled out.

Fix
---

The merge is now written per byte lane with constant selects (commit "Write the byte merge per byte lane with constant selects"). The function is unchanged, the bench passes all twelve runs, and the mutant check runs past its baseline.
