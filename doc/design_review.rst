Design review
=============

These are the findings of the review of the plan, made before design work from the requirements and the plan alone. Each row gives a failing case, how serious it is, what the design does about it and the test or run that covers it. Rows 16 to 19 come from a second reading of the plan. Every covering test named below has been run on the design and passes: the bench runs and the layout items in the closing run of both revisions at commit f0cdac2 (run record "Closure of both revisions"), whose RTL is that of the freeze. Rows 20 to 31 review the change of release 1.2 (``STATUS`` bit 2 and ``REVISION``, made in metal). Their covering runs are the bench runs ``status`` and ``status_reset``, the two assertions bound into the register file, the ``STATUS`` prediction on every read, and the project checks and sign-off items of the closing run of release 1.2 (run record "Release 1.2"). The cases marked as holding were checked on the changed RTL by a short simulation of our own, with a model of bits 1 and 2 built from the ports and compared on every cycle and every ``STATUS`` read, and by release 1.1's final databases and sign-off timing reports.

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
   * - 20
     - Window k is closed with results waiting (``windows_outstanding`` = 1) when window k + 1's first hit is accepted on edge E. In the cycle after E, ``window_open`` = 1 and the count is still 1, so without ``window_accepted`` bit 2 would read 0 for that cycle. A window of one hit has ``window_open`` low throughout, and its only cycle before the count rises is the one after its hit.
     - none, holds
     - The ``window_accepted`` term covers exactly the cycle before the count rises (1 + 1 > 1, and 0 + 1 > 0 for one hit). The count falls on the edge that accepts the last beat, so the read captured in the cycle that begins there already reads 0. The simulation found no failing cycle in about 464,000 over 10 seeds, and with the term removed it found 81 in one seed (the case above among them).
     - ``+test=status``: a window of one hit, the cycle after a first hit while a closed window waits, the cycle of the last beat and the one after. The no-gap assertion on every cycle of every run.
   * - 21
     - Two and three windows in flight with ``result_ready`` held low for about 2,400 cycles: can ``windows_outstanding`` (2 bits) wrap to 0 and clear bit 2?
     - none, holds
     - The hit port admits a first hit only while ``windows_outstanding + window_accepted`` is below 3, so the sum never exceeds 3, and the count cannot wrap. The stall held the count at 3 and ``hit_ready`` low, and bit 2 read 1 on every read. The sum less ``window_open`` equalled the model's count of closed windows on every cycle.
     - ``+test=status``: two windows in flight and results held for 2,000 cycles. An assertion that the sum never exceeds 3, beside the no-gap assertion, seen failing in ``make status-limit-fault``.
   * - 22
     - A window whose group has no active lane sends no beat with ``result_last``, so its count never falls, bit 2 stays 1 and the port closes after three windows.
     - none, holds
     - It cannot occur. A group ends only on a beat 1, so it holds at least one track and lane 0 is active in every window. A group of one track ends its window's results with lane 0's beat 1.
     - ``+test=status``: a group of one track.
   * - 23
     - Resets in mid-window. ``rst_n`` alone: results keep leaving during the eight closing cycles, and the three registers are cleared when the domain enters reset. ``aresetn`` alone: the slave's ``read_request`` is cleared while the register file reads it. Both together. What does the first ``STATUS`` read return after each?
     - none, holds
     - The three registers have their asynchronous reset from the ``clk`` domain reset and from nothing else. ``read_request`` changes only on ``aclk`` edges, so the register file sees it whole. The first read after ``rst_n`` (alone or with ``aresetn``) returned bit 0 = 1 and bits 1 and 2 = 0, and after ``aresetn`` alone the model's state, in 4, 4 and 3 resets of each of 10 seeds. ``REVISION`` read 1 and ``LANES`` 3 on every read.
     - ``+test=status_reset``: each reset alone and both together in mid-window, with results held, and the first read after each.
   * - 24
     - Which state a read returns. The address is accepted on ``aclk`` edge E, ``read_request`` rises on E, and the register file captures on the next ``clk`` edge.
     - none, holds
     - The capture is on E + 1, so the read returns the cycle that begins on E, after every hit and beat accepted on E, as the specification says. All of about 10,000 reads at random times in the simulation matched the model's state at their address edge.
     - The ``STATUS`` prediction checked on every read of every run.
   * - 25
     - The settings rule with ``RUN_ENABLE``. A write clearing it is performed on ``clk`` edge W, the first after ``write_request`` rises, ``hit_ready`` falls on W + 1, and a hit can still be accepted on W + 1. Does a read after the write's response see it?
     - none, holds
     - ``BVALID`` rises on W + 1 and its handshake is on W + 3 at the earliest, so a read whose address is accepted after the response is accepted on W + 5 or later and sees every accepted hit.
     - ``+test=status``: a ``STATUS`` read at the first edge after the response to a clearing write, with hits offered on every cycle.
   * - 26
     - The settings procedure does not end with back-to-back windows. With 300-hit windows sent without a gap, 38 to 40 of 40 pauses at random times read bit 1 = 1 in each of 10 seeds. Enabling the port to let that window finish lets the next one open in the following cycle, long before a write can clear ``RUN_ENABLE`` again.
     - serious
     - Specification, Status: settings are changed only after the hit source has stopped at a window boundary, which the chip's run control must arrange, and the advice to enable the port until the window ends is replaced. A pause that closes the port only at a window boundary would need an RTL change and is not part of this metal change.
     - ``+test=status``: a pause with the source stopped at a boundary reads bits 1 and 2 falling to 0, and a pause inside a window reads bit 1 = 1 until the port is enabled.
   * - 27
     - The plan changed the RTL in place and lifted its freeze. ``make`` then synthesizes and lays out the changed RTL afresh, so the checkout no longer rebuilds release 1.1's databases that the metal change starts from, and the base layers of such a rebuild would not match the ordered masks. Revision B's frozen check against revision A's release 1.1 database would also fail on the two changed read registers.
     - serious
     - Plan, Results pending in metal: release 1.1 is built from its own commit, taken from the repository's history into ``build/base`` with its own RTL and scripts, so no change of this tree reaches it. The metal change is a stage on each revision's final database of release 1.1, with its own sign-off configuration (same limits, a ``[frozen]`` table against release 1.1's layout of the same revision).
     - ``make base`` in ``make signoff`` compares both revisions' final DEF and GDS with release 1.1's recorded checksums, and ``make signoff-base`` runs release 1.1's own configurations on them.
   * - 28
     - The plan's places and route are those of revision A alone, and wrong about the read logic. In revision B the three registers stand at (60 to 108, 556 to 597) um and the read registers at (682, 19) and (416, 30) um. The STATUS decode and the roots of the bit 2 and 12 trees stand in the middle band's south half, not beside the read registers, so forming the terms in the south band needs the decode carried past SRAM row 2 as a second long net that the gate count leaves out. The two revisions' netlists differ in their repair buffers, so one patch cannot serve both.
     - minor
     - Plan, Results pending in metal: a table of the places in both revisions, the pending bit carried about 600 um through the middle band (groups 24, 20 and 16) and added at the two roots, so that no new net crosses an SRAM row, and one patch for both revisions, which names its gates by instance and pin and connects at the outputs of the roots, ahead of the repair buffers, which are the only difference of the two netlists there.
     - The release 1.2 run record's table of new nets, with each net's length and delay against the 230 um reach and 0.247 ns, for each revision.
   * - 29
     - Timing of the new nets and of the lengthened read paths. The plan timed only the new nets and called their sources free of long loads, but ``window_open`` already runs to bit 1's tree and the spares go into the existing read paths from the AXI read address.
     - minor
     - Release 1.1's sign-off gives read register 2 +1.36 ns (A) and +1.41 ns (B) of slow-corner setup slack, and read register 12 +1.68 and +1.93 ns, with fast-corner hold +0.34 and +0.41 ns, and +0.26 and +0.28 ns. Two spares and about 600 um of buffered wire fit in that. The plan now asks for these endpoints' slack before and after, besides the new nets.
     - The release 1.2 run record's timing table: setup and hold at every corner for the new nets and for ``read_data[2]`` and ``read_data[12]``, in both revisions.
   * - 30
     - ``make compare-masks`` as planned checks that the base layers and the grid layers are unchanged, which the sign-off's frozen check already judges (same cells in the same places, and named layers unchanged). The project may not write its own copy of a sign-off check.
     - minor
     - Plan, Results pending in metal: each change configuration's ``[frozen]`` table starts from the revision's release 1.1 DEF, keeps the base layers, pins, pin order and outline, and lists Metal5, Via4, TopVia1 and TopMetal1. ``make compare-masks`` reads the GDS streams instead, which the mask shop takes, lists the masks that differ for the order and fails on a base layer, as the change asks of a project check.
     - The frozen check of each change configuration, and ``make compare-masks`` listing Metal1 to Metal4 and Via1 to Via3 only.
   * - 31
     - Scan and X. No register is added, but the capture values of ``read_data[2]`` and ``read_data[12]`` change, so patterns made from release 1.1's netlist fail on release 1.2 parts. Before the domain reset takes effect at power-up the three registers are X for about ten cycles.
     - minor
     - Plan, Results pending in metal: the chains keep their order and length, and test patterns are made again from each patched netlist. The new gates lie between scanned registers, so their faults can be covered. The X cycles are harmless because the AXI slave is closed until both resets have been applied, and the registers have an asynchronous reset (recovery slack +3.68 ns or more in revision A).
     - ``make scan-sim`` and ``make reset-sim`` on each patched netlist. The bench in four states, with the first ``STATUS`` read after reset.
