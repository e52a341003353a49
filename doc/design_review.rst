Design review
=============

These are the findings of the review of the plan, made before design work from the requirements and the plan alone. Each row gives a failing case, how serious it is, what the design does about it and the test or run that covers it. Rows 16 to 19 come from a second reading of the plan. Every covering test named below has been run on the design and passes: the bench runs and the layout items in the closing run of both revisions at commit f0cdac2 (run record "Closure of both revisions"), whose RTL is that of the freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Hits of two windows share the pipeline. Promoting the next track at a window start gives the last 11 to 14 pairs per lane of the old window the new track, and a clock gate that closes at the start freezes hits still in flight.
     - serious
     - Each hit carries its window tag, each lane has two track register sets chosen per stage by the tag, and clock gates follow stage valid bits.
     - Bench runs ``test=workload`` and ``test=partial``: back-to-back windows whose tracks differ by more than the gate, every pair checked against the model.
   * - 2
     - Hit h writes word 41 byte 0 on the edge where hit h+2 reads word 41 for byte 1. The SRAM defines no result for that read, and a forward keyed by bin misses it.
     - serious
     - Forward whole merged words by word address and write the whole word.
     - The bench's SRAM model corrupts a read that meets a write to the same word. Same-word and same-bin runs in ``test=workload``.
   * - 3
     - At a seam the reused bank's last two clears and the closing bank's last two hit writes are live together, four writes for one two-entry forward set without a bank key.
     - serious
     - Each bank keeps its own two-entry forward set, filled only by its own port-A writes.
     - ``test=workload`` and ``test=seam``: windows that end and begin in bins that the window before last filled.
   * - 4
     - Releasing a bank only after its results entered the FIFO gives about 286 cycles for a 256-hit window (0.90 pairs per lane per cycle).
     - serious
     - A bank is free once its last clear is issued, results wait in a result register per lane, and the hit port admits a window a pipeline depth ahead.
     - ``FIGURE pairs_per_lane_cycle`` of ``test=workload`` held to at least 1.0 by the locked goal, and ``test=short`` measuring 256 cycles a window.
   * - 5
     - A swap on the next window's first hit never reports the last window before a pause, and emits a zero result ahead of the first window after reset.
     - serious
     - A bank closes on the edge after its window's ``hit_last`` leaves the read stage.
     - ``test=random``: gaps of up to 700 cycles after ``hit_last`` with each window's result required within the specified latency. ``test=reset_core``: the first result after each reset belongs to the first window.
   * - 6
     - An asynchronous reset edge 0.3 ns before a clock edge clears ``hit_ready`` inside the concentrator's sampling window, and a cleared AXI request register can write register 0.
     - serious
     - Each reset is asserted and released on its own clock's edge in functional mode, ready outputs are registers that fall before the logic behind them enters reset, and the AXI response to a transfer that meets a core reset is specified.
     - ``test=reset_core``, ``test=reset_axi`` and ``test=reset_both``: each reset in every phase of a transfer, with assertions that no handshake completes while the logic behind it is in reset.
   * - 7
     - A core reset alone in mid-traffic restarts the block while the concentrator, not reset, resumes mid-window, so every later result pairs the wrong hits with a valid-looking ID.
     - serious
     - ``rst_n`` is the reset of the chip's whole ``clk`` domain, shared with the concentrator and the serializer, and every stream restarts at a boundary.
     - ``test=reset_core``: the block and its stream models are reset in mid-window and every later result is checked.
   * - 8
     - The south band held lane 3, the register file and the AXI slave at 75 to 84% before the tree and repair.
     - serious
     - The register file and the AXI slave sit at the south end of the west column, and each band is sized from its own cells at no more than 60%.
     - The floorplan run's per-band utilization and the first placement's congestion map, in runs/.
   * - 9
     - SRAM rows are impassable below Metal5, and about 470 nets met 333 tracks at the first wall.
     - serious
     - Track registers sit in the lanes so only the beat bus crosses, a channel of about 60 um separates each row's banks, and each wall's crossings are budgeted.
     - Global route with no overflow, and the floorplan record's count of nets crossing each wall.
   * - 10
     - Back-to-back SRAM rows put the macros' Metal2 shapes 0.06 um apart against a 0.21 um rule.
     - serious
     - A pinless halo of about 10 um separates rows 0 and 1, and rows 2 and 3.
     - The floorplan check holds the gap, and sign-off DRC on the GDS.
   * - 11
     - The register file's clock gate stopped its counters when it opened only on AXI writes.
     - minor
     - Only configuration registers are gated. Counters run on the free clock with their own enables.
     - ``test=workload`` reads every counter over AXI against the model.
   * - 12
     - After ``rst_n`` the hit port reopened with reset-value settings before software could rewrite them.
     - minor
     - ``RUN_ENABLE`` in ``CONTROL`` resets to 0 and holds the hit and track ports closed.
     - The reset runs check that no hit is accepted before ``RUN_ENABLE`` is set.
   * - 13
     - A ``clk`` register on an ``s_axi_`` path has 2 ps against the 7.14 ns budget.
     - minor
     - Every ``s_axi_`` port is driven and sampled by ``aclk`` registers only.
     - ``make check-axi-clock``: every one of the 166 paths at an ``s_axi_`` port of revision A's final netlist starts or ends at an ``aclk`` register (seen failing on a copy with one read-data register moved to ``clk``).
   * - 14
     - The area estimate held about 3,200 flops against about 4,700 named.
     - minor
     - The estimate was raised, and the first synthesis sets the outline.
     - The first synthesis record in runs/ compares the count with the plan.
   * - 15
     - Back-to-back scans overlap at the peak finder's row buffers where one window's last row meets the next window's first.
     - minor
     - The neighbor row is masked across the seam.
     - ``test=seam``: clusters at angle bins 0 and 63 in consecutive windows.
   * - 16
     - With ``result_ready`` low, results 0 and 1 fill the FIFO, result 2 waits in the lane registers, and windows 3 and 4, already admitted, are scanned and overwrite it.
     - serious
     - A window is admitted only while fewer than three windows are accepted and not fully sent, and the FIFO holds two windows (4 x ``LANES`` beats) besides the lane registers.
     - ``test=stall``: back-to-back 256-hit windows against a long ``result_ready`` stall, every result checked.
   * - 17
     - Two 10-hit windows with two groups waiting: group 3 loads into the set of window 1 before the peak finder takes bank 1, so window 1 reports group 3's ID.
     - serious
     - Each window's ID and final pair count are queued, taken before its track set is freed, and removed when its result is written.
     - ``test=short``: 10-hit windows with later groups waiting, every ID and pair count checked.
   * - 18
     - The admission rule does not wait for the tracks, so a late group leaves window k counted against group k - 2's tracks.
     - serious
     - A third admission condition: group k is complete before the first hit of window k is accepted.
     - ``test=partial``: group k delayed until window k's hits wait at the port.
   * - 19
     - ``AWREADY`` and ``WREADY`` are still high on the ``aclk`` edge after the register file entered reset, so a write completes into a register file in reset.
     - serious
     - The synchronized core reset closes the AXI slave first, and the ``clk`` domain enters reset eight cycles later, when every accepted transfer has been performed.
     - ``test=reset_core``: ``rst_n`` asserted alone at every phase against ``aclk`` with a write waiting.
