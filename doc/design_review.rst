Design review
=============

These are the findings of the review of the plan, made before design work from the requirements and the plan alone. Each row gives a failing case, how serious it is, what the design does about it and the test or run that covers it. Rows 16 to 19 come from a second reading of the plan. Every covering test named in rows 1 to 19 has been run on the design and passes: the bench runs and the layout items in the closing run of both revisions at commit f0cdac2 (run record "Closure of both revisions"), whose RTL is that of the freeze. Rows 20 to 31 review the change of release 1.2 (``STATUS`` bit 2 and ``REVISION``, made in metal). Their covering runs are the bench runs ``status`` and ``status_reset``, the two assertions bound into the register file, the ``STATUS`` prediction on every read, and the project checks and sign-off items of the closing run of release 1.2 (run record "Release 1.2"). The cases marked as holding were checked on the changed RTL by a short simulation of our own, with a model of bits 1 and 2 built from the ports and compared on every cycle and every ``STATUS`` read, and by release 1.1's final databases and sign-off timing reports. Rows 32 on review the power recovery of release 2.0, made from the requirements, the specification and the plan. Their covering items are proposed and have not been run. Their figures come from a copy of the RTL with P1 to P3 made as the plan states them, run through the twelve bench runs in the four-state simulator, from faulty copies of it that each differ in one line, from a first unit bench of ``bank_update``, from a cycle-by-cycle comparison of the changed register file and result output with release 1.2's, and from a synthesis of the copy with ideal clocks. No layout was made for them. Rows 47 to 56 review the 160 MHz grade of release 3.0, made from the requirements, the specification and the plan's section Speed grade before any layout change, with figures from read-only timing of the baseline layouts at 6.25 ns and from trials of the planned schedule and tree settings on copies of their databases in memory. The Fix column gives what the design does about each. Rows 57 to 65 review the SRAM clock distribution of release 3.1, made from the plan's section SRAM clock distribution before any layout change, with figures from read-only timing of release 3.0's final layouts, its sign-off reports and the Liberty. The Fix column gives what the flow does about each, with figures from the first layouts of release 3.1. Rows 66 to 77 review the plan's section Four-lane derivative, with its subsection Floorplan after the first routes. Their figures come from the derivative's first layout, made with the layout scripts and settings of commit f8f796a, which commit ca9b663 keeps, from its band report, and from read-only timing of a copy of its final database with its extracted parasitics at slow, fast and typical. Rows 78 to 87 review the plan's section Four-lane revision B, made by a reviewer with no part in it. Their figures come from the layout of the section's settings (commit 5bfa0fe), its floorplan check and band report, its sign-off run, and read-only timing and measurement of its databases in sessions of their own. Rows 88 to 92 are the findings on the fine-angle derivative of the review "Design review of the angle engine plan", section Fine-angle derivative, where they are rows 16 to 20. Rows 93 to 100 review the plan's section Fine-angle derivative, made by a reviewer with no part in it, from the derivative's layout of try 3 (commit e53cb8e with the settings of the run record "Fine-angle derivative"), its band report, a sign-off timing run of it, the RTL, the settings and the kit's LEF and Liberty of both SRAMs. Rows 101 to 105 review the ECO stage's skew step of commit 4540dd7, made by a reviewer with no part in it, from the code, the derivative's ECO log, DEF and netlist, and the sign-off timing tables of try 3 and try 6.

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
   * - 32
     - P1's write enable has three readers besides the SRAM. The plan names the SRAM pins and the forward gate, but the U1 compare also reads it, to choose between ``write_address`` and ``entry0_address`` as the entries will stand in U2. With the compare left on ``u2_hit | u2_scan | clear_write``, a scan that skips words 0 and 1 and then reads word 2, last written by the window's final hit, takes ``entry1_word``. With the forward gate left on that term, the set shifts on a skipped clear and the compare points one entry off. With the skip taken from ``u2_read_word`` instead of the forwarded word, a scan read one edge before the last hit write of its word finds zero, and the count stays in the bank for the window after next.
     - minor
     - Plan, Power, Changes: one signal, ``u2_hit | clear_write | (u2_scan & (|word))`` with ``word`` the forwarded U2 word, drives ``A_MEN``, ``A_WEN``, the forward gate and the U1 compare select. As written the change holds. A skipped clear leaves a word that already reads zero, and the two entries remain the last two writes made, and a forward still returns the word's current value. The copy with P1 passes all twelve bench runs. The faulty copies fail 5 of the 12 runs (compare on the old term), 2 (forward gate on the old term) and 1 (skip from the read word, ``+test=cases`` alone). Note that the bench's SRAM model scrambles a colliding read with a pattern that sets bit 0 of each byte, and such a read is therefore never zero there, while the SRAM itself may return zero.
     - The RTL is built so. The bank checks of ``tb/power_checks.sv`` (``POWER word``, ``POWER clear`` and ``POWER skip``) in every bench run (``make power-checks``), with the cases ``power_clear_low_byte``, ``power_mutant_clear_every_word``, ``power_mutant_clear_inverted``, ``power_mutant_clear_read_word`` and ``power_mutant_forward_scans`` caught (``make power-checks-fault``, ``make power-mutants``).
   * - 33
     - The next window's first hit may reach U0 one cycle after the scan's last read (``READY_ADDRESS`` 238). A hit of word 255 then reads it while its clear is in U1 or U2, and a hit of word 254 reads it on the edge of its clear. These are the clears that P1 decides. Over the twelve bench runs such a hit occurs once (``+test=seam``, lane 0, bank 0), on a word that was zero, and no run forwards a clear that was made to a hit of the next window.
     - minor
     - A unit bench of ``bank_update`` with the bench's SRAM model and a reference array that applies each item at U2 in order, in two modes: hits and scans mixed on eight words, and a scan of words 240 to 255 followed from the next cycle by the next window's hits on words 248 to 255. A first version checked about 66,000 items in each of four mixed seeds (about 8,000 clears skipped in each) and about 69,000 in each of six seam seeds (3,208 skipped) on the copy with P1, with no error. With the two modes in turn it fails on each faulty copy of row 32.
     - Not made: no unit bench of ``bank_update`` was added, so the seam case rests on its one occurrence in ``+test=seam`` and on the reference bank of ``POWER word`` in every run. Listed in ``tb/pending``.
   * - 34
     - The planned bank check. Its first half, that a skipped clear finds a zero word, holds by construction, because the skip is defined by the word being zero. Only the second half can fail, and a module bound into ``bank_update`` cannot see the SRAM beside it.
     - minor
     - The check keeps a shadow of the bank from the port-A writes made, the fill included. For each item at U2 it requires the forwarded word to equal the shadow word, and for a skipped clear a shadow word of zero. A first version passed all twelve runs on the copy with P1 and caught the three faulty copies of row 32 in 1, 7 and 3 runs.
     - ``POWER word`` keeps a reference bank from every logical write and compares the U2 word of every hit and scan, and ``POWER clear`` and ``POWER skip`` hold each clear to its word, bound into each bank update in ``make power-checks``, with the faulty copies caught by ``make power-mutants``.
   * - 35
     - The checks that sign-off sees. The plan's three assertion modules are bound into units. Like the ``STATUS`` cover check, they run in the project's RTL targets alone, and not in the sign-off's bench, gate-level runs or mutants. A mutant that restores the unconditional clear writes zero over a zero word. No port result changes and no run can catch it, and it is not one of the RAM pin changes while idle that the sign-off sets aside.
     - minor
     - The checks that need no state of their own go into the CHECKS sections of the RTL, where ``lane`` and ``peak_finder`` keep theirs. In ``bank_update`` a scan item at U2 writes exactly when its forwarded word is not zero, and a hit or a fill always writes. In ``register_file`` bits 31:4 change only on a write to the counter or on its event with bits 3:0 at 15. In ``result_output`` a slot changes only when a window moves into it, and ``result_data`` only on a beat load. They add no cell and run in the mutant runs.
     - The bank update's CHECKS section holds ``clear_only_nonzero``: a scan item at U2 writes exactly when its word is not zero. With the clear made unconditional (``power_mutant_clear_every_word``) the assertion fails in ``+test=workload``. The counter and FIFO rules are seen at the ports by the bench and by the register access bench (``tb/register_access_tb.sv``, an extra bench of both sign-off configurations), so no assertion was added there. The sign-off's mutants are drawn from the changed RTL.
   * - 36
     - A bank swap, the reset fill, and ``rst_n`` in mid-scan with P1.
     - none, holds
     - holds: each bank has its own forward set, which only its own port-A writes enter. The fill writes each word through ``clear_write`` whatever the word holds, and a reset in mid-scan leaves uncleared words that the fill then zeroes. A fill word left out would show in the results, because the SRAM model powers up with a pseudo-random pattern. ``u2_read_word`` has no reset and is unknown in a bank until its first read, but ``u2_scan`` is cleared by the reset and masks it in the skip term. The copy with P1 passed ``reset_core``, ``reset_axi``, ``reset_both`` and ``status_reset`` in four states.
     - ``+test=reset_core`` and ``+test=reset_both``, and the bench on both netlists from the sign-off's random starts.
   * - 37
     - A counter write in the cycle of its own event, with a carry out of bits 3:0, or with ``WSTRB[0]`` low. The specification keeps the written value and loses the event, whatever the strobes. Two slips that the plan's wording allows pass all twelve bench runs: bits 3:0 opened and selected by a write only when byte 0 is strobed, which counts the event, and bits 31:4 giving the carry priority over the write. In the twelve runs a counter write meets its event once (``+test=axi``), with byte 0 written and no carry, and the bench cannot tell a lost event from one counted a cycle early. A third slip, choosing the write by address alone inside the gate as the settings do, fails ``+test=axi`` alone.
     - minor
     - Plan, Power, Changes: a write pulse to the counter's address opens both gates and wins in both parts whatever its strobes, and the data multiplexers keep ``write_pulse``. As written the change holds. A cycle-by-cycle comparison of the changed ``register_file`` with release 1.2's, under dense events, writes with random strobes near a wrap of bits 3:0, and reads, found no difference in 5 seeds of 200,000 cycles. Each seed had about 9,000 writes meeting their event, 550 of them with a carry and 4,600 without byte 0. Each of the three slips differed on most cycles.
     - The RTL is built so: both gates open on the write pulse to the counter's address and the write wins in both parts. ``POWER counter`` holds every counter to a reference count on every cycle of every run, and the register access bench writes every counter with every strobe pattern. The comparison with release 1.2's units was not made a target.
   * - 38
     - An enable that opens a cycle late or closes a cycle early, in same-bin runs, back-to-back windows and a stall at the result port.
     - none, holds
     - holds: each new enable is the load condition of the present RTL (``window_move`` with the slot select, ``beat_load``, ``read_pulse``, the registered event or the write pulse), formed in the cycle of the load. The copy passes all twelve runs, and the comparison of row 37 found no difference with ``result_ready`` low one cycle in four. Faulty copies with the ``result_data`` gate a cycle late, the data gate without ``result_ready``, a slot gate a cycle late, the read gate a cycle late, or the carry enable from the unregistered event fail all twelve runs. A slot gate without the slot select fails ``+test=stall`` and ``+test=random`` alone. Same-bin runs are hit writes, which P1 leaves as they are.
     - ``+test=stall``, ``+test=workload`` and ``+test=axi``, the result output check, and the comparison of row 37.
   * - 39
     - ``rst_n`` and ``aresetn`` in mid-window with P2 and P3.
     - none, holds
     - holds: both parts of a counter keep their asynchronous reset from the ``clk`` domain reset, which acts whatever the gate does. The enables come from registers that this reset clears (``counter_event``, the slot pending bits, ``result_valid``) or from AXI requests that change on ``aclk`` edges alone, and no gate opens after a reset without a load. The slots and ``result_data`` have no reset, and nothing reads them before a window moves in. The reset runs pass on the copy.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both`` and ``+test=status_reset``, and the reset simulation on both netlists.
   * - 40
     - Scan shift and capture through the new gates. ``result_output`` has no ``scan_en`` port today, because it holds no gate. A new gate whose test enable were tied low would stop its registers in shift and cut the chains through them.
     - minor
     - Plan, Power, Physical design and checks: P3 adds the ``scan_en`` port to ``result_output`` and ``angle_engine`` connects it, as in the copy. With the test enable on ``scan_en`` each new gate is open in shift, and the 416 FIFO and data registers and the 512 register file registers shift as now. In capture each gate follows its enable, and patterns are made again from the new netlists. The register count does not change.
     - The scan shift simulation through each chain on both revisions' netlists, and shift hold at the fast corner.
   * - 41
     - Setup of the new enables at the slow corner. A gate's ``GATE`` is timed against its own ``CLK``, which arrives before the registers' by the gate's delay and its subtree (``sg13g2_slgcp_1`` takes about 0.3 ns from ``CLK`` to ``GCLK`` at slow into a few leaf buffers, about 0.5 ns with them). ``result_ready`` arrives 2.86 ns after the mean clock arrival, which leaves 4.07 ns inside the block for a register and about 0.5 ns less for the data gate. P1 also adds two paths that the plan does not list, the skip term into the U1 compare select (``u2_newest``, ``u2_older``) and into ``A_MEN``, whose setup is about 0.3 to 0.9 ns at slow for the usual slews, unlike the negative setup of ``A_DIN``.
     - none, holds
     - holds: in a synthesis of the copy with ideal clocks and wires estimated by fanout, the worst paths had these slacks. Forward gate +2.73 ns (+4.69 before), ``A_MEN`` +2.38 ns (+4.39), ``u2_newest`` +2.85 ns (+4.12), the data gate from ``result_ready`` +3.22 ns, the slot gates +4.63 ns, the counter gates +3.13 ns from the AXI write address, and the read gate +5.98 ns. About 2 ns or more remain after the gate's earlier clock, before the layout's wires. The P1 path starts at the forward select registers and reaches the gate at 3.9 ns, beyond the plan's 1.2 ns for the OR alone.
     - Sign-off setup at slow in ``func``, and the release 2.0 run record's table of the new enables' slack in both revisions.
   * - 42
     - P2 rebuilds the block's worst setup endpoints. The counters' carry chains end at the worst registers of the closing runs at slow (``counter[255]`` at +0.689 ns in revision A, and ``counter[383]`` at +0.526 ns in revision B in release 1.1, the worst endpoint of that revision). P2 splits the chain at bit 4 and puts an AND of bits 3:0 and the event at the head of the upper part, and the plan's setup note covers the gate enables alone. In the synthesis of row 41 the worst counter endpoint went from -0.53 to -0.69 ns with ideal clocks before repair, and to -0.99 ns with bits 31:4 written as a plain increment.
     - minor
     - Plan, Power, Changes: the counters' carry path is a setup item of P2, and the run record gives the counters' worst endpoints before and after in both revisions. Revision B has the smaller margin.
     - Sign-off setup at slow in both revisions, and the run record "Release 2.0" with the five worst endpoints of each revision and corner.
   * - 43
     - Hold at the fast corner, which release 1.2 meets by +0.061 ns (A) and +0.055 ns (B). P1 adds hold paths into ``A_MEN`` and ``A_WEN`` from the word and forward registers, where the plan says none are new. P2 makes the carry from bits 3:0 into bits 31:4 a path between two small gated subtrees.
     - none, holds
     - holds: ``A_MEN`` needs 0.18 ns of hold at fast, and each new path runs through the forward select and the OR tree, which is longer than the existing paths from ``u2_hit`` and ``u2_scan``. The carry path and the paths from the slots to ``result_data`` join registers of one unit, whose subtrees the tree builder balances, and hold repair pads what remains. The plan's hold note for P1 should say that the new paths are longer than the existing ones.
     - Sign-off hold at fast in ``func`` and ``shift``, and ``make clock-tree`` against release 1.2.
   * - 44
     - Small gated nets and the east port registers. Bits 3:0 of each counter make a gated net of four sinks, fifteen in all, where the smallest gated net of the block now has 37. The tree builder may leave a clock net of ten sinks or fewer without a buffer, and the sign-off's clock check asks for a built tree, a clock-pin slew of 150 ps or less at typical, and port registers within 2% of the period or 300 ps of the mean arrival. P3 puts the 32 ``result_data`` port registers behind a gate while ``result_valid`` and ``result_last`` stay on the free clock.
     - minor
     - The clock tree stage reports each gated net's sinks, levels and clock-pin slew, and buffers a net that the builder left bare. The east port registers are held to the mean arrival in both revisions (port skew 0.082 ns in A and 0.071 ns in B in release 1.2).
     - The sign-off's clocks item (clock-pin slew, built tree, port-register skew), and the clock report's gate lines, which give each gate's sinks and where they lie.
   * - 45
     - Whether ``+test=workload`` still exercises what it did, and whether the plan's premises hold on it. The run keeps its length and throughput on the copy (``FIGURE cycles`` 3885 at 1.000000 pairs per lane per cycle), and the power figure covers the same cycles. Three premises differ from the run:

       - Scanned words are zero in 91.6 to 93.9% of each bank's scans, not 70%. The write duty falls from 0.53 to 0.58 to 0.17 to 0.23.
       - ``GATE_MISS`` counts in 44 to 48% of all cycles, because a hit aimed at one lane misses the gate in the others, against 22 to 26% for ``PAIRS_IN`` and 13% for ``ANGLE_MISS``.
       - ``result_ready`` stays high and no counter is written during traffic. The slot and data gates open 14 and 84 times in 4,691 cycles, and the write side of the P2 gates takes no part in the figure.

       These rates come from the run in the four-state simulator, whose random draws differ from the sign-off's (lane 0, bank 0 writes in 52.5% of the cycles there, against the plan's 56.3%).
     - minor
     - Plan, Power: the three figures corrected. Bits 3:0 of the fifteen counters are closed 83% of the time on average, near the plan's twelve closed counters, so the P2 estimate stands, and the P1 estimate rises (row 46). The P1 saving rests on sparse histograms, which the plan should say. The low-occupancy run gains more, and a denser workload would gain less.
     - ``make power-table`` and ``make power-low`` on release 2.0, with each new gate's enable rate and each bank's write duty on ``+test=workload`` and ``+test=short``.
   * - 46
     - The power tool's product of duties. ``A_MEN`` and ``A_WEN`` are one net in the SRAM wrapper, and a bank writes at duty d, while the tool charges the 33.4 pJ write at d squared.
     - none, holds
     - holds: the model shows less saving in mW than the macros give, because d0 squared less d1 squared is below d0 less d1 whenever d0 + d1 < 1. On the run's duties the six macros' write power falls from 8.83 to 1.24 mW on the model (7.6 mW saved), and from 15.65 to 5.70 mW at linear duty (9.9 mW saved). The model counts the reads at the square too and puts the macros at 14.4 mW against about 26.6 mW. As a share of the total the saving is about the same either way (12.2% of 62.4 mW on the model, 13.3% of about 74.6 mW at linear duty), so the model does not make P1 look larger than it is. The bar is judged on the tool's figure, where P1 to P3 give about 13 mW against the 6.3 mW needed.
     - The sign-off's power figure of release 2.0, with the record giving each macro's write and read duty and both estimates.
   * - 47
     - Read and write order at each SRAM under the schedule, at slow and fast: a same-bin run (hits h, h+1 and h+2 to word 41 byte 0), the forward from the bank's last two writes, a clear of word 41 in the cycle after a hit to it, and a bank swap in which the closing bank's last hit writes meet the next window's first reads in the other bank.
     - none, holds
     - holds: the order at the SRAM is set by the edge of ``A_CLK`` and ``B_CLK`` of one macro that takes each access. In a trial of the schedule script on the baseline's tree-stage databases of both revisions, both pins of every macro end within 0.037 ns of each other and 0.28 to 0.35 ns ahead of their read-word registers at slow (0.09 to 0.14 ns at fast), against a period of 6.25 ns, with U1 setup of +0.33 ns or more and ``B_DOUT`` hold of +1.66 ns or more, so every access stays on its edge. Hit h+2 still reads on the edge on which hit h writes and one edge before hit h+1 writes, so both writes are in the forward set (entry 0 and the U2 write), and the write of hit h-1 is a full period before the read. The skip test of the clear reads the forwarded word, which is register to register and not timed against the SRAM clocks. The banks are separate macros, each scheduled against its own read-word registers, and only the U0 request and the fill address reach both, with +2.1 ns of setup left. The datasheet gives no timing between the two ports and no conflict handling, so the two pins of a macro must stay together, which the tree report should show for each macro.
     - Sign-off setup and hold at slow and fast in ``func`` on both revisions (``B_DOUT``, ``A_*`` and ``B_*`` endpoints), the tree report's offset between ``A_CLK`` and ``B_CLK`` of each macro, and ``+test=workload`` and ``+test=seam`` with the bench's SRAM model, which corrupts a read that meets a write.
   * - 48
     - The read path (U1) after the schedule. The plan expects about +0.5 ns at slow from 0.30 ns of offset plus the baseline's 0.231 ns, but most of that 0.231 ns is derate. In revision A's final database the mid arrivals of ``B_CLK`` and the mean of its 32 read-word registers differ by only -0.018 to +0.036 ns. In ``g_lane[2]`` bank 0, 0.068 ns of the 0.231 ns is arrival (``B_CLK`` at 1.661 ns, ``u2_read_word[31]`` at 1.593 ns) and 0.163 ns is the 5% late and early derate, which stays because the script aims mid arrivals. A trial of the schedule gives +0.326 to +0.415 ns (A) and +0.367 to +0.446 ns (B) at the tree stage, and the routed baseline plus 1.05 times each pin's move gives +0.34 to +0.38 ns. The plan also counts 16 SRAM clock pins where three lanes have 12.
     - minor
     - Plan, Speed grade: U1 is expected at about +0.34 ns at slow, the budget says that its clock arrivals are derated, and the pin count is 12 (six macros). The flow's figure after the schedule was +0.33 ns in revision A's first try; the run record gives both revisions.
     - Sign-off setup at slow in ``func`` on both revisions, and the run record "Release 3.0" with the ``sram_read`` class before and after the schedule.
   * - 49
     - The write side (U2) at the tree stage. In a trial of the schedule on revision A's tree-stage database, the path from ``u2_newest`` to ``A_MEN`` and ``A_WEN`` of ``g_lane[1]`` bank 0 goes from +0.225 to -0.063 ns at slow before repair, because ``A_CLK`` moves 0.297 ns earlier. The plan takes the loss from the routed +0.569 ns and lists no cost. This is the path through the forward select and the 32-input OR of the skipped clear into the write enable, and ``A_MEN`` needs 0.568 ns of setup. The other macros keep +0.179 to +1.350 ns (A) and +0.404 to +1.337 ns (B).
     - minor
     - The lead stays 0.30 ns for every macro, because the tree stage's repair recovers U2: after the schedule the update-write class ended at +0.546 ns (A) in the flow's routed timing. The plan now lists U2 among the paths that the tree stage's repair must recover, with the trial's tree-stage figure. A per-macro lead was not made.
     - The tree-stage report of U1, U2 and U0 slack for each macro in both revisions, and sign-off setup at slow in ``func``.
   * - 50
     - Where the schedule hangs its new clock buffers. The walk up each pin's branch stops at the first net that arrives a balance step before the target, which is a net of the upper tree, and the buffer is placed beside the macro. On the baseline's tree-stage databases the 12 buffers tap five nets in revision A and two in revision B (``clknet_leaf_10_clk`` with seven, about 345 sinks below, and ``clknet_leaf_15_clk`` with five, about 531 below), placed 109 to 655 um (4.0 mm in all) and 215 to 1,271 um (7.3 mm) from the drivers of those nets. In a trial of the script on revision B, 726 register clock pins arrive more than 20 ps later at slow, up to +0.101 ns at the read-word registers of ``g_lane[1]`` bank 0 after that macro had been scheduled against them, and 416 pins more than 20 ps later at fast. Fast hold endpoints under 0.1 ns rise from 111 to 174 before repair. In revision A, 219 pins move more than 20 ps, up to +0.025 ns. ``A_CLK`` and ``B_CLK`` of ``g_lane[1]`` bank 1 (B) end 37 ps apart.
     - minor
     - The new buffer stands beside the driver of the net that it taps and drives both clock pins of its macro, so the pins stay one net and the tree above takes one short load. If the pins still arrive late, the buffer climbs one level and moves with it. The tree report gives each macro's pins against its read-word registers on the final layout, after every pin is hung and padded. The reference is not measured a second time.
     - ``make clock-tree`` against the baseline's tree (buffers, wire, skew, insertion delay), the tree report's shift of each register, and sign-off setup and hold in ``func`` and ``shift`` on both revisions.
   * - 51
     - Hold on every path that the schedule moves, at fast and slow, in ``func`` and in ``shift`` (``scan_en`` = 1, ``test_mode`` = 1): the SRAM inputs, ``B_DOUT`` into the read-word registers, and the chain links through the read-word registers.
     - none, holds
     - holds: the plan's sentence on ``shift`` now says that the SRAM's input checks are conditional on the memory enables, which ``scan_en`` holds low, and that ``B_DOUT`` into the read-word registers is timed in both modes.
     - Sign-off hold at fast and slow in ``func`` and ``shift`` on both revisions, and the scan shift simulation through every chain on both netlists.
   * - 52
     - The hold target of +0.05 ns in ``shift``. The flow repairs hold against the ``func`` constraints alone, where ``scan_in`` has a hold false path, so ``hold_margin`` never reaches the paths from ``scan_in``. On the baseline's final databases the flow's own timing gives ``scan_in[7]`` into ``u_axi_slave.write_data[29]`` (``SCD``) +0.024 ns (A) and +0.031 ns (B) at fast in ``shift``, where sign-off gave +0.074 ns on revision A. The capture register is on ``aclk``, which the tree stage balances to the ``clk`` mean at slow only and which arrives 33 ps later than that mean at fast (0.703 against 0.670 ns).
     - minor
     - Not made: the flow repairs hold under the ``func`` constraints only. The hold target is judged at sign-off, which times ``shift`` too, and the run record gives the closing run's hold at fast in ``shift`` with its worst endpoint.
     - Sign-off hold at fast in ``shift`` on both revisions, with the ``scan_in`` paths listed in the run record "Release 3.0".
   * - 53
     - Port budgets after the SRAM clocks move. The budgets count from ``at_mean_arrival``, and the new clock buffers load tree nets that also feed port registers.
     - none, holds
     - holds: the plan now gives this reason for the budgets staying put.
     - The sign-off's port budgets and port-register skew on both revisions, and the ``clk`` and ``aclk`` mean arrivals in the tree report.
   * - 54
     - No stage is retimed: the same-bin forward, the reset fill and the three classes that hold 5.6 to 5.7 ns of cells, at the baseline's margins.
     - none, holds
     - holds: the same-bin forward (``entry0_word`` through the word select, increment and merge back into ``entry0_word``) and the U1 compare are register to register in the update loop class, +0.641 ns (A) and +0.716 ns (B) routed, and the schedule does not reach them. Splitting a stage of the loop would put a third write in flight and need a third forward entry, so leaving it whole is right. The angle stages (+0.071 and +0.108 ns routed), the time gate (+0.067 and +0.140 ns) and the hit broadcast (-0.006 ns routed and +0.066 ns after the ECO in A, +0.154 ns in B) need at most 0.106 ns from resizing to reach the 0.10 ns margin, and sign-off read the baseline's setup 5 ps below the flow (+0.017 against +0.022 ns). The reset paths keep +0.898 ns of recovery at slow and +0.348 ns of removal at fast (A). The only reset-side paths to a moved pin are the fill's ``clear_write`` and ``clear_address`` into ``A_MEN`` and ``A_ADDR``, which lose what U2 loses over far shorter logic.
     - Sign-off setup, recovery and removal in ``func`` on both revisions, and ``+test=workload`` (same-bin runs) and ``+test=reset_core`` on the final netlists.
   * - 55
     - Power on the bench workload at 160 MHz, with the schedule's buffers, the larger setup and hold margins and the slew target.
     - none, holds
     - holds: 45.32 and 45.38 mW scale by 160/140 to 51.79 and 51.86 mW, which is 10.59 and 10.55 mW under release 1.2's 62.38 and 62.41 mW. The sign-off runs the workload with ``+period_ns`` of the first clock (6.25 ns), so the figure is taken at the new clock. A trial tree build on revision A's detail-stage database made 1,358 clock buffers with the slew target against 1,368 without it, and release 1.2's 226 delay cells drew 0.05 mW, so the margins add well under 1 mW. No limit file holds this bar, so the run record must compare it.
     - The sign-off's ``power_mw`` of both revisions at 6.25 ns, compared with 62.38 and 62.41 mW in the run record "Release 3.0", and ``make power-table`` by class and unit against release 2.0.
   * - 56
     - The clock slew target. The tree builder takes ``set_max_transition -clock_path`` as the slew that it aims at, not as a limit. In a trial tree build on revision A's detail-stage database, the leaves aim at 93.6 ps without the setting and at 115.5 ps with 0.15 ns, and the worst register clock-pin slew at slow rises from 113.5 to 117.5 ps. The setting is made in the tree-stage session only, so no later stage sees it. Release 2.0's revision A reached 148.8 ps at typical (``a1_time[5]`` of lane 1) after routing, while the baseline of the same design reached 70.8 ps, so the figure depends on the run more than on the aim.
     - minor
     - The slew setting was taken out of the tree stage, so the builder keeps its own aim (93.6 ps at the registers at slow). Release 2.0's outlier was a register 378 um from its leaf buffer, whose wire alone added 44 ps. The ECO stage now buffers any register clock pin whose leaf wire adds more than 0.025 ns of slew at slow to its buffer's, before its timing repair, and the tree report gives the worst clock-pin slew after the tree stage and on the final layout. This criterion picks exactly that register on release 2.0's final layout of revision A and none in revision B.
     - The sign-off's clock-pin slew at typical (``clock_slew_ps``) on both revisions, and the flow's slew report at each stage.
   * - 57
     - Lane 0 bank 0 of revision A cannot reach its lead within the 300 um limit. Its pins face north at y 977.8 um, and on release 3.0's final layout of A, with about 0.21 ns for each 200 um stage (``sg13g2_buf_4`` at slow from the Liberty), the only net of the plan's set that meets its target of 1.359 ns is ``clkbuf_1_0__f_clk`` (``sg13g2_buf_16`` at 939, 662 um, 0.489 ns), south of the lane 0 and lane 1 stack. The best nets on the north side are 0.117 ns (``clkbuf_5_1_0_clk``) and 0.192 ns (``clkbuf_4_0_0_clk``) late. The shortest 10 um path from that tap is 790 um and runs up the bank channel, where the channel-mouth blockages (30% density, which the legalizer takes as full) leave no legal site from y 673.86 to 997.8 um. At least 340 um of wire then lies between two repeaters, and the 200 um rule puts the second repeater at about 857, 780 um inside the blockage. With the channel closed the path is 1,530 um, eight stages and about 2.17 ns against 1.359 ns. Release 3.0's own tap for this macro (``clkbuf_leaf_1_clk`` at 513, 684 um) gives 1,000 um and 350 um. In revision B the rule finds taps on each macro's own side, but the channel has no rows from y 672.84 to 997.92 um and the east strip is blocked at 0% over the same height, so release 3.0's B taps for lane 0 bank 0 and bank 1 would give 340 and 330 um. The last repeater's place 11 um outside each pin edge has rows in every case (y 680.4, 986.58 and 192.78 um).
     - serious
     - The chain starts beside the driver or the load of the tapped net that stands nearest the pins, so a net whose driver lies across the stack can still feed a chain on the pins' side; its wire is already there and takes one short load. On the first layouts of release 3.1, lane 0 bank 0 of revision A taps ``clknet_leaf_1_clk`` (an ``sg13g2_buf_16``, 0.87 ns at slow) with two repeaters over 199 um of path, 190 and 56 um routed, and every chain of both revisions keeps to its own side of the stack, so no repeater needs a site in the bank channel. A chain that would cross the stack is not refused by the tree stage; the final check below fails on it.
     - ``make sram-clocks`` on both final layouts, which fails on any distribution net over 300 um of routed wire and on any SRAM clock pin over 0.15 ns at slow, with the tree stage's per-macro lines (tap, repeaters, path length).
   * - 58
     - The tap set admits nets that must not be tapped. Release 3.0's eight distribution buffers already drive ungated ``clk`` nets of one or two loads (in A, lane 0 bank 1's lead net with one load at 1.134 ns at slow), and every repeater net of a 3.1 chain has one load and arrives ahead of its own macro's target. A later macro can therefore hang on an earlier macro's chain after that macro was padded, which moves the earlier pins by 5.5 ps behind a ``buf_4`` or 10 ps behind a ``buf_2`` pad (Liberty, slow, one ``buf_4`` input and 5 um of wire). A query for buffer-driven clock nets with room also returns 20 ``aclk`` nets in A and 23 in B, among them the 12 (A) and 13 (B) ``aclk_balance`` nets with one load each and 0.11 to 1.22 ns at slow, which would clock an SRAM at 12.5 ns. For lane 0 bank 0 of A the rule takes a level-1 net (``clkbuf_1_0__f_clk``, 0.489 ns), where the SRAM's common path with its read-word registers then ends, so the read's reconvergence credit falls from the budget's 0.094 ns to about 0.05 ns. Nets that drive clock gates are safe to tap (22 candidates in A and 34 in B, and each of release 3.0's six taps in A feeds one to four gates).
     - minor
     - Made: the set is taken from the ``clk`` port's fanout through buffers only, so no ``aclk`` net enters it, every net driven by a distribution buffer or pad of any macro is left out, and only nets driven by an ``sg13g2_buf_8`` or ``sg13g2_buf_16`` count (row 64). The tree stage prints each macro's tap, repeaters and path length. The arrival is taken at the net's first load, not at its driver's output. The level-1 net of the case is not chosen, since a net on the pins' side is found first.
     - The tree stage's per-macro lines and the tree report's ``tap`` lines on both final layouts (run record "Release 3.1").
   * - 59
     - Hold in ``shift`` against ``func`` on release 3.0's sign-off at the fast corner, both revisions. ``shift`` adds 16 endpoints: the eight ``scan_in`` paths into the first register of each chain (worst +0.063 ns in B, ``scan_in[5]`` into ``g_lane[1].u_lane.u_result_queue.g_entry[1].id_q[3]`` and ``scan_in[7]`` into the ``aclk`` register ``u_axi_slave.write_data[29]``, and +0.090 ns in A) and the eight ``scan_out`` output holds (+0.184 ns or more). No endpoint timed in both modes has less hold in ``shift``. The scan hops, the one through ``scan_lockup_7`` between the ``aclk`` and ``clk`` trees included, are timed in ``func`` too, where the latch's hop into ``u_register_file.g_counter[11].high_q[8]`` is a same-edge check at +0.133 ns (A) and +0.254 ns (B), against 25.1 ns in ``shift``. The reset bypasses that ``test_mode`` opens have no hold check in ``shift``, and the clock gates are held open by ``scan_en``.
     - none, holds
     - holds: hold repair in ``shift`` can only add delay on the eight ``scan_in`` nets, whose ``func`` check is the 6.25 ns wire bound with at least +5.04 ns of slack (``scan_in[2]`` in A), so it costs ``func`` setup nothing as long as both modes' scenes are loaded in one session, as the plan says. The two 0.063 ns paths of B will take delay cells under the 0.08 ns margin.
     - Sign-off's ``slack`` group (``hold/shift/fast_1p32V_m40C``) and the hold lines of each mode at the tree, global-route and ECO stages.
   * - 60
     - The table of section The lead against release 3.0's final layouts, from a timing query with the closing run's extraction. Read setup at slow less the lead is +0.014 (lane 0 bank 0, 0.459 less 0.445) to +0.064 ns in A and -0.046 (lane 2 bank 0, 0.305 less 0.351) to +0.080 ns in B. The write side keeps +0.780 ns or more at slow (A lane 0 bank 0 with a 0.445 ns lead), the read request +2.462 ns, the read hold +1.615 ns at fast, and the write and request holds +0.121 ns (B lane 2 bank 1) at fast and +0.335 ns at slow. Every figure matches the table.
     - none, holds
     - holds: at 0.30 ns every read has +0.25 to +0.38 ns. The write side would bind only above about 1.1 ns of lead (A lane 0 bank 0, 0.780 + 0.445 - 0.10), the read hold only with several nanoseconds, and an earlier SRAM clock adds to the write and request holds. The lowest reads less the lead belong to the macros with the slowest clock edges (B lane 2 bank 0 at 0.408 ns, B lane 0 bank 0 at 0.365 ns, A lane 0 bank 0 at 0.296 ns), which the chains sharpen. Sign-off reads the SRAM input holds about 0.04 ns below the flow (A lane 1 bank 0 ``A_DIN[25]`` at +0.136 against +0.175 ns), still positive.
     - ``make timing-classes`` per macro on both final layouts, and sign-off's ``slack`` group.
   * - 61
     - ``A_CLK`` against ``B_CLK`` of each macro. Neither Liberty view (slow, fast) holds an arc between the two clocks. Each port's setup, hold and clock-to-output arcs refer to its own clock pin, and each pin has its own 0.4 ns pulse width. On release 3.0's final layouts the two pins of every macro share one net and differ by 0.2 ps or less at both corners.
     - none, holds
     - holds: every check at an SRAM input or output is timed against its own port's clock pin, so any spread is already inside those checks. The forward set serves every read that meets one of the bank's last two writes, so no read takes from the array a word written on the same edge, and a spread of picoseconds cannot reach the full period between the others. The 10 ps limit is a sanity check with room to spare for two pins 29.4 um apart on one net.
     - The tree stage's spread check (``sram_clock_spread_limit``) and the tree report's per-macro lines.
   * - 62
     - Slew over a 200 um hop and a 300 um segment of ``sg13g2_buf_4`` at slow. The Liberty gives the ``buf_4`` an output transition of 0.032 ns unloaded and 0.165 ns at 93.6 fF (input 0.097 ns). With the kit's clock wire (2.49 ohm and 0.145 fF a micron, 12% more capacitance at slow) and one 3.46 fF ``buf_4`` input, 200 um is about 36 fF and 0.085 ns at the far end, and 300 um about 52 fF and 0.115 ns. Release 3.0's extracted lead nets agree: 298 um reached 0.115 ns at two SRAM pins, 306 um 0.076 ns and 254 um 0.066 ns at one pad input, and 351 um 0.138 ns.
     - none, holds
     - Made: the plan keeps one limit, 0.15 ns at every SRAM clock pin at slow, which ``make sram-clocks`` checks, and gives 0.12 ns as the expected figure on every distribution net, which the tree report lists and no check judges.
     - A slew report of every distribution net at slow on both final layouts, in the run record's table of lead nets.
   * - 63
     - Signing the same layouts off at 140 MHz as ``angle_engine`` and ``angle_engine_revb``. Commit dbe0896 deleted those two sign-off configurations, and ``design.json``, ``constraints/func.sdc`` and ``constraints/shift.sdc`` now hold 6.25 and 12.5 ns clocks and 6.25 ns wire bounds, so the 140 MHz run has no configuration, SDC or design clock of its own. Under the old names the ``record`` check meets release 2.0's rows in ``runs/signoff.csv`` (period 7.142 ns, setup +0.660 ns, hold +0.039 ns, wire 2,232,900 um), and release 3.0's wire of 2,295,327 um in A is already 2.8% above them, past the 2% tolerance. The timing itself holds. Hold is the same at both grades (the same minimum delays and references, and the lockup latch opens on an ``aclk`` fall that meets a ``clk`` rise at both), every port budget keeps its share of the period, and the wire bounds on the resets and ``scan_in`` loosen to 7.142 ns.
     - minor
     - Made as the requirements and the locked limits name them: the 140 MHz grade is signed off as ``angle_engine`` and ``angle_engine_revb`` with configurations, constraints and a design file of its own at 7.14 and 14.28 ns, and its ``record`` rows are written by the closing run of release 3.1 with ``--record``, replacing release 2.0's rows, which stay in the history of ``runs/signoff.csv`` and in run record "Release 2.0".
     - The closing run's four sign-off runs and the release runs with ``--release`` (``record`` judged), run record "Release 3.1".
   * - 64
     - Sign-off's clock skew of 0.404 ns in revision A is made by 64 registers of ``g_lane[1].u_lane.u_track_sets.g_set[0]`` (``id_q``, ``scale_q``, ``xc_q``, ``yc_q``) at 1.906 to 1.972 ns at slow, against ``g_lane[0].u_lane.u_result_queue.pairs[17]`` at 1.568 ns. The other sinks span 1.568 to 1.736 ns (0.167 ns). The 64 hang behind ``u_gate_beat0``, placed at 816.5, 982.8 um north of the lane 0 and lane 1 stack, whose output drives 340 um to its subtree's root at 789.1, 684.2 um south of it with a 0.319 ns edge. Release 2.0 had them 0.08 ns above its mean and release 3.0 0.29 ns, and no tap lies on their path, so that figure is not the schedule's. The plan's claim still fails for small drivers. Release 3.0's revision B hangs two lead buffers on ``clknet_4_8_0_clk``, driven by an ``sg13g2_buf_1``, and taking their inputs off in a query moves the 31 registers below ``clkbuf_5_6_0_clk`` by 64 ps at slow and 26 ps at fast. The Liberty gives 19 ps at slow for one ``buf_4`` input behind a ``buf_1``, 10 ps behind a ``buf_2``, 5.5 ps behind a ``buf_4`` and 1.3 ps behind a ``buf_16``, and the plan's rule would take ``buf_1`` nets again for B lane 1 bank 1 (``clkbuf_4_8_0_clk``) and lane 0 bank 0 (``clkbuf_leaf_9_clk``).
     - minor
     - Made in part: only nets driven by an ``sg13g2_buf_8`` or ``sg13g2_buf_16`` are tapped, and ``make clock-skew`` names the earliest and latest registers with their buffer chains and the spread below taps and on branches without one. On the first layouts of release 3.1 the taps are all such nets, the registers below taps span 0.158 ns (A) and 0.162 ns (B), and revision A's 0.4 ns comes from the gated ``track_sets`` subtree of lane 1 with no tap on its path. Not made: no buffer was added after ``u_gate_beat0``, so revision A's skew stays; no limit reads it, and it is listed.
     - ``make clock-skew`` on both final layouts and sign-off's ``clock_skew_ns``, in the run record "Release 3.1".
   * - 65
     - The expected lead of 0.25 to 0.40 ns on the final layout, "as in release 3.0", is neither what release 3.0 gave nor what the pads can hold. Release 3.0's tree stage left the leads at 0.240 ns (B lane 2 bank 1, whose one pad overshot by 0.060 ns and stayed) to 0.395 ns (A lane 0 bank 0, where a pad would have overshot its 0.095 ns gap and was taken out), and the final layouts read 0.299 to 0.445 ns in A and 0.227 to 0.399 ns in B. A ``buf_2`` pad beside the last repeater adds about 0.12 ns at slow (Liberty, about 15 fF), the overshoot rule leaves up to half of that, and release 3.1 keeps the same pads.
     - minor
     - Made: the plan gives the band that the checks need, at least 0.15 ns and at most about 1.1 ns at slow on the final layout, with 0.30 ns as the tree stage's target. The first layouts of release 3.1 read 0.281 to 0.394 ns (A) and 0.303 to 0.366 ns (B).
     - The tree report's ``sram ... pin`` lead figures on both final layouts.
   * - 66
     - Register clock skew of ``clk`` at slow, against the target of 0.25 ns and the expected 0.16 to 0.20 ns. ``make LANES=4 clock-skew`` reads 0.253 ns over 10,220 registers, from 1.659 ns (``g_lane[2].u_lane.u_histogram_update.clearing``, ungated) to 1.912 ns (``g_lane[1].u_lane.u_track_sets.g_set[1].id_q[5]``). The latest 64 registers are those of lane 1's ``g_set[1]`` behind ``u_gate_beat0``, at 1.896 to 1.912 ns. Their clock pins span x 124 to 1845 um and y 885 to 1285 um, on both sides of the lane 0 and lane 1 stack, and the gate, moved to their mean, was legalized at 1066.6, 914.8 um in band 1 below the channel's south mouth. Its root buffer (``clkbuf_0__000559_``, ``sg13g2_buf_8``, at 1.465 ns) drives 1,592 um of wire, followed by a ``buf_2`` and a ``buf_4`` leaf. The ``u_gate_beat0`` of lane 1's ``g_set[0]`` gives 1.841 to 1.860 ns. Without the ``g_set[1]`` subtree the spread is 0.202 ns. At fast the whole tree spans 0.118 ns. The split that section Clock gates and skew provides for such a gate was not made, and no check judges the 0.25 ns target.
     - serious
     - Made in part, and the target stays missed: ``make LANES=4 clock-skew`` now fails above 0.25 ns (``clock_skew_limit``), and ``make LANES=4 clock-skew-fault`` shows it fail. Splitting every gate whose registers span over 1,200 um (15 copies) brought the spread to 0.225 ns, but the equivalence proof of the final netlist against the RTL then ended undecided, twice, so the copies were not kept. The tree builder's own gate copies, evening the built tree, sizing up the late subtree's buffers and feeding long-rooted gates from a level higher left 0.253 to 0.324 ns. The final layout keeps the gates beside their sinks and reads the figure of the run record "Four-lane derivative", listed in ``tb/pending`` (``4lane-skew``).
     - ``make LANES=4 clock-skew`` on the final layout, and sign-off's ``clocks`` group (``clock_skew_ns``) of ``signoff run signoff/angle_engine_4lane.toml``.
   * - 67
     - The hit port's input budget at slow. The plan takes 2.29 ns less about 0.3 ns of setup and 0.08 ns of derate on a clock arrival of 1.6 ns, which leaves about 1.9 ns. The port delay counts from the reference register nearest the mean arrival (1.782 ns), ``g_lane[2].u_lane.u_peak_finder.p2_column[19]``, whose late arrival of 1.839 ns launches the input, while ``u_hit_input.head_data[47]`` captures at its early arrival of 1.669 ns. An input path gets no common-path credit, so the derate is 0.170 ns, 5% on each side of the whole arrival. With 0.349 ns of setup the budget is 7.142 - 4.64 - 0.21 - 0.349 - 0.170 = 1.77 ns, 0.13 ns under the plan's figure. On ``hit_ready``'s output path the derate is 0.148 ns (launch at 1.868 ns late, reference at 1.664 ns early, 0.056 ns of common-path credit), not 0.08 ns.
     - minor
     - open: the port rows of section Hit broadcast should count 10% of the clock arrival, about 0.17 ns, which leaves about 1.77 ns for the inputs. The slack holds on the first layout at +0.814 ns (``hit_valid`` into ``hit_ready``'s register), +1.171 ns (``head_data[47]``) and +1.104 ns at the ``hit_ready`` pin, against about +0.5 ns expected.
     - ``make LANES=4 timing-classes`` (classes ``hit_port`` and ``hit_out``) and sign-off's ``slack`` group (``setup/func/slow_1p08V_125C``).
   * - 68
     - Port budgets in ``func`` and ``shift`` and the hit broadcast, setup at slow and hold at fast. In ``func`` the worst setup is +0.786 ns (lane 3 ``a11_angle[4]`` into ``t1_low[23]``) and the worst hold +0.083 ns (``s_axi_bready`` into ``s_axi_bvalid``). At slow the track port keeps +1.336 ns in and +2.249 ns out, the result port +3.298 ns out and +1.496 ns in, and the AXI port +5.100 ns in and +6.070 ns out. Outside the AXI port every port hold at fast is +0.118 ns or more. In ``shift``, read after the 140 MHz grade file, setup is +1.329 ns (``rst_n`` to ``RESET_B`` under its bound of 7.142 ns) and hold +0.083 ns. H0 to H1 keeps +5.02 ns, and H1 into A1 +0.99 ns (lane 1) to +1.15 ns (lane 2). Each lane's H1 registers have their mean 27 to 140 um from that of its A1 registers, in the west column and band 1.
     - none, holds
     - holds: the uncertainty (0.21 and 0.05 ns) and the 5% derates are those of the limits, the broadcast into A1 keeps the expected +1.0 ns, and hold at fast stays above the 0.08 ns repair margin in both modes.
     - Sign-off's ``slack`` and ``sdc`` groups in both modes, and ``make LANES=4 timing-classes``.
   * - 69
     - Register clock-pin slew at typical, and the arrival of registers on port paths. With the typical Liberty and extraction, the worst register clock-pin slew is 63.3 ps (``g_lane[3].u_lane.u_histogram_update.u_bank_update0.u2_read_word[30]``), and 101.0 ps on the same pin at slow, against 150 ps and the expected 120 ps. The registers on port paths lie within 0.116 ns of the mean at slow (``g_lane[1].u_lane.u_track_sets.g_set[1].scale_q[9]``, reached from ``scan_in[1]``) and within 0.054 ns at fast, against 0.30 ns. The ``aclk`` registers span 0.013 ns.
     - none, holds
     - holds.
     - Sign-off's ``clocks`` group (``clock_slew_ps``, ``port_skew_ns``) and the slew line of the tree report.
   * - 70
     - The SRAM clock distribution of the eight macros and their leads. ``make LANES=4 sram-clocks`` passes, with the 16 pins at 0.063 to 0.078 ns at slow, 20 distribution nets of at most 161 um (lane 2 bank 0) and no spread between the two pins of a macro. The leads are 0.294 ns (lane 3 bank 1) to 0.379 ns (lane 2 bank 0). Read setup at slow keeps +1.232 to +1.310 ns, the write side +1.080 ns or more and the read request +2.156 ns or more. Hold at fast keeps +0.166 ns on the write side, +0.172 ns on the request and +1.620 ns on the read.
     - none, holds
     - holds: the pins are within 0.15 ns, the wires within 300 um and the leads within the expected 0.28 to 0.40 ns and the checks' band of 0.15 to 1.1 ns, and each read keeps about +1.2 ns as the plan states.
     - ``make LANES=4 sram-clocks`` and ``make LANES=4 sram-timing`` on the final layout, and sign-off's ``slack`` group.
   * - 71
     - Two figures of section SRAM clocks. The plan expects one or two repeaters a macro. Lane 0 bank 0 has three ``sg13g2_buf_4`` (152, 145 and 47 um of wire, from ``clknet_leaf_3_clk``) and lane 2 bank 0 has four (156, 158, 161 and 43 um, from ``clknet_leaf_1_clk``, which hangs on the level-1 net ``clknet_1_0__f_clk``), so the longest chain feeds row 2, which faces band 1 rather than an outer band. Three macros also take a ``buf_2`` pad. The plan also says that only a lead above about 1.7 ns would bind. Lane 2 bank 0's write side keeps +1.080 ns with a 0.379 ns lead, so it would bind at about 0.379 + 1.080 - 0.10 = 1.36 ns.
     - minor
     - open: the section should give one to four repeaters and a bound of about 1.3 ns set by the write side. Both stay within the limits, and 1.36 ns lies above the 1.1 ns that the checks allow, so the layout needs no change.
     - The tree stage's per-macro lines, ``make LANES=4 sram-clocks`` and ``make LANES=4 sram-timing``.
   * - 72
     - The utilization after the first routes, which the plan gives as unchanged at 50.7%. With the 90 um channel and the 30 um mouth overhang, each of the four channel-mouth blockages is 150.13 x 176.97 um. The floorplan check's formula on the routed floorplan's placed database counts 60,238 um2 of keep-outs, against 35,566 um2 on the first floorplan, so the free area is 1,953,080 um2 and the utilization 51.3%, 0.6 points above the plan's figure.
     - minor
     - open: the table should give 51.3%, which is within the check's 2 points of 50%, and the floorplan check should be run again on this floorplan.
     - The floorplan check of ``make LANES=4 ci-flow``.
   * - 73
     - The north pins in section Pins. The table gives ``track_*`` at x 896.16 to 1022.88 um, centred at 959.5 um on the first floorplan's channel (934.39 to 984.28 um between halos). On the routed floorplan that span would end over bank 0 of row 0, which reaches x 1019.63 um. The placed database holds the 67 pins on Metal2 at 1.92 um from x 1001.28 to 1128.00 um, centred at 1064.64 um on the routed channel. The other sides match the table (west 51 pins at y 671.58 to 776.58 um, east 35 at y 688.38 to 759.78 um, south 134 at x 20.16 to 275.52 um with ``clk`` at 239.04 um).
     - minor
     - open: the table should give x 1001.28 to 1128.00 um. The pin script already follows the channel.
     - The pin-side check of the floorplan check in ``make LANES=4 ci-flow``.
   * - 74
     - The plan says that the global route of the routed floorplan has no gcell over its reserve. The global-route stage of the first layout ends with 2 gcell edges one track over (Metal1 and Metal3, 23 of 22 and 22 of 21 tracks) at x 979.2 to 986.4 um and y 518.4 to 540.0 um. They stand in band 1 just west of the mouth blockage, which begins at x 989.63 um, over the end of lane 2's bank 0 pin edge (y 513.76 um), which is the place of the earlier tries' overflow moved 30 um west. The detailed router went from 23,060 violations to none in four passes.
     - minor
     - open: the section should give the two edges. A later change that adds cells at that corner would need a longer overhang or a lower density in band 1 west of each mouth.
     - The global-route stage's overflow and the router's violation count in the runs table, and sign-off's ``drc`` group.
   * - 75
     - Units in the west column. Section Floorplan after the first routes widens the west column to 301.7 um because it holds the hit port, the register file and the AXI slave. At detailed placement the 749 cells named in ``u_register_file`` (46,287 um2) stand in band 2 at x 348 to 1215 um, and ``u_axi_slave`` (6,164 um2) in band 2 at x 182 to 799 um, none of them in the column. ``u_hit_input`` has 16,649 um2 in band 1 and 2,350 um2 in the column. The column holds lanes 1 to 3 (46,703 um2 of named cells) and unnamed logic instead. On the final layout band 2 stands at 52.5%, while band 1 reaches 59.9% and the east column, narrowed to 199.5 um, 59.4% beside the stacks, against the placement's density of 60%.
     - minor
     - open: the section should say where these units stand. Band 1 and the east column have little room left, which an ECO there must check in the band report.
     - The band report of ``make LANES=4 reports``.
   * - 76
     - Die, core, bands and cell count of the routed floorplan. The die is 2027.04 x 1447.74 um (ratio 1.400), 2,934,647 um2, which is 34,647 um2 above the locked band's floor and 60,353 um2 below its ceiling. The core of 2006.88 x 1425.06 um is the free area of 2,011,029 um2 and the blocked 848,895 um2. The band report at detailed placement matches the plan's table (51.3, 56.9 and 49.2% in the bands, 54.9, 25.3 and 56.6% in the columns and the channel) and its 166 and 172 nets across the stacks. The final layout holds about 58,600 logic cells (1,113,194 um2), against the plan's estimate of 58,700 and the 64,000 of the limits.
     - none, holds
     - holds. Sign-off's size check reads the 46,756 synthesized cells against 1.5 times 64,000.
     - Sign-off's ``goals`` group (``die_area_um2``) and its size check, and the band report of ``make LANES=4 reports``.
   * - 77
     - The power and IR estimate. Four thirds of release 3.1's revision A at 140 MHz (45.176 mW) is 60.23 mW, or 50.2 mA from 1.20 V, and over 2.935 mm2 that is 20.5 mW/mm2 against 20.1 mW/mm2 on the base block's 2.245 mm2. The clock tree grows with the registers, with 1,773 ``clk`` buffers and 314,187 um of wire against release 3.1's 1,377 and 233,765 um (1.29 and 1.34 times) for 1.32 times the sinks. A drop that grew with the whole current would reach 0.12% x 60.23 / 45.25 = 0.16%, against 3% (36 mV).
     - none, holds
     - holds, as an estimate. No limit reads the power, so the run record must compare it with the estimate.
     - Sign-off's ``power`` and ``ir`` groups of ``signoff run signoff/angle_engine_4lane.toml``, and ``make LANES=4 power-table``.
   * - 78
     - The floorplan check's utilization in subsection Strip and outline. The plan takes revision A's 51.3% to 57.0% for the strip and adds 0.5 points for the corners. Revision A's check area of 1,953,080 um2 less the strip's 201,104 um2 of rows (294 sites over 1425.06 um) gives 57.2%. The derived database holds 1,755,811 um2 of rows, since the derivation also cuts about 56,400 um2 of rows under the channel mouths, which gives 57.1% without the corners, and the 11,751 um2 of corner keep-outs add 0.4 points to 57.5%. The 43,572 um2 that the plan puts beside the four rows for the whole column is 31,821 um2 beside the rows and the same 11,751 um2 of corners. The check's limit is 55.6% and 2 points, 57.56%, so 57.50% passes by 0.06 points, and 1,717 um2 more of keep-out would fail it.
     - minor
     - done: the subsection gives 57.2% after the strip, 0.4 points for the corners and the 0.06 points that are left. Any change to ``corner_reach`` or ``column_mouth`` that keeps out about one more corner of rows fails the check, so such a change needs the floorplan check before the route stage.
     - The floorplan check of ``make LANES=4 REVISION=b ci-flow``.
   * - 79
     - The strip as the floorplan check measures it. The derivation cuts 141.12 um, a tenth of revision A's free area of 2,011,029 um2 over 1425.06 um, rounded to 294 sites. The check works it out again from revision B's own rows as 0.1 x 1,755,811 / 0.9 / 1425.06 = 136.9 um, reports a strip of 136.9 um and judges the outline at (1885.92 + 136.9) / 1447.74 = 1.397 where revision A stands at 1.400. Its edge for the tests of macros and of north and south pins in the strip is the die width with the strip added and taken off again, 1885.92 um, which is the die's own edge. In revision B neither test can fail for a macro or a pin inside the die.
     - minor
     - open: the check should read the strip from the plan record (``plan_strip``, cut to whole sites) and test revision B's macros and pins against the edge of the kept column. The layout itself is not affected, since the east banks end at x 1812.47 um, 5 um of halo and 58.4 um of column short of the core's edge.
     - The floorplan check of ``make LANES=4 REVISION=b ci-flow``.
   * - 80
     - The east column's density in subsections East column and Density after the derivation. The plan gives 33.5% of 57,832 um2 beside the stacks and says that the detailed placement holds 33.5% where ``column_density`` holds the cells beside the rows to 30%. The band report's east column runs from y 229.8 to 1223.5 um and so takes in band 1's east end between the stacks, 24,801 um2 of rows at 56.1%. Beside the four SRAM rows alone, where the limit applies, the detailed placement holds 5,351 um2 over 31,821 um2 of rows, 16.8% (from 12.0% beside row 0 to 22.3% beside row 3), and the final layout 19.0%. Nor does the result output move into band 1. Of its 35,718 um2, 6,604 um2 stand in band 0, 8,192 um2 in band 2 and 1,207 um2 in the column beside the upper stack, and the result output with the lanes' result queues makes 3,430 um2, or 64%, of the cells beside the rows. The global-route stage finds its tightest area of the die in this column beside row 2, at (1828.8, 388.8) to (1857.6, 417.6) um, filled to 90% of what detailed routing can take.
     - minor
     - done in the plan and the run record: the table gives the column beside the rows apart from band 1's east end, the text says that the result output spreads over all three bands, and the run record says that try 2's 54% was read on the mixed region. open: the band report does not list the column beside the rows as a region of its own.
     - The band report of ``make LANES=4 REVISION=b reports``, and the route stage, which refuses a global route with overflow.
   * - 81
     - Die, bands, grid and cell count. The die is 1885.92 x 1447.74 um, 2,730,322 um2, which is 27,322 um2 above the band's floor and 4,678 um2 below its ceiling, and the floorplan stage's utilization is 55.4% of 1,809,925 um2. The band report of the detailed placement matches the plan's table, with 61.2, 63.6 and 59.0% in the bands, 58.8% in the west column, 55.0% in the channel and 202 and 249 nets across the stacks. On the final layout band 1 is still the fullest at 66.4%, against 64.1% in band 0 and 61.9% in band 2. The grid keeps 24 ``VDD`` and 25 ``VSS`` TopMetal1 stripes, the last ones 56.66 and 18.86 um from the core's east edge (46.58 and 8.78 um in revision A). The final layout holds 58,726 placed cells (2,281 ties, one antenna diode and 56,444 other cells, fill left out), 121 more than revision A's 58,605 and 5,274 under the 64,000 of the limits.
     - none, holds
     - holds. Sign-off reads the same 58,726 placed cells and 2,730,322 um2.
     - Sign-off's ``goals`` group (``die_area_um2``) and its placement figures, and the band report of ``make LANES=4 REVISION=b reports``.
   * - 82
     - Setup at slow and hold at fast in both modes, and the port budgets. Sign-off reads +0.742 ns of setup in ``func`` (``hit_valid`` into the ``hit_ready`` register) and +1.407 ns in ``shift`` at slow, and +0.071 ns of hold at fast in both modes, on the scan link from lane 0's ``u_result_queue.g_entry[1].pairs_q[17]`` into ``read_pointer[1]``. The flow's timing of the same database reads +0.726 ns (lane 2's ``a1_dx[3]`` into ``a2_x_cross[15]``) and +1.317 ns of setup at slow and +0.087 ns of hold at fast (``s_axi_araddr[10]``), but +0.130 ns on the scan link that sign-off names, 0.059 ns more than sign-off. At slow the hit port keeps +0.747 ns in and +1.165 ns out, the track port +1.028 ns in and +2.211 ns out, the result port +3.151 ns out and +1.555 ns in, and the AXI port +4.945 ns in and +6.116 ns out. Every port hold at fast is +0.106 ns or more outside the AXI port, which keeps +0.087 ns.
     - none, holds
     - holds: setup keeps over seven times the 0.10 ns margin in both modes, and hold at fast keeps +0.071 ns after the 0.05 ns of uncertainty. The flow's hold margin of 0.06 ns does not carry over to sign-off one for one on the scan links, where the flow reads 0.06 ns more, so a later ECO must read sign-off's hold rather than the flow's.
     - Sign-off's ``slack`` and ``sdc`` groups in both modes, and ``make LANES=4 REVISION=b timing-classes``.
   * - 83
     - Register clock skew at slow and clock-pin slew at typical. Over 10,220 registers the spread at slow is 0.2215 ns, from lane 3's ``u_peak_finder.scan_address_q[2]`` at 1.763 ns to lane 0's ``u_result_queue.g_entry[0].id_q[12]`` at 1.985 ns, both on branches without an SRAM tap, as the plan gives, and sign-off reads 0.2206 ns. The latest register sits behind ``u_gate_entry`` and two ``sg13g2_buf_4`` stages with 290 and 217 um of wire. At fast the spread is 0.102 ns. Sign-off's worst register clock-pin slew at typical is 103.3 ps (lane 1's ``a9_scale[5]``), against 62.5 ps for revision A, while the flow's extraction reads 74.2 ps on that pin and 79.8 ps at worst (lane 0's ``u_bank_update0.u2_read_word[18]``, 125.8 ps at slow).
     - none, holds
     - holds: the skew is 0.029 ns under 0.25 ns and the slew 47 ps under 150 ps. Sign-off records ``clock_skew_ns`` without a limit, so the target is judged by the flow's check with ``clock_skew_limit``.
     - ``make LANES=4 REVISION=b clock-skew`` and sign-off's ``clocks`` group (``clock_skew_ns``, ``slew/func/typ_1p20V_25C``).
   * - 84
     - SRAM clocks and SRAM timing. The 16 clock pins see 0.062 to 0.073 ns at slow, the 18 distribution nets carry at most 192 um (the first repeater of lane 1 bank 0), and the two pins of each macro arrive together. Each east bank's chain hangs from a tap in the band that its row faces, with the tap drivers at y 1247.4, 812.7, 642.6 and 98.3 um for lanes 0 to 3, and its first repeater drives 126 to 141 um. The leads run from 0.302 ns (lane 2 bank 1) to 0.390 ns (lane 2 bank 0). Read setup at slow keeps +1.242 to +1.315 ns, the write side +1.085 ns or more and the read request +2.113 ns or more. Hold at fast keeps +0.165 ns on the write side, +0.178 ns on the request and +1.611 ns on the read. Lane 2 bank 0's write side would bind at a lead of about 0.390 + 1.085 - 0.10 = 1.38 ns.
     - none, holds
     - holds: the pins are within 0.15 ns, the wires within 300 um, and the leads within the expected 0.29 to 0.39 ns and the checks' band of 0.15 to 1.1 ns.
     - ``make LANES=4 REVISION=b sram-clocks`` and ``make LANES=4 REVISION=b sram-timing`` on the final layout, and sign-off's ``slack`` group.
   * - 85
     - The IR estimate of subsection Supply grid and IR drop. The plan scales revision A's 0.07% by the power density and expects about 0.08%. Sign-off reads 0.101% (1.217 mV) on ``VDD`` and 0.076% on ``VSS``, which is 1.46 times revision A's 0.833 mV for 1.07 times its density (20.8 against 19.5 mW/mm2). The worst ``VDD`` point is no longer a logic cell at the west edge's mid-height, where revision A had it at (31.8, 725.5) um, but the ``clk`` tree's root buffer ``clkbuf_0_clk`` (``sg13g2_buf_16``) at (38.64, 106.35) um. The tree stage placed that buffer at x 32.64 um, west of the first ``VDD`` stripe at x 80.38 um, where revision A had it at x 110.88 um between two ``VDD`` stripes.
     - minor
     - done: the subsection gives 0.10% and says that the drop follows the root buffer's place rather than the density. The figure is 30 times under the 3% share, so the layout needs no change.
     - Sign-off's ``ir`` group.
   * - 86
     - Power on the bench workload at typical, which the plan keeps at revision A's 57.15 mW. Sign-off reads 56.69 mW, 0.46 mW less, with 13.64 mW of clock power against revision A's 14.03 mW, which is 20.8 mW/mm2 on 2.730 mm2.
     - none, holds
     - holds. No limit reads the power, so the run record compares it with revision A's.
     - Sign-off's ``power`` group.
   * - 87
     - The reports in the level's build folder. The final database and its parasitics were written 35 minutes after ``clock_skew.txt`` and ``sram_clocks.txt`` in ``build/flow_4lane_revb/final`` and 37 minutes after the band report in ``build/flow_4lane_revb/reports``, which belong to an earlier try. That ``clock_skew.txt`` reads a spread of 0.240 ns, from lane 2's ``u_result_queue.write_pointer[1]`` at 1.556 ns to lane 2's ``g_set[0].id_q[1]`` at 1.796 ns, and that band report gives 61.5%, 61.5% and 61.2% in the bands and 23.8% in the east column. The final database reads 0.2215 ns between the registers that the plan names, and the detailed placement reads 61.2%, 63.6%, 59.0% and 33.5%, as the reports of a byte-identical build do.
     - minor
     - done: the run record takes its figures from the reports of the closing run, a clean build, and from the tries' own build folders.
     - The closing run's ``make LANES=4 REVISION=b clock-skew`` and ``sram-clocks`` steps.
   * - 88
     - The result latency bound grows by 512 cycles, not 256. A window shorter than 512 hits, with bank 0 freed at cycle S, is admitted at S - 16, waits for the other bank's scan from S to S + 512 and takes its own from S + 512 to S + 1024: about 1,040 cycles and the result path, against a plan figure of about 900.
     - serious
     - done: the interface specification states 1,150 cycles for the derivative, over the largest latency of 1,058 cycles that the short-window run measured.
     - Bench run ``test=short +then=partial`` of ``angle_engine_fine``, which holds every result of its short windows to 1,150 cycles, those whose predecessor's results are still in flight included, and prints ``FIGURE result_latency_cycles`` (1,058).
   * - 89
     - The window period is max(N, 512), and the sustained run alone would hide it. On back-to-back windows of 256 hits the derivative takes 0.50 pairs per lane per cycle, and on windows of 300 hits 0.59, since a two-port macro reads one word a cycle and a 512-word scan with its clear needs 512 cycles.
     - serious
     - done: the plan and the specification state max(N, 512) as the derivative's own period, for windows of 512 hits or more, and name the two memory organizations that would keep 256 cycles (two macros a bank, or a third bank with a second peak finder).
     - Bench run ``test=workload`` of ``angle_engine_fine``: windows of 512 to 1,024 hits with same-bin and same-word runs, ``FIGURE pairs_per_lane_cycle`` 1.000, and then fifteen windows of 256 hits, ``FIGURE pairs_per_lane_cycle_256`` 0.500, recorded. Run ``test=short`` measures 512 cycles a window for windows of 10, 100, 511 and 1 hits.
   * - 90
     - The forward-compare tests could not catch a missing address bit 8. Bin 5 and then bin 69 with the same residual bits give word addresses that differ only in bit 8, a compare of eight bits forwards the wrong word, and the same-bin and same-word runs still pass.
     - minor
     - done: the bench's run ``near_miss`` sends two bins whose word addresses differ in exactly one bit, for every bit 0 to 8, one, two and three cycles apart, in six variants.
     - Bench run ``test=near_miss`` of ``angle_engine_fine``, and ``make forward-compare-fault``, whose copy of the RTL with bit 8 dropped from the forward compares fails that run (window 0, lane 0, beat 0).
   * - 91
     - The wall height. A wall of two rows grows by 2 x (219.77 - 136.97) = 165.6 um over the base block's, not 230 um, and every net that crosses it grows by as much.
     - minor
     - done: the plan's section Fine-angle derivative gives 165.6 um and counts the nets that cross each wall in the detailed placement, 121 across rows 0 and 1 and 64 across row 2, against 185 and 102 in the base block.
     - The band report of ``make BINS=128 reports`` (wall crossings), and the route stage, which refuses a global route with overflow; the global route after the trees has no gcell over its reserve.
   * - 92
     - The bin-count define reaches the address widths, the peak finder, the clear counter, the wrapper, the result word and the status bit, so the released netlists' identity rests on synthesis.
     - minor
     - done: kept as a define, as the lane count was. The define selects the wrapper by module name, so that instance names stay, and ``release/netlists.sha256`` holds the released three-lane and four-lane netlists (``bba1826b...``, ``dc678821...``).
     - ``make check-netlists`` (after the three parts of ``make ci``, in ``signoff-fine`` and in ``make release`` from release 4.0 on) and ``make check-netlists-fault``, whose copy with one instance renamed fails on the three-lane netlist alone.
   * - 93
     - The register skew target of 0.25 ns is met only by the flow's figure. On try 3 ``make BINS=128 clock-skew`` reads 0.240 ns, and sign-off's ``clock_skew_ns`` on the same DEF 0.2675 ns, between the same two registers (lane 2's ``u_peak_finder.p1_word[31]`` at 1.764 ns and ``u_track_input.track_beat[31]`` at 2.032 ns in sign-off's arrivals). The early-gate rule acts once, at the tree stage, on placement estimates, and lane 2's peak finder gate leads sign-off's mean by 0.102 ns. With the late side 0.17 to 0.21 ns after the mean, a gate left 0.08 ns early allows 0.25 to 0.29 ns.
     - minor
     - done: a limit of 0.04 ns (try 5) delayed ten gates and moved the latest register to lane 1's angle pipeline, and the builder's own limit of 0.10 ns left no tap for lane 0 bank 1 (tries 2 and 4). The ECO stage now narrows the spread on the extracted wires (``eco_skew_limit`` 0.22 ns, try 6): it grew the track port branch's slowest stage and delayed lane 2's peak finder gate by one buffer, and sign-off's ``clock_skew_ns`` reads 0.1768 ns (the plan, section Clock gates and skew of the derivative).
     - ``make BINS=128 clock-skew`` and sign-off's ``clocks`` group (``clock_skew_ns``).
   * - 94
     - The plan cited rows 19 and 20 of this table for the wall height and the netlist check, which are other findings; the derivative's rows were not in the table.
     - minor
     - done: rows 88 to 100 are entered and the plan cites rows 91 and 92.
     - This table.
   * - 95
     - The plan cited a run record "Fine-angle derivative" that did not exist, and its sign-off figures came from a partial run (``slack``, ``electrical``, ``clocks``).
     - minor
     - done: the run record "Fine-angle derivative" holds the tries, and the closing run gives the whole sign-off.
     - The closing run of the derivative (``make signoff``, sequence ``signoff-fine``).
   * - 96
     - The hit broadcast in the plan did not match the layout. H0 stands at mean y 869 um (688 to 1017 um), not at the pins (y 626 to 731 um), part of the pin span faces row 1, lane 0's H1 stands at y 1051 to 1164 um, about 300 um from H0 rather than 600 um, and the worst H1 to A1 path carries 6.285 ns of cells against the table's 5.69 ns, which leaves +0.27 ns rather than 0.76 ns.
     - holding
     - done: the plan describes the broadcast from the placement and gives the routed figures. The slacks are measured and positive.
     - ``make BINS=128 timing-classes`` (classes ``hit_port`` and ``hit_broadcast``) and sign-off's ``slack`` group.
   * - 97
     - The SRAM clock taps and the stage delay. Lane 2 bank 1 taps the root net (``clknet_0_clk``, four repeaters over 569 um) and lane 1 bank 0 a leaf net, padded twice, not only nets of levels one to three, and the built ``buf_4`` stages take 0.146 to 0.195 ns against the first guess of 0.12 ns that ranks the taps and that the broadcast estimate uses.
     - holding
     - done: the plan gives the taps as built and the measured stage delay. ``sram_repeater_delay`` stays 0.12 ns, the base block's value, since the leads come within 0.16 ns of the target on five macros and every read keeps +0.15 ns or more.
     - ``make BINS=128 sram-clocks`` and ``sram-timing`` on the final layout.
   * - 98
     - The cell difference compared two clock grades. The base block's 35,105 cells and 761,453 um2 come from its synthesis at 6.25 ns and the derivative's from 7.142 ns. Against release 2.0's synthesis of the base block at 7.14 ns (35,245 cells, about 760,300 um2 with scan registers) the bins cost 183 cells and about 7,800 um2, not 323 cells and 6,619 um2.
     - holding
     - done: the plan gives both comparisons. The outline uses the derivative's own area.
     - The synthesis logs.
   * - 99
     - The 256-word macro's clock-to-``DOUT`` range mixed two Liberty tables. On the rising table that gives the 512-word range of 6.56 to 6.86 ns, the 256-word macro reads 5.25 to 5.57 ns at slow, not 5.25 to 5.43 ns, which is the falling table's top.
     - holding
     - done: the plan quotes both macros from the rising table.
     - The kit's Liberty at slow.
   * - 100
     - A TopMetal1 stripe lies over the bank 1 clock pins. With the base block's stripe offset a stripe is centred at x 1346.68 um, 1.7 um from bank 1's clock-pin midpoint (x 1344.99 um), over the last lead repeaters of all three bank 1 macros. That placement overflowed the four-lane derivative's global route.
     - holding
     - holds: here the global route of the route stage is clean. Moving the stripes half their spacing, as the four-lane derivative does, stays the fix if a later route overflows there.
     - The route stage, which refuses a global route with overflow.
   * - 101
     - The ECO stage's skew step keeps every change without measuring it. One ``sg13g2_buf_2`` ahead of lane 2's peak finder gate moved its 269 registers by about 0.105 ns at slow. A gate whose subtree also held a register within 0.105 ns of the latest (``u_register_file.g_counter[11]`` spans 1.888 to 1.974 ns) would widen the spread, and a subtree that held both ends could get a buffer in each of the 12 rounds.
     - serious
     - done after the release (commit 341822a): each round is measured and undone if the spread did not shrink. With the size list reversed, a round widened the spread to 0.338 ns and was undone. Neither case occurs in the derivative's layout, which stays byte for byte release 5.0's.
     - Sign-off's ``clocks`` group and ``make BINS=128 clock-skew`` on the final layout.
   * - 102
     - A spread still above ``eco_skew_limit`` after the last round, or with no arrival parsed, is printed but fails nothing.
     - minor
     - done after the release: a tree without arrivals stops the stage, and the final spread is printed against the limit. A spread left above it is still not failed by the stage, but by ``make BINS=128 clock-skew`` against 0.25 ns.
     - ``make BINS=128 clock-skew``, which fails above its limit (``clock-skew-fault``).
   * - 103
     - The late end may grow a buffer that the earliest register shares, the root among them, which moves both ends alike and narrows nothing.
     - minor
     - done after the release: the late end leaves out buffers on the earliest register's path. In the derivative the grown stage, ``clkbuf_5_5_0_clk``, lies on the track port's branch alone.
     - The ECO log.
   * - 104
     - The grown buffer ``clkbuf_5_5_0_clk`` stands 22.7 um from its routed place, beyond the stage's 20 um displacement limit, and the log names the inserted buffer by its base name, while the instance is ``..._skew_010719``.
     - minor
     - The log now names the instance (``..._skew_010719``). The displacement stays open in ``tb/pending`` (``eco-skew-step``). The route and sign-off are clean on this layout.
     - Sign-off's ``drc``, ``lvs`` and ``routing`` groups.
   * - 105
     - The step's comment calls the stage delay a delay with its wire, but the arrival at a buffer's output holds its delay under its load, and the wire's delay shows at the next input. The plan said the flow's extraction shows both ends as sign-off does, where the flow reads 0.252 ns against 0.2675 ns.
     - minor
     - done: the plan gives both figures, and the comment speaks of the buffer's delay under its load.
     - This table.
