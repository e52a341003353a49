Angle engine plan
=================

The angle engine is the time-assisted Cherenkov angle stage of the RICH trigger ASIC, one per detector sector. It sits between the hit concentrator to the west and the trigger-link serializer to the east, and is built as one flat block, ``angle_engine``, in IHP SG13G2. The behaviour seen at its ports and registers is given in the interface specification. This note covers how it is built: units, pipeline, clocking, floorplan, power and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Work
   * - ``hit_input``
     - 1
     - Port register at the west pins, window admission, window tag, one broadcast register set per lane
   * - ``track_input``
     - 1
     - Beat assembly and group accounting, a 64-bit beat bus and load strobes to the lanes
   * - ``lane``
     - ``LANES``
     - Two track register sets, angle pipeline, time model, gate and binning, histogram update for two banks, peak finder, result register and the window ID queue
   * - ``result_output``
     - 1
     - Result FIFO of 4 x ``LANES`` beats, window accounting and the east port
   * - ``axi_slave``
     - 1
     - AXI4-Lite on ``aclk``
   * - ``register_file``
     - 1
     - Control, settings, counters and status on ``clk``
   * - ``reset_control``
     - 1
     - Synchronizers and the ordered reset of each domain
   * - ``sram_2p_256x32``, ``clock_gate``, ``reset_sync``
     - per use
     - Wrappers around the SRAM, the kit's clock-gating cell and the synchronizer

The design is built with ``LANES = 3``, for the reasons given under Size. Each lane holds two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs of 702.83 x 136.97 um, with every signal pin on one long edge in Metal2 and the supply pins upright on Metal4.

Size
----

The block was planned for about 32,000 placed cells, with three to five lanes. The estimate counted about 7,000 cells a lane, and the first version of this plan drew four lanes, which left about 4,000 of the 32,000 for the other units and the cells that the layout adds.

With three lanes the block synthesizes to 35,930 standard cells (run record "Synthesis by unit", commit 02d7a69), and revision A's layout holds 43,943 placed cells and revision B's 43,782 (run record "Closure of both revisions", closing run at f0cdac2). Release 1.1 adds 858 spare cells, and its layouts hold 44,751 (A) and 44,480 (B) placed cells (run record "Release 1.1"). The block as built is therefore about 36,000 synthesized and 44,000 placed cells. A lane costs 11,084 cells, of which 9,712 are the lane itself and 1,372 its share of the block's units, measured as each unit synthesized at four lanes less three. The block grows by 11,178 cells from three lanes to four. The figures of the table come from the run record "Synthesis by unit" at commit 02d7a69 and count standard cells only.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - What sets the size
   * - ``angle_pipeline``
     - 4,371
     - 710
     - Eight multipliers (the four squares and two cross products of the split center offsets, and the two halves of the angle scaling), the square root over six stages, and the 24-bit hit time carried through eleven stages
   * - ``peak_finder``
     - 1,947
     - 537
     - The two previous angle rows held for the 3x3 sums (256 registers) and the cluster pipeline
   * - ``time_gate``
     - 1,704
     - 158
     - The slope product as two signed products, the 24-bit residual and the gate offset
   * - ``histogram_update``
     - 985
     - 286
     - Each bank's last two writes with their forward compare, byte select, saturating increment and merge
   * - ``result_queue``
     - 448
     - 201
     - Three entries of track ID and pair count, and the result beats
   * - ``track_sets``
     - 264
     - 244
     - Two track register sets
   * - ``lane``, synthesized whole
     - 9,712
     - 2,136
     - 
   * - ``register_file``, a lane's share
     - 820
     - 132
     - Four 32-bit counters with their increment, write and read paths
   * - ``result_output``, a lane's share
     - 489
     - 130
     - Four FIFO beats of 32 bits and their select
   * - ``hit_input`` and ``track_input``, a lane's share
     - 63
     - 53
     - The lane's broadcast register and load strobes
   * - A lane with its shares
     - 11,084
     - 2,451
     - 

The units synthesized alone add up to within 2% of the flat synthesis, which has 657 cells more, so the breakdown holds for the flat netlist. The estimate was low for these reasons:

- The angle pipeline alone is 4,371 cells, 45% of the lane. It holds eight multipliers and a square root, and its eleven stages, needed for the slow corner, register every value that it carries.
- A lane holds 2,451 registers with its shares. The hit time alone takes 264 of them, carried beside the angle through eleven stages, and the peak finder's two held rows take 256. Registers take 59% of the standard-cell area of a lane and of the block.
- The time gate's two slope products make it 1,704 cells for 158 registers.
- The block's counters and the result FIFO grow with each lane, by 1,309 cells a lane together. An estimate by lane alone leaves them out.

Placed cells come to 1.22 times the synthesized cells in revision A (43,943 against 35,930), from the clock trees, hold and repair buffers and the port buffers. At that ratio the lane counts compare as follows, with the synthesized figures of the run record "Synthesis by unit" at commit 02d7a69:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Placed cells
     - Above 32,000
   * - 3
     - 35,930
     - 43,943, revision A
     - 11,943
   * - 4
     - 47,108
     - about 57,600
     - about 25,600
   * - 5
     - 59,292
     - about 72,500
     - about 40,500

Three lanes come nearest the planned size, as the trial synthesis had found on the RTL of commit 12ef1a8 (run record "Trial synthesis and the lane count"). The outline is derived from the synthesized area of three lanes under Floorplan, not from the estimate, so the low estimate costs no area margin. The sign-off cell limit of 64,000 is twice the planned 32,000 and holds the 43,943 placed cells.

Lane pipeline
-------------

A lane takes one hit a cycle and never stalls. Each hit carries its window tag and ``hit_last`` down the pipeline, and every stage that reads track values uses the register set that the tag selects, so the tail of one window and the head of the next can share the pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - H0, H1
     - Port register at the west edge, then the lane's broadcast register
   * - A
     - Center offsets, squares and their sum, the clamped square root three bits a stage, and the angle scaling as a split multiply
   * - T
     - Expected arrival from the linear model, residual, gate, angle and residual bins, word address and byte lane
   * - U0
     - Read request on port B of the tagged bank
   * - U1
     - SRAM read, with the read word registered beside the DOUT pins
   * - U2
     - Forward from the bank's own last two writes, byte select, saturating increment, merge, whole-word write on port A

The update completes one pair a cycle. A write lands two edges after its read, and the SRAM defines no result for a read that meets a write to the same word, so each bank keeps its own last two port-A writes (word address and whole merged word) and U2 takes the newest match in place of the read word. Clears go through the same forward set as hit updates.

A bank closes on the edge after its window's last hit leaves U0. The peak finder then reads it one word a cycle, clears each word two cycles after reading it, and forms the 3x3 sums from the two previous angle rows. The bank is free again as soon as the scan's last read has been issued, so windows of 256 hits or more follow each other with no gap. The hit port admits a window's first hit only when the window's track group is loaded, the bank will be free before the hit reaches U0, and fewer than three windows are waiting for their results to leave.

Clocking and resets
-------------------

``clk`` runs at 140 MHz (7.142 ns) in releases 1.0 to 2.0, the coarse-count rate of the front-end TDCs, and at 160 MHz (6.25 ns) in release 3.0, the faster grade of section Speed grade. ``aclk`` is divided by two outside the block from the same source, so the two are synchronous and timed together, and register values pass between them as ordinary single-cycle paths. Every ``s_axi_`` port is driven and sampled by ``aclk`` registers only, because a ``clk`` register on such a path would have 2 ps of the 7.14 ns budget left at 140 MHz, and none of the 6.25 ns budget at 160 MHz.

Each reset enters its own domain through a two-stage synchronizer and is asserted and released on that clock's edge. The core reset first closes the hit and track ports and the AXI slave, and the ``clk`` domain enters reset eight cycles later, so no port accepts a transfer into logic that is in reset. ``test_mode`` bypasses the synchronizers for scan.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. They gate each lane's datapath and peak finder from their own stage valid bits, each track register set between loads, and the settings between writes. Counters run on the free clock with their own enables.

Full scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location after the first global placement, with a lockup latch wherever a chain passes between the ``clk`` and ``aclk`` trees. Each ``scan_out`` leaves through an AND gate with ``scan_en``, so that it stays at 0 in functional mode, as in the RTL. The SRAMs are not on the chains, and their memory enables are held low while ``scan_en`` is high.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Path
     - Budget at 140 MHz
     - Budget at 160 MHz
     - Note
   * - ``hit_`` inputs to the port register
     - 7.142 - 4.64 - 0.21 = 2.29 ns
     - 6.25 - 4.06 - 0.21 = 1.98 ns
     - The port register sits at the west pins, and the broadcast to the lanes takes the whole next cycle.
   * - ``track_`` inputs
     - 7.142 - 3.21 - 0.21 = 3.72 ns
     - 6.25 - 2.81 - 0.21 = 3.23 ns
     - Registered at the north pins
   * - ``result_`` outputs
     - 7.142 - 2.86 - 0.21 = 4.07 ns
     - 6.25 - 2.50 - 0.21 = 3.54 ns
     - Driven from registers at the east pins
   * - ``s_axi_`` ports
     - 14.284 - 7.14 - 0.21 = 6.93 ns
     - 12.5 - 6.25 - 0.21 = 6.04 ns
     - ``aclk`` registers only
   * - SRAM read, DOUT to the read-word register
     - 7.142 - 5.43 - 0.21 - 5% = about 1.15 ns
     - 0.253 ns before the clock offset; section Speed grade
     - The read-word register sits within about 50 um of the DOUT pins, and nothing else shares the cycle.
   * - Update loop, read word to DIN
     - 7.142 - 0.21 - 5% less the DIN setup
     - 6.25 - 0.21 - 5% less the DIN setup and the SRAM clock lead
     - Forward mux, byte select, increment and merge, with DIN driven from the merge

Port budgets count from the mean clock arrival at the registers. The SRAM inputs have negative setup but long hold (DIN 1.03 ns and ADDR 0.85 ns at the slow corner, 0.40 and 0.34 ns at the fast), so hold buffers on those pins are part of the area plan.

Floorplan
---------

The outline is a 1.4:1 rectangle, long side east-west, sized so that standard cells fill 50% of the core area free of macros, halos and keep-outs. With three lanes the sizes come out as follows (floorplan run of commit 4cdead2):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Standard-cell area with scan registers
     - 765,880 um2
     - synthesized netlist, flops counted as their scan twins
   * - Free area
     - 1,540,053 um2
     - twice the cell area, rounded up to whole rows and sites
   * - SRAMs
     - 6 x 702.83 x 136.97 um = 577,600 um2
     - two per lane
   * - Core
     - 1752.48 x 1243.62 um
     - free area plus SRAMs, halos and the row gaps, at 1.4:1
   * - Die
     - 1772.64 x 1266.30 um
     - core plus a margin of about 10 um for the pins
   * - Revision B strip
     - 123.8 um wide
     - a tenth of the free area over the core height

The SRAMs stand in three rows of two, bank 0 to the west and bank 1 to the east with a channel of 50 um between them, each row facing its lane's logic. From north to south:

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - north
     - Track port registers and lane 0 logic
   * - SRAM row 0
     - Lane 0 banks, pins facing north
   * - SRAM row 1
     - Lane 1 banks, pins facing south, one pinless halo below row 0
   * - middle
     - Lane 1 logic, then lane 2 logic
   * - SRAM row 2
     - Lane 2 banks, pins facing north, along the south edge

Rows 0 and 1 meet at their pinless edges and are kept apart by a halo, because the macros' Metal2 shapes end 0.03 um inside that edge. A west column of about 110 um holds the hit port registers at mid-height, the broadcast spine and, at its south end, the register file and the AXI slave. An east column of about 167 um holds the FIFO and the east port, and contains the revision B strip. An SRAM row is impassable below Metal5, so north-south nets use the west column, the channel between the banks and the east column.

Revision B gives up an east-edge strip equal to a tenth of revision A's free area, which raises utilization to 55.6%. Every macro, halo, north pin and south pin of revision A lies west of that strip, so revision B moves only standard cells and east pins. One committed pin order file (``flow/pin_order.txt``) feeds the pin scripts of both revisions.

We give utilization for both revisions by one measure, at one point of the flow: the synthesized standard-cell area with scan registers (765,880 um2) over the rows' area less the keep-outs, from the floorplan check after the spares stage (revision A) and after the derivation (revision B). Keep-outs are every blockage that the legalizer treats as full, which are the bank channels in both revisions and the east column beside the SRAM rows in revision B. The placed figure counts every standard cell at that point, spares included, before the clock tree and the repairs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Revision A
     - Revision B
   * - Rows
     - 1,543,116 um2
     - 1,363,425 um2
   * - Keep-outs on the rows
     - 26,822 um2
     - 25,414 um2
   * - Free area
     - 1,516,295 um2
     - 1,338,012 um2
   * - Utilization, synthesized cells
     - 50.5%, planned 50%
     - 57.2%, planned 55.6%
   * - Utilization, placed cells with spares
     - 53.0%
     - 60.6%
   * - Spares
     - 11,888 um2, 0.8%
     - 11,888 um2, 0.9%

Revision B's rows already leave out the bank channels, which its derivation cuts with the rows. It stands 1.6 points over plan because the kept-free east column was not in the plan's strip. The figures come from the floorplan check (``make ci-flow``) of both revisions in the closing run of release 1.1 (run record "Release 1.1").

Revision B
----------

Revision B is revision A's gate-level design in the narrower outline. It is derived from revision A's placed database after the scan stitch and the placement repair (``build/flow/detail``), which ``make`` builds from the committed files and which is never committed. That database is also the start of revision B's frozen check, so the check compares like with like: both sides hold the same scan twins, lockup latches and chains. We freeze three things against it:

- ``logic``: every register keeps its name and its next-state function. Revision B's repairs may size, buffer and clone, and the derivation stores ``set_opt_config -keep_logic 1`` in the database, so no later stage swaps pins, rebuilds cones or drops inverters.
- ``ports``: the same ports with the same directions.
- ``pin_order``: every pin keeps its edge and its place in the order along that edge.

The derivation (``flow/derive.tcl``) cuts the strip off revision A's die and core on whole sites, makes the rows and tracks again, moves each east pin west with the edge on its own layer and height, and draws the supply grid again on the new outline. North, south and west pins, the SRAMs and their halos keep their places. The cells that stood in the strip move onto the new core edge at their own height, and an incremental global placement spreads them, so every other cell, and every register of a chain, starts from its revision A place and the chains keep their short links. Revision A's chain order therefore stays valid.

The east column is 43 um wide in revision B, against 167 um in revision A, and it carries the nets that pass round the SRAM rows' east ends. Beside each row, and 40 um round the row's east corners, it is kept free of cells, because logic placed there overflowed the global route. The south band faces no SRAM row and should hold only the AXI slave and the reset logic. Lane logic spread into it reaches its lane through the bank channel, so it is held to 40% during the incremental placement (revision A places 22% there), and the limit is removed before legalization, which would otherwise treat it as a full blockage. The tries that led to these settings are in the run record "Closure of both revisions".

``make compare-pins`` holds what the frozen check cannot express: the exact positions and layers of the north, south and west pins, with the east pins in order on the new edge.

Spare cells
-----------

The block carries spare cells, so that a later change of function can be made in metal alone once the base layers are fixed. The change is not known yet, so the spares are spread over every region that holds logic in small groups of general gates and flip-flops, rather than put beside one unit.

Late changes are likeliest in these places:

- the control of each lane: the time gate, the histogram update's bin select and write forwarding, the peak finder's scan and compare, and the hand-over of the lane's results, all in the lane's band,
- the result FIFO and the east port, in the east column and at the east ends of the bands,
- the hit and track port control, in the west column and the north band,
- the register file and the AXI slave, at the south end of the west column and in the south band.

The placer spreads each of these units over its band, so the groups stand on an even lattice over the bands and in each column beside every SRAM row. In a band, the lines of groups alternate between the middles and the ends of equal steps along x, so the band's corners are covered too. The bank channel holds no logic, because its density limit keeps every cell out, and it gets no group.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
     - Lattice
     - Groups, revision A
     - Groups, revision B
   * - North band
     - Lane 0, track port
     - 5 and 6 on two lines
     - 11
     - 11
   * - Middle band, north half
     - Lane 1
     - 4 and 5 on two lines
     - 9
     - 9
   * - Middle band, south half
     - Lane 2
     - 4 and 5 on two lines
     - 9
     - 9
   * - South band
     - AXI slave, resets
     - 4 on one line
     - 4
     - 4
   * - West column
     - Hit port, register file, AXI slave
     - one beside each SRAM row
     - 3
     - 3
   * - Bank channel
     - no logic
     - none
     - 0
     - 0
   * - East column
     - Result FIFO, east port
     - one beside each SRAM row
     - 3
     - 3, at the ends of the kept-free column

No row place outside the keep-outs lies farther than 230.3 um, along x plus y, from the centre of a group, in either revision (log of the spares stage and of the derivation). At the slow corner, the spare of lowest drive (``sg13g2_inv_1``) takes 0.247 ns to drive 230 um of wire on Metal2 to Metal4 (40.3 fF) into one ``sg13g2_nand2_1`` input, of which 0.009 ns is the wire, and the slew at the input is 0.276 ns (``make spare-reach``, run record "Release 1.1"). A spare put into an existing path costs that delay, and about as much again where a driver of drive 1 takes the wire to the group, so about 0.5 ns in all. The same record gives the worst setup slack of the registers in each region. In revision A it is 0.63 ns or more in every region, so such a change closes at any endpoint. In revision B the worst endpoints have 0.41 to 0.61 ns, so a change on a region's worst paths must use a nearer group or the group's ``sg13g2_buf_4``, while the 5th-percentile slack of every region, 0.66 ns or more, leaves room for one spare on all other paths. A change that needs more wire than the reach, or several spares in series on a worst path, will not close in metal alone.

Each group holds 22 cells in a stack of four rows. The types follow the control logic of release 1.0's final netlist (run record "Cell mix of the final netlist"). Its control cones hold 16,554 logic cells, 70% of them of six types (``sg13g2_a22oi_1``, ``sg13g2_inv_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand2_1``, ``sg13g2_a21oi_1``, ``sg13g2_nor2_1``), and 97.7% of them of drive 1. Synthesis builds its few multiplexers from AND-OR-invert gates, but a change in metal is simpler with a single cell, so each group also has one.

.. list-table::
   :header-rows: 1

   * - Cell
     - Each group
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the scan flip-flop with asynchronous reset that the design's registers use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - two-input logic
   * - ``sg13g2_inv_1``
     - 2
     - inversion, the lowest drive
   * - ``sg13g2_a22oi_1``
     - 2
     - AND-OR-invert, the commonest control cell
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR-invert and OR-AND-invert
   * - ``sg13g2_mux2_1``
     - 1
     - 2-to-1 multiplexer
   * - ``sg13g2_xnor2_1``
     - 1
     - compare and parity
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - buffering, the larger for a longer net
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1
     - the group's ties, also free constants for a change

The 39 groups hold 858 cells of 11,888 um2, 1.9% of the placed cells and 1.6% of the synthesized cell area. They take 0.8% of revision A's free area and 0.9% of revision B's (Floorplan, utilization table).

Every spare input is tied through a tie cell of its own group, never straight to a rail, so no spare output can toggle. A tie cell drives at most eight inputs, the kit's fanout limit. The flip-flops' ``RESET_B`` is tied high, and their ``D``, ``SCD``, ``SCE`` and ``CLK`` low. Outputs stay unconnected. We tie the clock pins rather than join them to a leaf of their region's tree. Joined, the 78 flip-flops would add their clock pin load and its switching power to leaf nets on every cycle, and the tree would balance them against cells that do nothing. Tied, a change that uses one must route its clock from the nearest leaf net, within the reach above, and time that leaf's skew and hold again, which the change's timing run does anyway.

Spare flip-flops stay off the scan chains while unused. A change that uses one leaves it off the chains, so that register and the faults in its new cone are not covered by scan. Putting it on a chain would take a second metal change, breaking one link of a nearby chain and routing through the new register, and would lengthen that chain by one in the test patterns.

The spares stage (``flow/spares.tcl``) runs after the scan stitch and before the detail stage, and places the groups from the plan record's bands, SRAM rows, bank positions and halo. Each group goes to the nearest stack of rows, on the site grid, that is clear of every keep-out and of the groups placed before. Spares are fixed and marked dont-touch, so no repair, resizing or buffer removal takes them, and the tree builder leaves the tied flip-flops alone. Revision B inherits them through its derivation. The three groups that stood in the strip in the bands move west with the edge. The three east-column groups are placed again at the nearest free place beyond the ends of the kept-free column, about 95 um from where the strip's cut would put them, and a south band group that reached into the kept-free corner moves 9.6 um west. The kept-free column therefore stays free, and the spare check confirms that no cell lies in its three blockages.

Every spare is named ``spare_gNN_TYPE_K``, with NN the group and TYPE its cell without the ``sg13g2_`` prefix (for instance ``spare_g07_nand2_1_0``), and its ties drive nets ``spare_gNN_lo_K`` and ``spare_gNN_hi_K``. A change finds them by query of that prefix. ``make spare-inventory`` lists the free spares of a layout database by type, region and place, and the run record of each release holds that table. ``make check-spares`` fails when a group lacks a cell, when a spare input floats, sits on a rail or on a net that no tie of the spares drives, or when a spare output drives anything, and ``make check-spares-fault`` shows it failing on faulty copies of both revisions.

Supply grid
-----------

The grid uses Metal1 followpins, Metal5 straps and TopMetal1 stripes. The Metal5 straps cross every SRAM to reach its upright Metal4 supply pins. The block's supply pins are the TopMetal1 stripes, which the chip reaches from TopMetal2 above, and TopMetal2 is left to the chip. Static IR drop must stay within 3% of the supply on each rail, with the bench workload's activity, at the typical corner. The block is flat, so the whole 3% is its own share, and flat timing across a hierarchy does not apply.

Results pending in metal
------------------------

Release 1.2 adds ``STATUS`` bit 2 (``RESULTS_PENDING``) and the ``REVISION`` field (bits 15:12, reading 1), as the interface specification gives them under Status. Software could not keep the settings rule before, because nothing showed when a closed window's results had left. The base masks of release 1.1 are ordered, so the change is made in metal alone on release 1.1's layouts of both revisions. The RTL freeze is lifted for this change alone, and the RTL of this tree carries it, so that the bench, synthesis and sign-off read the changed design as the design. Release 1.1 is built from its own commit (f1eb89a), which ``make base`` takes from the repository's history into ``build/base`` and builds with its own scripts. No later edit to the flow can then reach the base layers, and ``make base`` compares the final DEF and GDS of both revisions with checksums recorded from release 1.1's closing run (``release/1.1.sha256``). The metal change is one stage, ``flow/metal.tcl``, that applies one patch (``flow/patch/results_pending.txt``) to each revision's final database of release 1.1, and each changed layout has its own sign-off configuration with its revision's limits and a ``[frozen]`` table.

Bit 2 is an exact function of three registers that already exist, so no spare flip-flop is needed:

- ``u_result_output.windows_outstanding[1:0]`` counts the windows whose first hit is past ``window_accepted`` and whose last result beat has not been accepted. It rises on the edge after ``window_accepted`` and falls on the edge that accepts the beat with ``result_last`` high.
- ``u_hit_input.window_accepted`` is high for the one cycle after a window's first hit is accepted, before the count has risen.
- ``u_hit_input.window_open`` is high from the edge that accepts a window's first hit to the edge that accepts its last, and stays low for a window of one hit.

In any cycle, ``windows_outstanding + window_accepted`` is the number of windows that have a first hit accepted and their last beat not, exactly. At most one of them is still open, and it is open exactly when ``window_open`` is high, so the number of closed windows with results to leave is that sum less ``window_open``. Bit 2 is therefore ``windows_outstanding + window_accepted > window_open``, which the hit port already forms in part for its admission rule. The admission limit keeps the sum at three or less. All three registers are in the ``clk`` domain and are cleared by its reset and not by ``aresetn``, as the specification requires of bit 2. A window always has lane 0 active, so it always sends a beat with ``result_last`` high and the count always falls.

The register file captures a read on the first ``clk`` edge of the request, from an AND-OR tree over the address. The change adds ``pending AND (address is STATUS)`` to the tree of ``read_data[2]`` and the STATUS decode alone to that of ``read_data[12]``. The decode of ``STATUS`` already exists for bits 0, 1, 8 and 9. In gates this is nine spare cells: two inverters, an XNOR, a multiplexer and a NOR to form the pending bit as ``outstanding[1] OR majority(outstanding[0], accepted, NOT open)``, an AND-OR-invert and an inverter to add it to bit 2, and a NOR and an inverter to add the decode to bit 12. The patch names the gates that it reads by instance and pin: the three registers, the STATUS decode and the last gate of each read tree. Revision B keeps revision A's netlist apart from its repair buffers, and the patch connects at those gates' outputs, ahead of any buffer, so one patch serves both revisions and the stage maps it onto each revision's own spares. Each changed layout is proved equivalent to the changed RTL's synthesized netlist by the sign-off's equivalence check.

The places below are those of release 1.1's final databases.

.. list-table::
   :header-rows: 1

   * - Cells
     - Revision A (um)
     - Revision B (um)
   * - The three registers
     - 92 to 132, 559 to 575
     - 60 to 108, 556 to 597
   * - Roots of the read trees of bits 2 and 12 (``sg13g2_nand4_1``)
     - (581, 321) and (318, 272)
     - (479, 318) and (250, 276)
   * - STATUS decode, as used for bit 1
     - (463, 329)
     - (401, 329)
   * - Read registers of bits 2 and 12
     - (505, 15) and (382, 34)
     - (682, 19) and (416, 30)

The read registers stand in the south band below SRAM row 2, but their trees and the STATUS decode stand in the middle band's south half, and each root already reaches its read register through a buffered net past the row. We form the pending bit beside its sources, carry it through the middle band, and add it and the decode at the two roots. No new net then crosses an SRAM row. The stage chooses the spares: each cell goes to the free spare of its type that gives the least half-perimeter over its nets, searched from the nearest spares and from 40 random mappings with a fixed seed. It put the source gates in group 29 (A) or 24 (B) and the read gates in group 16 in both revisions, so the pending net runs 573 um (A) and 663 um (B), two to three times the spare reach, from one spare inverter. The run record gives the lengths and delays.

The new paths run from ``clk`` registers to ``clk`` registers in one cycle of 7.142 ns. The change also lengthens the existing read paths through the two roots, which start at the AXI read address. In release 1.1's sign-off at the slow corner, bit 2's read register had +1.36 ns (A) and +1.41 ns (B) of setup slack and bit 12's +1.68 and +1.93 ns, so two spares and the wire fit. The change's run record gives each new net's length and delay against the reach and the 0.247 ns figure above, and the slack of both read registers before and after.

The change is meant to alter Metal1 to Metal4 and Via1 to Via3 only. The new nets are routed on Metal2 to Metal4, so Metal5, TopMetal1 and their vias, which carry the supply grid, should stay as they are, and every layer below Metal1, the contact layer included, must. The sign-off's frozen check judges the layout database: each configuration's ``[frozen]`` table starts from that revision's final DEF of release 1.1, keeps the base layers, pins, pin order and outline, and lists Metal5, Via4, TopVia1 and TopMetal1 among its layers. ``make compare-masks`` compares the GDS streams, which the mask order takes, layer by layer, lists the masks that differ and fails if any base layer does.

No register is added, so the scan chains keep their order and length. The capture values of ``read_data[2]`` and ``read_data[12]`` change, so test patterns made from release 1.1's netlist do not apply to release 1.2 and are made again from each revision's patched netlist.

Power
-----

Release 2.0 lowers the block's power on the bench workload by at least 10%, at the same function, clock, outline and pins, in both revisions, and is a full mask set. The figure is the sign-off's ``power_mw`` of the run ``+test=workload`` at the typical corner over the whole run, as in release 1.2: 62.38 mW (A) and 62.41 mW (B) in release 1.2's closing run (commit 98f758f), so the bar is 56.1 mW in each revision.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The tables below are written by ``scripts/power_table.py`` from release 1.2's sign-off power reports and final netlists of that closing run (``make power-table`` with the report folder and netlist named; the generated records are ``runs/power/release-1.2-a.rst`` and ``runs/power/release-1.2-b.rst``, which also hold every clock gate's enable rate and sinks). A register, clock gate or SRAM counts to the unit that its name gives, and a logic cell to the units whose registers its fan-in cone reaches, in equal shares. Cells on the clock nets from the clock ports to the sinks are the clock tree. The enable rate of a gate is its ``GCLK`` pulses over its ``CLK`` pulses in the workload.

.. list-table:: Release 1.2 on the bench workload, mW
   :header-rows: 1

   * - Class
     - Revision A
     - Revision B
   * - Total (``power_mw``)
     - 62.380
     - 62.407
   * - Clock network
     - 14.352
     - 14.405
   * - Sequential
     - 31.021
     - 31.031
   * - Combinational
     - 2.650
     - 2.613
   * - SRAM macros
     - 14.356
     - 14.358
   * - Internal / switching / leakage
     - 52.285 / 10.083 / 0.011
     - 52.190 / 10.205 / 0.011

.. list-table:: Release 1.2, revision A, by unit, mW (lane 0; lanes 1 and 2 are within 0.5 mW of it)
   :header-rows: 1

   * - Unit
     - Power
     - Registers and gates
   * - Lane stages (angle pipeline, time gate, track sets)
     - 5.40
     - 710 registers behind the pipeline gate (enable 0.830), 158 behind the time gate's (0.829), 240 in track sets (0.001)
   * - Lane bank update
     - 1.16
     - 268 registers behind four gates (0.52 to 0.57)
   * - Lane peak finder
     - 1.85
     - 262 registers behind its gate (0.770), 256 behind four row gates (0.191)
   * - Lane result queue
     - 0.17
     - 176 registers behind four gates (0.001 to 0.003)
   * - Lane SRAM macros (two)
     - 5.01
     - clock pins ungated; the Liberty charges a clock edge only with the memory enabled
   * - Hit input
     - 1.70
     - 263 registers, ungated
   * - Track input
     - 0.45
     - 80 registers, ungated
   * - Result output
     - 2.37
     - 431 registers, ungated: 384 FIFO slot registers (2.11 mW) and 32 of ``result_data`` (0.18 mW)
   * - AXI slave
     - 0.29
     - 97 registers on ``aclk``, ungated
   * - Register file
     - 3.13
     - 577 registers, 48 behind the settings gate (0.001): 480 counter registers (2.81 mW) and 32 of ``read_data`` (0.19 mW) ungated
   * - Clock-tree buffers
     - 14.14
     - 1,404 buffers on ``clk`` in 9 levels (699 ``buf_4``, 476 ``buf_8``, 112 ``buf_2``, 63 ``buf_16``, 54 ``buf_1``), 241 mm of wire

Registers are 7,870 ``sdfrbpq`` cells, which draw 5.4 to 6.2 uW each when clocked on every cycle and under 0.1 uW behind a closed gate. 1,619 registers and the six SRAMs are on no gate, and draw 23.4 mW of the registers' 31.0 mW. Each of the tree's leaf buffers drives up to eight sinks and draws about 7 uW, so a gate that stays closed also stops its subtree.

The SRAMs' power is their port A writes and port B reads. The Liberty charges 33.4 pJ for a clock edge with ``A_MEN`` and ``A_WEN`` high and 26.0 pJ for one with ``B_MEN`` and ``B_REN`` high, and nothing with the memory enable low. In lane 0's bank 0, port A writes in 56.3% of the cycles and port B reads in 50.2%. The U2 stage holds a hit in 12.0% of the cycles and a scan word in 38.2%, so most writes are the peak finder's clears, which write zero to each of the 256 words after reading it, whether it holds a count or not. The power tool takes the memory enable and the write enable as independent signals, so it counts a write energy at the product of their duties, 0.563 x 0.563, which gives the 2.4 mW of each macro.

On the low-occupancy run, ``+test=short`` (windows of 1, 10, 100 and 255 hits, sent back to back), release 1.2 draws 47.05 mW (A) and 47.33 mW (B), from the same configurations with that workload and their power check alone (``make power-low``, records ``runs/power/release-1.2-a-low.rst`` and ``runs/power/release-1.2-b-low.rst``).

Changes
~~~~~~~

Each change keeps the function and the latency at every port and register. The savings are estimates at the bench workload before the layout; the run record of release 2.0 gives the measured figures.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Change
     - Figure it removes
     - Expected saving
     - Cost
   * - P1. A scan clear writes only a word that is not zero. ``bank_update`` forms the write enable as a hit, a reset fill, or a scan word at U2 whose forwarded value is not zero, and the forward set takes only the writes made.
     - SRAM macros 14.36 mW: clears are 38% of the cycles of each bank, and a 256-hit window counts at most about 80 pairs in a bank, so most scanned words are zero (92 to 94% in the bench workload, review row 45). The saving rests on sparse histograms, so a denser workload gains less
     - 5 to 7 mW on the power tool's product of duties at 70% zero words (each macro's write duty from 0.56 to about 0.30), and 7.6 mW at the measured 92 to 94%; 9.9 mW linear in the duty
     - A 32-input OR and an AND a bank, about 60 um2, 360 um2 in all. One write enable drives ``A_MEN``, ``A_WEN``, the forward gate and the U1 compare select. Setup: the OR sits between the U2 word select and those four, a path from the forward select registers that reached about 3.9 ns in synthesis with ideal clocks (review row 41). Hold: the new paths into ``A_MEN`` run through the forward select and the OR, so they are longer than the existing ones from ``u2_hit`` and ``u2_scan``. Latency: none
   * - P2. Each event counter of the register file in two parts behind gates of their own: bits 3:0 open on the counter's registered event or a write to it, bits 31:4 on a write, or an event with bits 3:0 all ones. ``read_data`` goes behind a gate that opens on the read pulse.
     - Register file 3.13 mW: 480 counter and 32 read registers on the free clock (3.00 mW)
     - 2.6 to 3.0 mW: 420 upper bits that load once in 16 events, the lower bits of the counters in the cycles without their event (``GATE_MISS`` counts in 44 to 48% of the cycles, ``PAIRS_IN`` in 22 to 26%, the others less), ``read_data``, and about 60 leaf buffers
     - 31 gates (956 um2); the increment and write multiplexers stay as they are, so area grows by about 1,000 um2. A write pulse to the counter's address opens both gates and wins in both parts whatever its strobes, as the specification keeps the written value. Setup: the gates' enables come from the event registers and from the write decode, whose request register is on ``clk``; a gate's enable must be set up ahead of its subtree's insertion delay, about 0.4 ns less than a register's data. The carry chains, split at bit 4, were the block's worst setup endpoints in release 1.2 (review row 42). Hold: the tree's below each gate. Latency: none
   * - P3. The result FIFO's two slots behind a gate each that opens when a window moves into that slot, and ``result_data`` behind a gate that opens when a beat is loaded.
     - Result output 2.37 mW: 416 slot and data registers on the free clock (2.29 mW)
     - 2.3 to 2.6 mW with about 52 leaf buffers
     - 3 gates (93 um2); the 416 hold multiplexers go, about -6,000 um2. Setup: the slot enable is formed from the lanes' result valid bits and the slot's pending bits, the data enable from the pending bits and ``result_ready``, a few gates from registers and the east input port (``result_ready``, budget 2.86 ns). Latency: none
   * - Together
     - 62.4 mW
     - 10 to 12 mW, to about 51 mW
     - About -5,000 um2 of logic before repair; the same register count, so the same chains

On the low-occupancy run the windows are short and the scans as many as the windows, so P1 removes more of the clears than on the bench workload, P2 saves as much as there, and P3 a little less, since the FIFO loads more often.

Examined and not made
~~~~~~~~~~~~~~~~~~~~~

- Registers clocked while they load nothing, at a finer grain. The pipeline gate of each lane opens while any of its 11 stages holds a pair (enable 0.830), and the time gate's likewise. A gate for each stage, opened by that stage's valid bit, would close only on the gaps that the stages' own valid bits leave. On the bench workload the stages are full at one pair a cycle while a window runs, so each stage would be open about as often as the group (the lane's 5.4 mW would fall by under 5%), for 10 more gates a lane and a valid bit at each. It helps the low-occupancy run more and is the next step after the three above.
- The hit time carried through the pipeline. ``a3_time`` to ``a11_time`` shift 24 bits through nine stages, 216 registers a lane (about 1.2 mW a lane). A ring of nine words written in turn and read nine stages later would clock each word once in nine cycles and save about 3 mW in all, for 27 gates and a 24-bit nine-way select a lane, about 6,000 um2. With P1 to P3 the target is met without it, and its area would take most of what P3 gives back, so it is left for a later release.
- SRAM reads whose word is forwarded. A hit whose word is in the bank's forward set needs no read, but that is known only at U1 from the compare with the forward set; skipping the read would move the compare to U0, into the SRAM's read enable path. Hits are 12% of each bank's cycles against 38% for scans, and scan reads are all needed, so at most a part of a quarter of the reads could go. A pair that misses the time gate or the angle range is already not read: ``update_count`` enables the read. Not made.
- Hit writes that the next pair overwrites. In a same-word run each pair writes the word and the next one writes it again; only the last is needed. Hits are 12% of the cycles and such runs a part of them. Not made.
- Logic toggling behind stages that hold no pair. Stage registers load as a group, so an empty stage takes the data of the one before it and its logic toggles. The whole combinational class is 2.65 mW, so isolating operands could save only a part of that. Not made.
- The clock tree. The tree builder buffers every gated net below its gate, so each gate is already at the root of its own subtree and a closed gate stops its subtree; P2 and P3 add 34 such subtrees. The registers behind one gate belong to one unit, and the run record gives where each new gate's registers lie. The leaves drive at most eight sinks, which the Liberty's fanout limit sets, and the buffer sizes and the 241 mm of wire follow from that and from the skew target (0.15 ns). Smaller leaf buffers would lower the leaves' power at the cost of slew and skew; the settings are not changed, and ``make clock-tree`` compares the tree's buffers, levels, wire, skew and insertion delay with release 1.2's.
- Cell sizes and hold buffers on paths with slack. The 226 delay cells draw 0.05 mW, the whole combinational class 2.65 mW and leakage 0.011 mW, so resizing by slack would save little. No repair setting changes.

Physical design and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan, macros, pins, power grid and every layout setting stay those of release 1.2 (release 1.1's), since none of the changes has a reason to move them, and revision B is derived from revision A as before. The register count does not change, so the chains keep their number and about their lengths. Each new gate is a ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with its test enable on ``scan_en``, so every gate is open in shift, and in capture each gate follows its enable as the existing gates do. Release 2.0 signs off as ``angle_engine`` and ``angle_engine_revb``, from the RTL again; release 1.2 and the releases before it are built from their own commits by ``make release``.

A counter that P2 misclocks drops or doubles a count, and a slot or data gate that opens a cycle late loses a window's results or a beat. The locked bench checks every counter and every result against its model. Besides it, an assertion module bound into the register file holds each counter to the sum of its events and writes on every cycle, one bound into the result output holds each slot and ``result_data`` to what an ungated copy would hold, and one bound into each bank update holds that a skipped clear finds a zero word and that the word the SRAM then holds is zero. Each assertion is shown failing once on a faulty copy of the RTL, and the sign-off's mutants are drawn from the changed RTL.

A net that runs farther than the spare reach of 230 um, such as one that joins registers of distant units, is driven by the group's ``sg13g2_buf_4`` rather than an ``sg13g2_inv_1``; release 1.2's pending net ran 573 um (A) and 663 um (B) from an ``inv_1``. ``make spare-reach REACH="230 600"`` gives the ``inv_1``'s delay over 600 um on release 2.0's layout for the record.

The ``STATUS`` assertions of ``tb/status_gap_check.sv`` are bound into the register file, which only the RTL has, so they run in the RTL make targets and not in the sign-off's bench on the netlists; that stays an open item.

Result
~~~~~~

Release 2.0's closing run (commit 14664e6, run record "Release 2.0") gives 45.32 mW (A) and 45.38 mW (B) on the bench workload, 27.3% below release 1.2, and 29.57 and 29.73 mW on the low-occupancy run, 37% below. P1 took 7.6 mW off the SRAM macros and 1.0 mW off the bank updates, P2 2.8 mW off the register file and P3 2.3 mW off the result output, and the clock tree drew 3.3 mW less, mostly in the subtrees behind the new gates. The standard-cell area is 841,664 um2 (A) and 842,780 um2 (B), below release 1.2's, and the outline, pins and layout settings are release 1.2's.

Speed grade
-----------

Release 3.0 is the 160 MHz grade of both revisions: ``clk`` at 6.25 ns, met at the slow corner (1.08 V, 125 C) with hold at the fast corner, and ``aclk`` at 12.5 ns, divided by two from the same source. The function, registers, software view, outline, pins and pin order are release 2.0's, and the power must stay within release 1.2's 62.38 mW (A) and 62.41 mW (B). Uncertainty (0.21 ns setup, 0.05 ns hold) and the 5% derates stay. The port budgets keep their shares of the period: ``hit_`` 4.06 ns (65%), ``track_`` 2.81 ns (45%), ``result_`` 2.50 ns (40%) and ``s_axi_`` 6.25 ns against ``aclk``; scan ports in ``shift`` keep 7.14 ns. The asynchronous resets and ``scan_in`` keep their wire bound of one ``clk`` period, now 6.25 ns. Release 3.0 signs off as ``angle_engine_160`` and ``angle_engine_revb_160``; release 2.0 stays the 140 MHz part, built from its own commit by ``make release RELEASE=2.0``.

Baseline at 6.25 ns
~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL and every layout setting, with only the constraints at the new clock (commit dbe0896), were run through placement and routing in both revisions. ``flow/report_classes.tcl`` (``make timing-classes``) sorts every endpoint into a path class by its start and end names and gives each class's worst slack, total negative slack and failing endpoints, and the worst path of each class in cell and wire delay; the run record "Release 3.0" holds the tables. At the slow corner:

.. list-table:: Baseline setup slack at slow, ns (worst of each class; failing endpoints in brackets)
   :header-rows: 1

   * - Class
     - A placed
     - A routed
     - B placed
     - B routed
   * - Whole block (WNS / TNS)
     - +0.089 / 0
     - -0.006 / -0.006 (1)
     - +0.176 / 0
     - +0.032 / 0
   * - SRAM ``B_DOUT`` to the read-word register
     - +0.168
     - +0.022
     - +0.176
     - +0.032
   * - Read word to ``A_DIN``, ``A_ADDR`` and the write enables
     - +0.878
     - +0.569
     - +1.004
     - +0.672
   * - Read request to ``B_ADDR`` and the read enables
     - +2.870
     - +2.201
     - +2.618
     - +1.819
   * - Update loop registers (forward set, compare, word to the peak finder)
     - +0.704
     - +0.641
     - +0.662
     - +0.716
   * - Angle pipeline stages
     - +0.242
     - +0.071
     - +0.368
     - +0.108
   * - Time gate stages
     - +0.089
     - +0.067
     - +0.238
     - +0.140
   * - Hit port in / hit broadcast to the lanes
     - +0.681 / +0.164
     - +0.254 / -0.006 (1)
     - +0.299 / +0.250
     - +0.154 / +0.154
   * - Track port in, result port out, AXI in
     - +0.744, +3.022, +4.243
     - +0.296, +2.605, +4.241
     - +0.565, +2.951, +4.456
     - +0.520, +2.548, +4.556
   * - Register file counters, peak finder
     - +0.620, +0.549
     - +0.486, +0.331
     - +0.639, +0.534
     - +0.550, +0.550

The placed figures are taken with ideal clocks on placement estimates, the routed ones with the built tree and extracted wires. The ECO stage closed revision A's one failing endpoint (a hit broadcast into ``a1_time``, 5.69 ns of cells), and sign-off's timing of the baseline's final layout of revision A gave +0.017 ns of setup at slow and +0.050 ns of hold at fast, with a worst clock-pin slew of 70.8 ps at typical. So the block meets 6.25 ns with release 2.0's design, but only by tens of picoseconds, and the SRAM read path is one of the three classes that set that figure.

The SRAM read path
~~~~~~~~~~~~~~~~~~

The Liberty gives 5.25 to 5.40 ns from ``B_CLK`` to ``B_DOUT`` at the slow corner. In the baseline's worst read path (revision A, ``g_lane[2]`` bank 0, bit 31) the timer takes 5.561 ns with the 5% late derate and the slew at the clock pin. The read-word register's capture time is the period plus its clock arrival, less the setup uncertainty and its setup time, plus the reconvergence credit of the common tree:

.. list-table:: Read path budget at slow, ns
   :header-rows: 1

   * - Term
     - 7.142 ns (release 2.0)
     - 6.25 ns
   * - Period
     - 7.142
     - 6.250
   * - Setup uncertainty
     - -0.210
     - -0.210
   * - Setup of ``sdfrbpq_1`` at the ``B_DOUT`` slew
     - -0.320
     - -0.320
   * - Reconvergence credit
     - +0.094
     - +0.094
   * - ``B_CLK`` to ``B_DOUT``, derated
     - -5.561
     - -5.561
   * - Left for the wire and the clock offset
     - 1.145
     - 0.253

The read-word register sits beside the ``DOUT`` pins, so the wire takes under 5 ps. The rest is the clock offset: the slack is 0.253 ns plus the read-word register's clock arrival less that of ``B_CLK``, each with its derate. In the baseline the late ``B_CLK`` arrival is 1.744 ns and the early arrival at the register 1.513 ns, 0.231 ns apart. Of that, 0.068 ns is the tree itself, because the tree stage pads each SRAM clock pin to the mean arrival of all the registers on its port (53 registers on port B), and 0.163 ns is the 5% late and early derate on the two branches below their common point. That leaves +0.022 ns.

The update loop takes two cycles, 12.5 ns in all: U1 from ``B_CLK`` through the SRAM to the read-word register, and U2 from the read word through the forward select, byte select, increment and merge to ``A_DIN``, and through the write enable to ``A_MEN`` and ``A_WEN``. At 6.25 ns U1 needs 5.561 + 0.320 + 0.210 - 0.094 = 5.997 ns of the first period, and U2 needs the register's clock-to-output, 4.9 ns of logic to ``A_MEN`` and that pin's setup (0.568 ns at its slew), which left +0.569 ns in the baseline. The request before the loop, U0 to ``B_ADDR`` and ``B_MEN``, had +2.201 ns. So the loop has time: it is in the wrong cycle.

The read is met by scheduled clock skew. Both clock pins of each SRAM are scheduled 0.30 ns ahead of the mean clock arrival of that macro's read-word registers (the registers that ``B_DOUT`` reaches), so that U1 gains the difference and U0 and U2 give it back:

- U1 gains the 0.30 ns lead and the baseline's 0.068 ns of tree offset, while the derate stays: expected slack about +0.34 ns at slow.
- U2, from the read word and the forward set to ``A_DIN``, ``A_ADDR``, ``A_MEN`` and ``A_WEN``, loses what ``A_CLK`` moves, about 0.3 ns of its +0.569 ns. On the tree stage's estimates it starts lower: a trial of the schedule took lane 1 bank 0 of revision A from +0.225 to -0.063 ns before repair (review row 49), on the path through the forward select and the 32-input OR of the skipped clear into the write enable. The tree stage's timing repair must recover it, and the lead is the same for every macro.
- U0, the read request to ``B_ADDR``, ``B_MEN`` and ``B_REN``, loses about 0.5 ns of its +2.2 ns.
- Both pins of a macro move together, so a write on port A and a read of the same word on port B one edge later stay a full period apart, as the SRAM's two clocks were in release 2.0. The Liberty gives no timing between ``A_CLK`` and ``B_CLK``. The forward set still serves every read that meets one of the bank's last two writes, so the nearest write that a read takes from the array is made one full period before that read.
- Hold at the SRAM inputs gains what the pins move: ``A_DIN`` holds for 0.08 to 0.46 ns and ``A_ADDR`` and ``B_ADDR`` for up to 0.64 ns at the fast corner (1.03 and 0.85 ns at slow), and the baseline met them with delay cells (``A_DIN[25]`` of lane 1 bank 1 at +0.147 ns through a ``dlygate4sd2_1``). An earlier clock needs fewer of them. The hold from ``B_DOUT`` into the read-word register loses what ``B_CLK`` moves, against 1.784 ns of slack at fast (the SRAM's clock-to-output there is 1.79 ns).
- In ``shift`` the SRAMs are off the chains and ``scan_en`` holds their memory enables low, so the SRAM's input checks, which are conditional on the enables, are not timed there. ``B_DOUT`` into the read-word registers is timed in both modes.

``flow/cts.tcl`` makes the schedule after the tree is built, as a script that finds the SRAMs and their read-word registers by query. For each macro it walks up the later pin's branch, through buffers only, to the first net that arrives at least one balance step before the target and has room for one more load under the fanout limit of 8. One new ``sg13g2_buf_4`` beside that net's driver then drives both clock pins, so the tree above takes one short load and the new buffer drives the long wire. If the pins still arrive late, the buffer climbs a level and moves with it. Buffers left without a load are removed. Then both pins, on their one net, are padded together with buffers as before until they arrive at the target within 0.02 ns, and a pad that overshoots by more than the gap it closes comes out again. The new buffer drives up to about 1 mm of wire to the two pins, so the SRAM clock pins see slower edges than the registers; the run record gives their slew. The tree report gives each macro's pins against the mean of its read-word registers on the final layout. The setting is ``sram_clock_lead`` (0.30 ns) in ``flow/settings/cts.tcl``. The reference stays the read-word registers, so a later change of the tree below the bank gates moves the pins with them.

Port budgets count from the mean clock arrival of the registers. The sign-off helper's mean leaves out macros and clock gates, so the 12 SRAM clock pins never enter it, and the constraints are read again after the schedule, so the reference register is picked on the changed tree. The new buffers load tree nets that also feed port registers, which moved the ``clk`` mean by up to 6 ps in a trial (review row 53), against at least +0.25 ns of port slack.

Other classes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - Class
     - Fix
     - Expected slack at slow
     - Cost
   * - SRAM read (U1)
     - Both SRAM clock pins 0.30 ns ahead of the macro's read-word registers, as above
     - about +0.34 ns
     - One new buffer a macro and its pads, and the leaf buffers that it frees go: a few clock buffers in all, under 0.1 mW. Hold: better at the SRAM inputs, about 0.1 ns less at ``B_DOUT`` at fast against 1.78 ns. Latency: none
   * - Angle pipeline, time gate, hit broadcast
     - Timing repair aims at 0.10 ns of setup margin (``setup_margin``) instead of 0.05 ns at the tree stage and 0.03 ns at global route and ECO, so that the routed slack of these three classes, +0.067 to +0.071 ns in revision A's baseline, keeps a margin at sign-off. Each holds one long stage (5.6 to 5.7 ns of cells: the square root and split multiply of stage A, the residual and gate of stage T, and the broadcast into ``a1_time``), so resizing on those paths is the fix; no stage is split
     - +0.05 to +0.10 ns
     - Larger cells on the three classes' worst paths: under 1% of the cell area. No hold or latency cost
   * - Hold at fast
     - Hold repair aims at 0.08 ns at the tree and global-route stages and 0.06 ns at ECO (``hold_margin``), instead of 0.05, 0.05 and 0.03 ns, for a sign-off hold target of at least 0.050 ns in both revisions. A first try with 0.08 ns at ECO placed 626 hold buffers after routing in revision A, so ECO keeps the lower figure. Release 2.0's revision A kept 39 ps at sign-off; 0.03 ns of margin in the flow has left nothing at sign-off on this kit, and flat timing at a chip top reads hold inside a block a few picoseconds worse than the block alone
     - hold at fast of +0.05 ns or more
     - Hold buffers: the baseline's tree stage placed 356; a higher margin adds buffers on the short paths, offset in part by the SRAM schedule. Power under 0.2 mW
   * - Clock-pin slew
     - Release 2.0's revision A reached 148.8 ps at typical against the sign-off's 150 ps on one register, ``a1_time[5]`` of lane 1, which stood 378 um from its leaf buffer: its wire alone added 44 ps to the leaf's slew, where the other seven sinks of that leaf had under 100 ps. The tree builder's own aim is 93.6 ps at the registers at slow, and a slew target looser than that only loosens the tree (review row 56). So the ECO stage buffers every register clock pin whose leaf wire adds more than 0.025 ns at slow (``clock_wire_slew``) with an ``sg13g2_buf_2`` beside the register, before its timing repair. That criterion picks exactly ``a1_time[5]`` on release 2.0's final layout of revision A, and no pin of revision B
     - worst clock-pin slew under 120 ps at typical in both revisions
     - One buffer for each far register, none in the baseline. The register's clock moves by the buffer's delay, which the ECO repair then sees
   * - SRAM enables in sign-off's timer
     - The sign-off timer carries the slew of a held input into the gate's output, while the layout tool leaves it out. ``scan_en`` reaches each SRAM's memory enables through an AND gate, and on a try its tree reached one such gate with a 1.30 ns edge, which took ``B_MEN`` and ``B_REN`` of lane 1 bank 1 to 0.618 ns against the SRAM's 0.595 ns limit in sign-off, where the layout tool read 0.378 ns. The ``scan_en`` and ``test_mode`` trees are buffered under a flow slew limit of 0.5 ns at slow (``test_tree_slew``) while the tree stage lifts their case analysis
     - ``B_MEN`` and every SRAM input within its limit at sign-off
     - A few buffers on the ``scan_en`` trees
   * - Track, result and AXI ports, counters, peak finder, read request, update loop
     - None: all keep +0.3 ns or more in the baseline (the read request and update write lose part of theirs to the SRAM schedule)
     - as in the baseline
     - none

No RTL change is planned: no stage misses by more than the repair can recover, and the read path needs time that the cycles before and after it have. The latency at every port and register stays release 2.0's, no multicycle or false path is added inside a clock, and ``REVISION`` still reads 1. If a try shows a class that the repair cannot hold, the stage split for it is planned then, from its path report.

Power at the new clock
~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock for the same work a cycle. Release 2.0's 45.32 mW (A) and 45.38 mW (B) scale by 160/140 to 51.80 and 51.86 mW, which is within release 1.2's 62.38 and 62.41 mW by about 10.5 mW. The schedule adds a few clock buffers, the setup margin larger cells on three classes and the hold margin more delay cells; the run record gives power by class and unit against release 2.0's and traces any rise beyond the clock ratio to its cells. The SRAM power is charged by the power tool at the product of the memory and write enable duties, which are one net, as in release 2.0.

Tries
~~~~~

Each try is judged at the tree and global-route stages before detailed routing, and the run record "Release 3.0" gives its figures and what it taught. If three tries miss 160 MHz, the fastest clock at which the layout passes, from its worst slack, stands in the README and the record with what limits it.

Result
~~~~~~

Release 3.0's closing run (commit e44aae8, run record "Release 3.0") meets 6.25 ns with +0.302 ns (A) and +0.162 ns (B) of setup slack at slow and +0.077 and +0.063 ns of hold at fast, at 51.73 and 51.87 mW on the bench workload. The read path keeps +0.34 ns in the flow's timing of revision A, and every macro's clock pins arrive 0.23 to 0.45 ns ahead of their read-word registers at slow. Standard-cell area grew by 1.9% (A) and 1.3% (B), most of it in timing repair to the 0.10 ns margin. No stage was split and no RTL line changed.

SRAM clock distribution
-----------------------

Release 3.1 keeps release 3.0's netlist, lead and repair margins, and changes how the lead reaches the SRAMs. In release 3.0 one ``sg13g2_buf_4`` per macro stands beside the driver of the tree net that it taps and drives the whole wire to the macro's two clock pins, up to 1,430 um in revision B. The three longest wires gave 0.28 to 0.41 ns edges at ``A_CLK`` and ``B_CLK`` at slow, and the router took the wire from lane 0 bank 0 of revision A 980 um round the SRAM stack to reach pins 326 um away.

Buffers and wires
~~~~~~~~~~~~~~~~~

Each macro gets a chain of ``sg13g2_buf_4`` repeaters from its tap to its pins:

- The first repeater stands beside the driver or the load of the tapped net that is nearest the pins, so the tree takes one short load on a wire that is already there.
- The chain follows the shortest path round the SRAMs on a 10 um grid, with every macro and its 5 um halo blocked, and a repeater stands every 200 um of path or less.
- The last repeater stands 11 um outside the macro's pin edge, midway between ``A_CLK`` and ``B_CLK`` (29.4 um apart), and drives both pins over about 40 um of wire. Pads that the lead still needs stand beside it.
- Every buffer of a macro's distribution is named after the macro (``<macro>_clock_lead_K`` from the tap, ``<macro>_AB_clock_N`` for pads), and is kept from resizing and removal by the later repairs.

The limit is 300 um of routed wire from any one driver of the distribution (``sram_clock_wire_limit``). Release 3.0's own lead nets give the reason: a ``buf_4`` reached 0.115 ns at the pins over 298 um and 0.138 ns over 351 um at slow, so 300 um keeps about 0.03 ns below the 0.15 ns limit at the SRAM pins (``sram_clock_slew_limit``), and the 200 um spacing leaves 100 um for the router's detours. The last wire is short, so the SRAM pins themselves should see about 0.05 to 0.08 ns. ``make sram-clocks`` checks the wire, the slew at every pin and the spread of each macro's two pins on the final layout.

The distribution nets are routed on the clock layers, Metal2 to Metal5, with a rule of their own: default width and twice the layer's spacing. The extra spacing halves the coupling to neighbouring signals, which would otherwise move the edge and the lead with the data around it. Width stays at the minimum, because a 300 um wire's resistance is small against a ``buf_4``'s output, and wider Metal2 would crowd the pin access beside the macro.

The tap
~~~~~~~

The tap is chosen from every ``clk`` tree net that the port reaches through buffers alone (never behind a clock gate, and never an ``aclk`` net), that is driven by an ``sg13g2_buf_8`` or ``sg13g2_buf_16`` and has room for one more load under the fanout limit of 8. Nets of another macro's distribution are left out. A ``buf_4`` input slows the other loads of a ``buf_16`` by about 1.3 ps and those of a ``buf_1`` by 19 ps at slow, so small drivers are not tapped. For each such net the flow estimates the pins' arrival as the net's own arrival plus one repeater delay per stage of the path from its nearest pin to the macro's pins, and takes the net that needs the fewest stages and pads while the estimate is not later than the target. If the built chain still arrives late, the next net is tried. Pads then close what remains, as in release 3.0. In release 3.0 the buffer could only climb the pins' own branch, which put its input far from the pins whenever the branch turned away from them.

The lead
~~~~~~~~

One lead, 0.30 ns ahead of the mean of each macro's read-word registers at slow, fits all six macros. The read path is the same SRAM cell driving its own 32 registers over less than 5 ps of wire, so the lead that it needs is the same for every macro. The six macros' slacks in release 3.0's closing layouts (flow timing with extracted wires, ns) show it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Read setup at slow, less the lead each macro got
     - +0.014 to +0.064
     - -0.046 to +0.080
   * - Write side (``A_*`` pins) setup at slow
     - +0.780 to +1.829
     - +0.904 to +1.737
   * - Read request (``B_*`` pins) setup at slow
     - +2.462 to +3.603
     - +2.824 to +3.718
   * - Read hold at fast
     - +1.615 to +1.689
     - +1.640 to +1.700
   * - Write-side hold at fast
     - +0.168 to +0.179
     - +0.121 to +0.169

Without the lead every read would sit within 0.05 ns of zero, so 0.30 ns gives each macro about +0.30 ns against the 0.10 ns setup margin. A lead set by balancing each macro's read and write slack would be 0.5 to 0.6 ns for all six, which costs write-side slack and more of the tree for nothing that a check reads. Neither the write side nor the read hold limits a 0.30 ns lead.

Both pins of a macro hang on the last repeater's net, so their arrivals differ by the last wire alone. The Liberty gives no timing between ``A_CLK`` and ``B_CLK``, so the flow keeps them within 10 ps of each other (``sram_clock_spread_limit``), where 2 to 3 ps are expected.

Hold in both modes
~~~~~~~~~~~~~~~~~~

The tree, global-route and ECO stages time ``func`` and ``shift`` together, each mode with its own constraints at the slow and fast corners, and repair hold in each mode to the same margins (0.08, 0.08 and 0.06 ns). In release 3.0 only ``func`` was repaired. ``shift`` adds the ``scan_in`` ports into the first register of each chain, and the paths that ``test_mode`` opens.

Expected figures
~~~~~~~~~~~~~~~~

- Transition at every SRAM clock pin: under 0.08 ns at slow, against the 0.15 ns limit. Every distribution net under 0.12 ns, which no check judges.
- Lead: 0.30 ns at the tree stage. The checks need at least 0.15 ns (the lowest read less its lead, -0.05 ns, and the 0.10 ns margin) and at most about 1.1 ns (where lane 0 bank 0's write side of revision A would bind) at slow on the final layout. Read setup about +0.30 ns at slow.
- Skew: sign-off's clock skew is taken over the registers alone. A tap takes one ``buf_4`` input on a ``buf_8`` or ``buf_16`` net, so no register moves by more than a few picoseconds for the schedule. Revision A's 0.40 ns in release 3.0 comes from the 64 registers of lane 1's ``g_set[0]`` behind the clock gate ``u_gate_beat0``, whose output crosses the SRAM stack, and stays, since no tap lies on their path.
- Setup and hold: as release 3.0, at least +0.10 ns of setup at slow and +0.05 ns of hold at fast in both revisions and both modes.
- Cost: about 3 to 8 repeaters a macro, 20 to 50 buffers in all, under 0.3 mW.

Both grades
~~~~~~~~~~~

The final layouts are signed off at 160 MHz (``angle_engine_160``, ``angle_engine_revb_160``) and at 140 MHz with the requirements' port budgets (``angle_engine``, ``angle_engine_revb``). The 140 MHz grade has 0.89 ns more period and proportionally larger budgets, so its slack is at least that of the 160 MHz grade, and its power scales with the clock to about 45 mW.

Result
~~~~~~

Release 3.1's closing run (commit a884947, run record "Release 3.1") built one or two repeaters a macro, each from a ``buf_8`` or ``buf_16`` tree net on the pins' own side. Every SRAM clock pin sees 0.062 to 0.082 ns at slow, no distribution wire is longer than 190 um, and each macro's two pins arrive within 1 ps of each other. The leads on the final layouts are 0.281 to 0.394 ns, and the reads keep +0.345 ns or more. Both revisions pass sign-off at both grades, with hold at fast of +0.085 ns (A) and +0.077 ns (B) in both modes. The tree stage's first form, with the chain starting beside the tapped net's driver, found no tap on lane 0 bank 0's side of revision A, as review row 57 foresaw; starting at the tapped net's nearest pin mended it.

Four-lane derivative
--------------------

The derivative ``angle_engine_4lane`` is the block's RTL with ``LANES = 4``, which its design file (``designs/angle_engine_4lane.json``) sets through the define ``ANGLE_ENGINE_LANES=4``. It holds eight SRAMs, two banks a lane, and takes 560 M pairs/s at 140 MHz. Its function, ports, modes, port budgets and port sides are those of the base block. It has one grade (and, until its revision B, one outline), ``clk`` at 7.142 ns and ``aclk`` at 14.284 ns, at which it is laid out. ``make LANES=4`` runs the same stage scripts into ``build/flow_4lane`` and reads the values that differ from ``flow/settings/4lane.tcl``. Its sign-off limits are those of the base block at 140 MHz, with a die-area band for the new outline.

The derivative's measured figures below come from the stages of ``make LANES=4`` through detailed placement, on the files of commit eac2741, except where section Floorplan after the first routes gives those of the floorplan that was routed. Figures marked as estimates are measured by ``make signoff-4lane``, which takes the derivative to GDS and runs sign-off and the project's checks on it.

Size and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Four lanes
     - From
   * - Standard cells
     - 46,748 (46,756 with the SRAMs)
     - synthesis; four thirds of the base block's 35,105 is 46,807
   * - Registers
     - 10,321
     - the base block's 7,870 and one lane's 2,451; four thirds is 10,493
   * - Standard-cell area with scan registers
     - 1,002,815 um2
     - synthesis, flops counted as their scan twins; four thirds of the base block's 761,453 um2 is 1,015,271 um2
   * - Free area
     - 2,011,029 um2
     - twice the cell area, rounded up to whole rows and sites
   * - SRAMs, halos and row edges
     - 848,895 um2
     - 8 x 712.83 x 146.97 um, and half a row at each edge of the two stacks
   * - Core
     - 2006.88 x 1425.06 um
     - free and blocked area, with the die at 1.4:1, in 377 rows of 3.78 um
   * - Die
     - 2027.04 x 1447.74 um, 2,934,646 um2
     - core and a margin of 10.08 um (x) and 11.34 um (y) for the pins, 34,646 um2 above the locked band's floor of 2,900,000 um2 and 60,354 um2 below its ceiling
   * - Utilization, floorplan check
     - 50.7%
     - cell area over the rows (2,013,318 um2) less the bank channels (35,566 um2)

The derivative is 0.1% under four thirds of the base block in cells, 1.6% in registers and 1.2% in area. A fourth lane adds the lane itself and its shares of the hit input, the register file and the result output (run record "Synthesis by unit"), while the track input, the AXI slave, the resets and the block-wide counters do not grow. The base netlist is synthesized against 6.25 ns and the derivative's against 7.142 ns, each at the grade at which it is laid out.

Release 3.1's revision A places 1.26 cells for each synthesized cell (44,084 against 35,105). At that ratio the derivative comes to about 58,700 placed cells, an estimate, and its detailed placement already holds 54,098 with its 902 spares, before the port buffers, the tree and the hold repair. That leaves about 5,300 cells under the limit of 64,000.

Floorplan
~~~~~~~~~

The four SRAM rows form two stacks. In each stack a row with its pins north (``MX``) stands above a row with its pins south (``R0``), and the two meet at their pinless edges, two halos (10 um) apart. The four pin edges then face three logic bands: lane 0 faces band 0, lanes 1 and 2 face band 1 from above and below, and lane 3 faces band 2. In the first floorplan, which the table below describes, bank 0 stood west (x 226.56 to 929.39 um) and bank 1 east (x 989.28 to 1692.11 um), with a channel of 50 um between their halos, and the floorplan stage gave band 1 the height of two lanes and each outer band that of 1.1 lanes (``band_lane_weight``, ``band_edge_weight``). Section Floorplan after the first routes gives the floorplan that was routed.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
     - Cells by unit size over rows
   * - Band 0, y 1217.16 to 1436.40 um
     - Lane 0, track port registers
     - 213,700 over 439,988 um2, 48.6%
   * - Band 1, y 526.32 to 923.22 um
     - Lanes 1 and 2, hit port registers at its west end
     - 439,100 over 791,138 um2, 55.5%
   * - Band 2, y 11.34 to 232.38 um
     - Lane 3, AXI slave, resets
     - 217,200 over 441,033 um2, 49.3%, and 66.9% with the register file
   * - West column, 211.5 um wide
     - Hit broadcast to bands 0 and 2, north-south nets
     - repeaters, with 62,080 um2 of rows beside each stack
   * - Bank channel, 50 um wide
     - North-south nets
     - no cells, since the legalizer takes its 30% limit as a full blockage
   * - East column, 319.7 um wide
     - Result FIFO and east port
     - 51,100 over 187,934 um2 (both stacks), 27.2%

The unit sizes are those of the run record "Synthesis by unit" (RTL of commit 02d7a69) at four lanes, with 14.5 um2 for each register's scan twin: a lane 208,200 um2, the hit input 22,700, the track input 5,500, the result output 51,100, the register file 78,000 and the AXI slave 8,000. Their sum is within 0.4% of the derivative's synthesized area. The needs in the table are estimates, which the band report of the derivative's first full run measures.

The hit port registers stand in band 1 at mid-height of the west edge, beside the first stages of lanes 1 and 2. The broadcast runs from there up the west column to band 0 and down to band 2, 51 nets each way (data, valid, last and tag), against about 440 vertical tracks on each of Metal2 and Metal4 in the column. In the detailed placement 162 nets cross the upper stack and 158 the lower, against about 880 such tracks in the west column, 208 in the channel and 1,330 in the east column.

The south end is tight. The register file (78,000 um2) fits neither beside the lower stack in the west column (62,080 um2 of rows) nor in band 2 beside lane 3 under the placement's 60% density (47,400 um2 of room). Band 2 and that column segment together hold lane 3, the AXI slave, the resets and the register file at 58.7%, with about 6,600 um2 to spare before the tree and the repairs. The east column, which in the base block also contains revision B's strip, holds the result output at 27%. A west share of 0.60 (west column 319.7 um, east column 211.5 um) would bring the south end to 55.2% and the east column to 41%, and a heavier weight for band 2 would also help. We keep the base values until the first routed layout shows whether band 2 overflows.

The detailed placement holds band 0 at 50.4%, band 1 at 58.7%, band 2 at 46.5% and both columns at 53% (legal cell area over rows). It keeps band 2 low partly by placing lane 3's first stages north of the upper stack. Lane 3's A1 registers have their mean at y 1109 um, and 25,200 um2 of its angle pipeline stands in band 0, about 900 um from its banks. As in the base block's first placement, we judge this by the walls' net count, the global route's overflow and timing, which shows +0.50 ns of setup at this stage with ideal clocks.

Floorplan after the first routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first floorplan placed and built its trees, but the route stage's global route left three to eight gcells one to three tracks over their reserve, with free tracks left (run record "Four-lane derivative", section Floorplan tries). Each lay at a mouth of the south stack's bank channel, over the end of a bank 0 pin edge, or where a TopMetal1 stripe met a macro's clock pins. We changed the floorplan as follows, each in ``flow/settings/4lane.tcl``:

- The bank channel is 90 um (80 um between halos), since the south stack's channel carries lane 3's nets and the settings from the register file between bands 1 and 2.
- The west column takes 60% of the width beside the rows (301.7 um), and the east column 199.5 um. The derivative keeps no revision B strip, and the west column was widened for the hit port, the register file and the AXI slave, which the south end needed (see above). The placer keeps the register file and the AXI slave in band 2 all the same, and on the first routed layout band 1 reaches 59.9% and the east column 59.4% beside the stacks (review row 75).
- Band 1 gets the height of its two lanes alone (``band_edge_weight`` 0), since it was the fullest band at placement.
- The mouth's lower density reaches 30 um over the ends of both banks (``channel_mouth_overhang``), where the cells that the mouth keeps out had crowded the pin edges.
- Metal4 and Metal5 keep 5% in reserve rather than 10%, as the base block does at its SRAM corners, for the gcells over the pin edges.
- The TopMetal1 stripes move 18.9 um east (``stripe_offset`` 32.5 um), half the spacing of the two nets' stripes. At the base block's offset a stripe's via stacks fell on the midpoint of every macro's clock pins, where the last SRAM clock repeater stands.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Cells over rows at detailed placement
   * - Band 0
     - y 1228.50 to 1436.40 um
     - 51.3%
   * - Band 1
     - y 518.76 to 934.56 um
     - 56.9%
   * - Band 2
     - y 11.34 to 224.82 um
     - 49.2%
   * - West column
     - x 10.08 to 311.81 um
     - 54.9%
   * - Bank channel
     - x 1024.64 to 1104.64 um, between halos
     - 25.3%
   * - East column
     - x 1817.47 to 2016.96 um
     - 56.6%

Bank 0 stands at x 316.81 to 1019.64 um and bank 1 at x 1109.64 to 1812.47 um. The die and the core are unchanged. The wider channel's mouths keep 60,238 um2 of rows out against 35,566 um2, so the floorplan check's utilization is 51.3% against 50.7% (review row 72). 166 and 172 nets cross the two stacks. With these changes the route stage's global route has no gcell over its reserve, and the router finishes without a violation. The global route of the stage before it, which repair follows, still leaves two gcells one track over, with free tracks, west of lane 2 bank 0's mouth (review row 74).

Pins
~~~~

The pins use the pin order file and pin script of the base block, which place them from the data flow. Hits enter on the west at mid-height, where band 1 holds two of the four lanes. Tracks enter from the north over the bank channel of the north row, the shortest way through the upper stack to lanes 1 to 3. Results leave on the east at mid-height beside the FIFO. The AXI port, clocks, resets and scan ports enter from the south under the west column and the west end of band 2, where the AXI slave and the register file stand (``clk`` at x 239.04 um).

.. list-table::
   :header-rows: 1

   * - Side, layer and pitch
     - Ports
     - Pins along the edge
   * - West, Metal3, 2.10 um
     - ``hit_data[47:0]``, ``hit_last``, ``hit_valid``, ``hit_ready``
     - 51 of 689 places, y 671.58 to 776.58 um, 7% of 1447.74 um
   * - North, Metal2, 1.92 um
     - ``track_data[63:0]``, ``track_last``, ``track_valid``, ``track_ready``
     - 67 of 1,055 places, x 1001.28 to 1128.00 um on the routed floorplan (x 896.16 to 1022.88 um on the first), 6% of 2027.04 um
   * - East, Metal3, 2.10 um
     - ``result_data[31:0]``, ``result_last``, ``result_valid``, ``result_ready``
     - 35 of 689 places, y 688.38 to 759.78 um, 5%
   * - South, Metal2, 1.92 um
     - 112 ``s_axi_`` pins, ``aclk``, ``clk``, ``aresetn``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 134 of 1,055 places, x 20.16 to 275.52 um, 13%

Supply grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The grid script draws the grid of the base block on the new outline: Metal1 followpins of 0.44 um, TopMetal1 stripes of 2.2 um every 75.6 um for each net (26 of ``VDD`` across the core), and Metal5 straps of 2 um every 12 um over each of the eight SRAMs. The stripes start 32.5 um into the core, against 13.6 um in the base block (section Floorplan after the first routes). The grid stage finds both nets connected.

We estimate the power at four thirds of release 3.1's revision A at 140 MHz on the bench workload, 60.2 mW at typical, or 50.2 mA from 1.20 V against 37.7 mA. That is on the high side, because the shared units grow by less than a third. The die grows by 31%, and the power density stays near that of the base block (20.5 against 20.1 mW/mm2). The drop is set by the current that each stretch of rail and each via stack carries between stripes of the same pitch, and therefore follows the density rather than the total. We expect about 0.10% on the worse rail (release 3.1 at 140 MHz: 0.09% in revision A, 0.12% in revision B), and under 0.17% even if it grew with the whole current, against 3% (36 mV). The whole 3% is the block's share, as it is flat, and the drop is taken from the TopMetal1 pins as ideal supplies. Power and drop are estimates, measured by sign-off's power and IR checks.

Hit broadcast
~~~~~~~~~~~~~

The hit port leaves 35% of the cycle (7.142 - 4.64 = 2.50 ns). A hit therefore goes into the port register H0 at the west pins (``head_data``, with ``skid_data`` and ``hit_ready`` in ``hit_input``), the broadcast takes the next cycle to each lane's broadcast register H1 (``lane_hit_data``), and stage A1 of the lane starts from H1. At slow each path has the period less the 0.21 ns of setup uncertainty, the capture register's setup and the 5% derate on the clock branches that launch and capture do not share:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at slow
     - What uses it
   * - ``hit_`` inputs to H0 and ``hit_ready``
     - 7.142 - 4.64 - 0.21 = 2.29 ns, less about 0.35 ns of setup and 0.17 ns between the reference register's late arrival and the capture register's early one, since an input path shares no clock branch with its reference, which leaves about 1.77 ns (review row 67)
     - Port buffer, up to 105 um of pin span, the head and skid select or the admission logic. Release 3.1 at 140 MHz: +0.55 ns (``hit_ready``), +0.88 ns (``head_data``)
   * - ``hit_ready`` to its pin
     - 2.29 ns, less clock to output and 0.08 ns of derate
     - Port buffer. Release 3.1: +0.98 ns
   * - H0 to H1 of each lane
     - 7.142 - 0.21 = 6.93 ns, less about 0.7 ns of clock to output and setup and up to 0.16 ns of derate, which leaves about 6.1 ns
     - Buffered wire of about 0.9 mm to bands 0 and 2, about 0.55 ns at the 0.12 ns per 200 um repeater hop of ``flow/settings/cts.tcl``
   * - H1 to A1
     - 6.93 ns, less 0.32 ns of setup and 0.16 ns of derate, which leaves 6.45 ns
     - The 24-bit ``t - t0`` with the tag's ``t0`` select, 5.69 ns of cells on the worst path (section Speed grade), which leaves 0.76 ns for the wire from H1 and the margin. Release 3.1: +1.17 ns

H1 must therefore stand beside its lane's A1 logic, and the distance from the port rides on the H0 to H1 cycle, which has about ten times the time that its wire needs. In the detailed placement the head registers stand within 200 um of the west edge, and each lane's broadcast registers have their mean within 200 um of that of its A1 registers. We expect the hit port to keep about +0.5 ns and the broadcast into A1 about +1.0 ns at slow, as in the base block. These are estimates, measured by ``make LANES=4 timing-classes``.

Clock gates and skew
~~~~~~~~~~~~~~~~~~~~

Revision A's register clock skew is 0.409 ns at slow in release 3.1, where the derivative's target is 0.25 ns. It comes from one gated subtree (run record "Release 3.1", section Clock skew). The 64 registers of lane 1's ``g_set[0]`` stand south of the lane 0 and lane 1 SRAM stack, while their clock gate ``u_gate_beat0`` stands north of it, where the placer put it near its enable logic, which the track port feeds from the north edge. The gate drives its subtree's root over a long wire round the stack, and each register behind it arrives late (``id_q[6]`` at 1.929 ns against 1.512 ns for the earliest register, flow timing). The registers below the SRAM taps span 0.158 ns, and revision B's whole tree 0.182 ns.

For the derivative the tree stage moves each of the 119 clock gates (19 in each lane and 43 in the register file and the result output, against 92 in the base block) to the mean position of the clock pins that it drives, and legalizes it, before the trees are built (``gate_placement`` set to ``sinks`` for ``flow/cts.tcl``). Each gated subtree then starts beside its sinks. The base block keeps the placer's positions, because its layouts must stay release 3.1's byte for byte. With the far subtree gone, the skew should come to the spread of the rest of the tree, 0.16 to 0.20 ns at slow, for a third more registers on a die 14% wider and taller. The ECO stage's clock-wire rule stays, and we expect under 120 ps of clock-pin slew at typical against 150 ps (release 3.1: 70.8 and 79.1 ps). Both are estimates, measured by ``make LANES=4 clock-skew`` and sign-off's clock checks.

The rule helps where a gate's registers lie on one side of a stack. In the detailed placement 13 of the 119 gates have registers on both sides of a stack, among them the angle pipeline gates of all four lanes (710 registers each) and the beat 0 gates of lanes 1 and 3, and for 8 of them the mean position falls on an SRAM. Such a gate goes to the nearest legal site, at the edge of the stack, and part of its subtree is reached round the stack. These are the subtrees to watch in the tree report. If one of them sets the skew, its gate is split in two in the layout, one copy for each side of the stack on the same enable, which changes no function. On the first routed layout lane 1's ``g_set[1]`` set the skew at 0.253 ns (review row 66). Splitting the gates whose registers span over 1,200 um met 0.25 ns, but the equivalence proof of the final netlist against the RTL then ended undecided, so the split was not kept, and the derivative misses its skew target by a few picoseconds (run record "Four-lane derivative", section Clock skew).

SRAM clocks
~~~~~~~~~~~

The eight macros take the distribution of section SRAM clock distribution unchanged. A chain of ``sg13g2_buf_4`` repeaters runs from a ``buf_8`` or ``buf_16`` tree net, at most 200 um of path apart, to a last repeater 11 um outside the pin edge between ``A_CLK`` and ``B_CLK``, under the limits of 0.15 ns of transition at every SRAM clock pin at slow and 300 um of wire from any driver. Each row's pins face its lane's band, where the tree's upper nets run. We expected one or two repeaters a macro, no wire over about 200 um and 0.06 to 0.08 ns at the pins (release 3.1: 0.062 to 0.082 ns and 190 um). The first routed layout has three repeaters at lane 0 bank 0 and four at lane 2 bank 0, whose taps lie further away, with pins at 0.063 to 0.078 ns and no wire over 161 um (review row 71). Rows 0 and 3 face the outer bands, as lane 0 bank 0 of revision A does, whose tap was found once the chain started from the tapped net's nearest pin.

Each macro keeps the lead of 0.30 ns ahead of the mean of its read-word registers at slow. At 7.142 ns the read needs no lead. Release 3.1's reads less their leads kept +0.037 to +0.119 ns at 6.25 ns, which is +0.93 ns or more at 7.142 ns. We keep 0.30 ns so that the base block and the derivative share one schedule and one check. It gives each read about +1.2 ns and takes 0.3 ns from the write side and the read request, which kept +1.545 and +1.955 ns at 140 MHz in release 3.1 with their leads, and only a lead above about 1.7 ns would bind. On the first routed layout the tightest is lane 2 bank 0's write side, +1.080 ns at a lead of 0.379 ns, which would bind at about 1.36 ns (review row 71). The final leads are estimates, measured by ``make LANES=4 sram-clocks`` and ``sram-timing``.

.. list-table::
   :header-rows: 1

   * - Lane, bank
     - Row, orientation and clock pins ``B_CLK`` and ``A_CLK`` (um), final layout
     - Lead at slow
   * - Lane 0, bank 0
     - Row 0, ``MX``, north edge at y 1223.50, x 653.52 and 682.90
     - 0.30 ns at the tree stage, 0.28 to 0.40 ns expected on the final layout
   * - Lane 0, bank 1
     - Row 0, ``MX``, north edge at y 1223.50, x 1446.48 and 1475.87
     - as lane 0, bank 0
   * - Lane 1, bank 0
     - Row 1, ``R0``, south edge at y 939.56, x 653.52 and 682.90
     - as lane 0, bank 0
   * - Lane 1, bank 1
     - Row 1, ``R0``, south edge at y 939.56, x 1446.48 and 1475.87
     - as lane 0, bank 0
   * - Lane 2, bank 0
     - Row 2, ``MX``, north edge at y 513.76, x 653.52 and 682.90
     - as lane 0, bank 0
   * - Lane 2, bank 1
     - Row 2, ``MX``, north edge at y 513.76, x 1446.48 and 1475.87
     - as lane 0, bank 0
   * - Lane 3, bank 0
     - Row 3, ``R0``, south edge at y 229.82, x 653.52 and 682.90
     - as lane 0, bank 0
   * - Lane 3, bank 1
     - Row 3, ``R0``, south edge at y 229.82, x 1446.48 and 1475.87
     - as lane 0, bank 0

Settings that differ
~~~~~~~~~~~~~~~~~~~~

The derivative's values stand in ``flow/settings/4lane.tcl``, which is read after each settings file:

- ``outline_cell_area``, 1,002,815 um2 against the base block's 765,880 um2 at its RTL freeze. The floorplan stage derives the outline above from it, and it set the locked die-area band.
- ``shift_sdc``, with ``constraints/grade_140.sdc`` read ahead of ``constraints/shift.sdc``. The derivative is laid out at 140 MHz, and shift mode takes its bound on the reset wires (one ``clk`` period) from the grade file, as the derivative's sign-off configuration does.
- ``gate_placement``, ``sinks`` against the base block's ``placer``, for the clock gates beside their sinks.
- ``tree_inverters``, 0 against the base block's 1. At four lanes the tree builder mixed inverters into the ``clk`` tree, where the SRAM clock distribution, which taps only buffer-driven nets, found no tap. The tree is built of buffers alone, as the base block's is.
- ``bank_channel`` 90 um, ``west_share`` 0.60, ``band_edge_weight`` 0, ``channel_mouth_overhang`` 30 um, the Metal4 and Metal5 reserve of 5%, and ``stripe_offset`` 32.5 um, for the reasons of section Floorplan after the first routes.

The other settings keep their base values, among them the halo, the pins, the repair margins (0.10 ns of setup, 0.08, 0.08 and 0.06 ns of hold), the SRAM lead and its limits, and the clock-wire rule, each for the reason that its section gives.

Result
~~~~~~

The closing run of release 4.0 (commit a16fe1d, run record "Four-lane derivative") signed the derivative off with setup of +0.784 ns (``func``) and +1.347 ns (``shift``) at slow, hold of +0.081 ns at fast, 57.15 mW on the bench workload against the 60.2 mW estimate, 0.07% of IR drop against the estimate of about 0.10%, and 58,605 placed cells against the estimate of about 58,700. The SRAM clock pins see 0.062 to 0.078 ns with leads of 0.294 to 0.379 ns. The register skew is 0.254 ns at slow against the target of 0.25 ns, a miss that section Clock gates and skew explains.

Four-lane revision B
--------------------

Revision B of the derivative, level ``angle_engine_4lane_revb``, lays the derivative's netlist out again in its outline without the east strip, as the base block's revision B does for the base block (section Revision B). It starts from the four-lane revision A's placed and stitched database (``build/flow_4lane/detail``), keeps its RTL, synthesized netlist, chains, clock gates and spares, and is derived by the same stage, ``flow/derive.tcl``. ``make LANES=4 REVISION=b`` builds it into ``build/flow_4lane_revb`` and reads the values that differ from revision A's from ``flow/settings/4lane_revb.tcl``. Its limits are the derivative's with a die-area band of 2,703,000 to 2,735,000 um2. The figures below come from the derivation and detailed placement of the settings that this section arrives at, and from the tries of the run record "Four-lane revision B".

Strip and outline
~~~~~~~~~~~~~~~~~

The strip is measured as the base block's is. The floorplan stage records revision A's free area, the core less the SRAMs with their halos and half a row at each stack edge (2,011,029 um2), and a tenth of it over the core height of 1425.06 um is 141.12 um, which is exactly 294 sites. The derivation cuts that off the die and the core.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Revision A
     - Revision B
   * - Die
     - 2027.04 x 1447.74 um, 2,934,646 um2
     - 1885.92 x 1447.74 um, 2,730,322 um2, 27,322 um2 above the band's floor and 4,678 um2 below its ceiling
   * - Free area, floorplan stage
     - 2,011,029 um2
     - 1,809,925 um2
   * - Utilization, floorplan stage
     - 49.9%
     - 55.4%, against 50% / 0.9 = 55.6%
   * - Utilization, floorplan check
     - 51.3% of 1,953,080 um2
     - 57.5% of 1,744,060 um2 (rows 1,755,811 um2 less 11,751 um2 of corner keep-outs)

The floorplan check counts the rows less every hard blockage, as it does for the base block's revision B (57.2% there against the planned 55.6%). The derivative comes out 0.3 points higher, for two reasons. Revision A's channel mouths already keep 60,238 um2 out, so its check reads 51.3% rather than 50.7% (review row 72), and its check area less the strip's 201,104 um2 of rows gives 57.2%. The corners that the derivation keeps free at the rows' east ends add 0.4 points (review row 78). The check allows 2 points round 55.6%, that is up to 57.56%, so 0.06 points are left, about 1,700 um2 of keep-out.

East column
~~~~~~~~~~~

Revision A's east column is 199.5 um wide (x 1817.47 to 2016.96 um), and the strip leaves 58.4 um of it (x 1817.47 to 1875.84 um), 29% of its width, against 26% in the base block (43 of 167 um). In revision A the column held the result output and the result FIFO at 56.6% beside the stacks. The result pins stand at y 688.38 to 759.78 um, on the east end of band 1. In revision B the result output (35,718 um2) spreads over the east ends of all three bands, with 6,604 um2 in band 0 and 8,192 um2 in band 2, and with the lanes' result queues it still makes most of the few cells beside the rows (review row 80). What the column must carry beside the rows are the nets that pass round the rows' east ends between the bands.

The base block keeps the whole column beside each row free of cells. At four lanes that keeps out 31,821 um2 of rows beside the four rows and 11,751 um2 of corners, and puts the check's utilization at 58.6%, a point beyond its tolerance, so the derivative keeps only the corners free: 40 um west of each row's east end and 20 um beyond its north and south edges, across the column. A new setting, ``column_keep``, gives the width kept free beside the rows (0 um here, the whole column when it is empty, as for the base block). The cells that the placement puts beside the rows are held to 30% there (``column_density``) during the incremental placement, as the edge bands are held in the base block, and the limit is removed before legalization. At no limit the route stage's global route ran one track over at lane 1's bank 1 corner, where the routes round the east end turn. The detailed placement holds 16.8% beside the rows (12.0% beside row 0 to 22.3% beside row 3), and the final layout 19.0%.

Density after the derivation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Revision A, detailed placement
     - Revision B, detailed placement
   * - Band 0, y 1228.50 to 1436.40 um
     - 51.3%
     - 61.2%
   * - Band 1, y 518.76 to 934.56 um
     - 56.9%
     - 63.6%
   * - Band 2, y 11.34 to 224.82 um
     - 49.2%
     - 59.0%
   * - West column
     - 54.9%
     - 58.8%
   * - Bank channel
     - 25.3% of 79,308 um2 of rows
     - 55.0% of 30,542 um2, since the derivation cuts rows under revision A's channel-mouth blockages
   * - East column beside the stacks, with band 1's east end
     - 56.6% of 198,060 um2
     - 33.5% of 57,832 um2, of which 16.8% of 31,821 um2 beside the rows and 56.1% of 24,801 um2 in band 1
   * - Nets across the two stacks
     - 166 and 172
     - 202 and 249

The cells of the strip, 3,336 of them, move onto the new edge and the incremental placement spreads them. Revision B places 60.4% of its rows, above revision A's placement density of 0.60, at which the placer set the limit aside and spread every band to the same density. The derivative's incremental placement therefore runs at 0.68. Band 1 takes most of the east column's cells and stands at 63.6%, the fullest region, as it was in revision A.

The cells on the SRAMs' signal pins (2,919 cells, on nets of at most four pins, clock nets left out) keep their revision A places through the incremental placement (``hold_sram_cells``). Without that, the placement moved them by a few microns and the route stage's global route came out one track over at the gcell of lane 0 bank 0's ``A_CLK`` on every try, a gcell that lies almost wholly over the macro, where its own Metal4 supply pins leave five vertical tracks for the clock, ``A_MEN``, ``A_BIST_CLK`` and ``A_BIST_MEN``. Holding the tie cells alone did not remove it.

Supply grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The derivation draws the grid again on the new outline with revision A's offset and pitch. Four of revision A's 53 TopMetal1 stripes fall in the strip, so 24 ``VDD`` and 25 ``VSS`` stripes remain, the last ``VSS`` stripe 18.9 um and the last ``VDD`` stripe 56.7 um from the core's east edge (8.8 and 46.6 um in revision A). The power stays that of revision A (57.15 mW) on 7% less area, 20.9 against 19.5 mW/mm2, and by the density we expected about 0.08% on the worse rail against revision A's 0.07% and the block's whole share of 3% (36 mV). Sign-off reads 0.10% on ``VDD``. The worst point is the ``clk`` tree's root buffer, which the tree stage placed at x 32.64 um, west of the first ``VDD`` stripe at x 80.38 um, where revision A had it between two stripes, so the drop follows that buffer's place rather than the density (review row 85).

SRAM clocks
~~~~~~~~~~~

The tree stage builds the trees and the SRAM clock distribution again on revision B's placement. The east banks (bank 1 of each lane, x 1109.64 to 1812.47 um) stand nearest the new edge, but their clock pins lie at x 1446.48 and 1475.87 um, about 400 um from it, and their taps come from the band that each row faces, so the strip does not reach their leads. The tree stage plans at most 141 um of wire from each east bank's first repeater. We expect leads of 0.29 to 0.39 ns as in revision A, pins within 0.15 ns and no wire over 300 um, measured by ``make LANES=4 REVISION=b sram-clocks`` and ``sram-timing``.

Register clock skew
~~~~~~~~~~~~~~~~~~~

In revision A the skew (0.254 ns at slow) is set by lane 1's ``g_set[1]``, 64 registers whose subtree spans band 1. Revision B builds its tree from a new placement with the gates beside their sinks, and the trees of the try that this section arrives at spread 0.222 ns in the flow (``make LANES=4 REVISION=b clock-skew``), from lane 3's ``u_peak_finder.scan_address_q[2]`` (1.763 ns) to lane 0's ``u_result_queue.g_entry[0].id_q[12]`` (1.985 ns), both on branches without an SRAM tap. ``g_set[1]`` of lane 1 no longer sets it. Sign-off's own figure is the one that counts against 0.25 ns. Should it miss, the next attempt would hold each track set's registers together in the incremental placement, which changes no netlist and keeps the equivalence proof decided.

Settings that differ
~~~~~~~~~~~~~~~~~~~~

``flow/settings/4lane_revb.tcl`` holds the values in which revision B differs from the four-lane revision A, and ``flow/settings/4lane.tcl`` reads it last when the revision is b:

- ``place_density`` 0.68 for the incremental placement, against 0.60.
- ``column_keep`` 0 um and ``column_density`` 30%, for the east column above.
- ``hold_sram_cells`` 1, for the cells on the SRAM pins above.

The three settings are new in ``flow/settings/derive.tcl``, and their base values leave the base block's revision B as it was, byte for byte.

Result
~~~~~~

The closing run of release 4.1 (commit 29c97f9, run record "Four-lane revision B") signed revision B off with setup of +0.742 ns (``func``) and +1.407 ns (``shift``) at slow, hold of +0.071 ns at fast, a register skew of 0.221 ns against the target of 0.25 ns, 56.69 mW against revision A's 57.15 mW, 0.10% of IR drop and 58,726 placed cells against revision A's 58,605. The SRAM clock pins see 0.062 to 0.073 ns with leads of 0.302 to 0.390 ns, and the pins compare with revision A's as the section requires.

Fine-angle derivative
---------------------

The derivative ``angle_engine_fine`` is the three-lane block with 128 angle bins by 16 residual bins a lane, for detectors whose rings are sharper than 64 bins can show and whose windows hold 512 hits or more. Its design file (``designs/angle_engine_fine.json``) sets the define ``ANGLE_ENGINE_BINS=128``, which the top passes on as ``BINS``. Each bank is one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` of 685.49 x 219.77 um, with the signal pins on one long edge in Metal2 and the same setup and hold as the 256-word macro, in the new wrapper ``sram_2p_512x32``. Ports, port budgets and sides, clocks, modes, resets, scan and the register map are the base block's, and the derivative has one grade, 140 MHz. ``make BINS=128`` runs the same stage scripts into ``build/flow_fine`` and reads the values that differ from ``flow/settings/fine.tcl``.

Function and RTL
~~~~~~~~~~~~~~~~

The angle bin grows to 7 bits and the word address to 9 bits, ``{a[6:0], r[3:2]}``. The peak finder scans 512 words, 128 rows of four, and keeps its two rows of 16 bins. A scan with its clear takes 512 cycles, so the window period is max(N, 512) and the bank clear after reset takes 512 cycles, as the interface specification states in its section Fine-angle derivative with the new result word, ``STATUS`` bit 16 and the latency bound. The bin count reaches the address widths, the time gate's range test, the peak finder's rows and ready address (494 against 238), the clear counter, the result word and ``STATUS``. The define selects the wrapper by module name, so that instance names, and with them the base block's and the four-lane netlists, stay the released ones. ``make check-netlists`` compares both with ``release/netlists.sha256``, and ``make check-netlists-fault`` shows the check failing on a netlist with one instance renamed (design review row 92).

Size and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Fine-angle derivative
     - Base block
   * - Standard cells, synthesis
     - 35,428
     - 35,105
   * - Registers
     - 7,933
     - 7,870
   * - Standard-cell area with scan registers
     - 768,072 um2
     - 761,453 um2 (765,880 um2 at the RTL freeze, which set its outline)
   * - SRAMs
     - 6 x 150,650 um2
     - 6 x 96,267 um2
   * - Free area at 50%
     - 1,538,800 um2
     - 1,540,053 um2
   * - SRAMs, halos and row edges
     - 969,332 um2, 6 x 695.49 x 229.77 um and half a row at each edge of the two pairs of rows
     - 639,366 um2
   * - Core
     - 1879.68 x 1334.34 um, 353 rows of 3.78 um
     - 1752.48 x 1243.62 um
   * - Die
     - 1899.84 x 1357.02 um, 2,578,121 um2, ratio 1.400
     - 1772.64 x 1266.30 um, 2,244,694 um2

The derivative adds 63 registers, 21 a lane: one address bit in each of the time gate's three bin stages and its update address, in each bank's four U1, U2 and forward addresses, in the clear counter, in the peak finder's scan, M1, M2 and P1 addresses, and in its P2 to P4 and best rows. With its wider comparators and counters that is 323 cells and 6,619 um2 more than the base block, whose figures come from its synthesis at 6.25 ns. Against the base block synthesized at 7.14 ns (release 2.0: 35,245 cells, about 760,300 um2 with scan registers) the bins cost 183 cells and about 7,800 um2 (design review row 98). The outline follows from the synthesized area at 50% and 1.4:1 with the floorplan stage's own arithmetic. The die area lies 78,121 um2 above the floor of the locked band of 2,500,000 to 2,620,000 um2 and 41,879 um2 below its ceiling. At release 3.1's ratio of 1.26 placed cells for each synthesized cell, the derivative places about 44,600 cells, an estimate, against the limit of 64,000.

Floorplan
~~~~~~~~~

The floorplan is the base block's three rows of two: lane 0's row with its pins north under band 0, lane 1's row with its pins south and lane 2's row with its pins north facing band 1 from above and below, and band 2, a strip at the south edge. The rows take 689.3 um, 51.7% of the core height against 35.5% in the base block, so the logic bands are thinner and the columns beside the rows wider. The floorplan stage gives the bands height by the lanes that face them, as in the base block.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
     - Cells over rows at detailed placement
   * - Band 0, y 1126.44 to 1345.68 um
     - Lane 0, track port registers
     - 52.4% (base block 51.7%)
   * - Band 1, y 266.22 to 666.90 um
     - Lanes 1 and 2, hit port registers at its west end
     - 56.3% (55.8%)
   * - Band 2, y 11.34 to 36.45 um
     - Spares and repeaters under lane 2's row
     - 26.6% (20.3%)
   * - West column, 241.8 um wide
     - AXI slave, register file, hit broadcast, first stages of each lane
     - 53.2% (48.3%)
   * - Bank channel, 50 um between halos
     - North-south nets
     - 21.5% (29.7%)
   * - East column, 196.9 um wide
     - Result output and east port, last stages of each lane
     - 55.1% (56.2%)

The columns together are 438.7 um wide against 276.8 um in the base block and hold 256,000 um2 of cells against 137,000 um2, since the thinner bands leave part of each lane beside its row. With no revision B strip to keep, the west column takes 55% of the width beside the rows (``west_share``) against the base block's 40%, for the hit port, the register file and the AXI slave. Each wall of two rows is 449.5 um tall, 165.6 um taller than the base block's (twice 219.77 less 136.97 um, design review row 91), and lengthens every net that crosses it by as much. In the detailed placement 121 nets cross the upper wall (rows 0 and 1) and 64 the lower (row 2), against 185 and 102 in the base block, because the wider columns carry part of each lane round the rows' ends. The first global route after the trees has no gcell over its reserve, and uses 20.8% of the routing resources.

Hit broadcast
~~~~~~~~~~~~~

The hit port leaves 35% of the cycle (7.142 - 4.64 = 2.50 ns), and the pins stand on the west edge at y 626 to 731 um, where band 1 ends at y 666.90 um and row 1 begins. The hit goes into the port register H0, the broadcast takes the next cycle to each lane's register H1, and stage A1 starts from H1, with the budgets of the table in section Four-lane derivative: about 1.77 ns from the ``hit_`` inputs to H0, about 6.1 ns from H0 to H1, and 6.45 ns from H1 to A1. In the layout of try 3 the placer puts H0 in the west column at y 688 to 1017 um (mean 869 um), beside row 1, and lane 0's H1 at y 1051 to 1164 um, mostly beside row 0, so lane 0's broadcast runs about 300 um rather than across the whole upper wall. The hit port keeps +0.24 ns at slow. The broadcast class, which counts the A1 stage behind H1, keeps +0.27 ns, on a path from lane 0's ``lane_hit_tag`` into its ``a1_time`` with 6.285 ns of cells, more than the 5.69 ns of the table, which was the worst path of release 3.1 (design review row 96).

SRAM read path
~~~~~~~~~~~~~~

The 512-word macro's clock-to-``DOUT`` at slow is 6.56 to 6.86 ns against 5.25 to 5.57 ns for the 256-word macro (rising outputs in both), 3.90 ns at typical and 2.39 ns at fast. With the 5% derate the read takes about 7.0 ns of the 7.142 ns period before the register's setup and the 0.21 ns of uncertainty, so without a lead it misses by about 0.45 ns. The read-word register takes ``DOUT`` alone and stands beside the pins, and the SRAM clock distribution of section SRAM clock distribution gives both pins of each macro a lead over the mean arrival of its read-word registers. The tree stage aims at 0.70 ns (``sram_clock_lead``), which leaves the read about 0.3 ns and takes 0.70 ns from the write side and the read request, which kept about +1.5 and +2.0 ns at 140 MHz with the base block's 0.30 ns.

The lead is reached from the tree's upper levels. The registers' clock arrives at about 1.75 ns at slow, so a macro's pins must see theirs at about 1.05 ns, which the root net and the nets of levels one to three reach at 0.24 to 0.96 ns. The distribution taps the net that a chain of ``sg13g2_buf_4`` repeaters, at most 200 um of path apart, can bring nearest the target, under the limits of 0.15 ns of transition at every SRAM clock pin and 300 um of wire from any driver, and pads the chain where it arrives early. In try 3 lane 2 bank 1 taps the root net through four repeaters over 569 um, lane 1 bank 0 a leaf net through one repeater and two pads, and the other four nets of levels one to three. The built repeaters take 0.146 to 0.195 ns a stage, more than the first guess of 0.12 ns that ranks the taps (design review row 97). Five macros have leads of 0.71 to 0.77 ns on the routed layout. Lane 0 bank 0's nearest early net lies 385 um away, and its chain of three repeaters brings the pins to 1.26 ns against the target of 1.06 ns, a lead of 0.54 ns, which leaves its read +0.15 ns.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead
     - Read
     - Write side
     - Read request
     - Hold, fast, least
   * - Lane 0, bank 0
     - 0.545
     - +0.155
     - +1.064
     - +1.855
     - +0.180
   * - Lane 0, bank 1
     - 0.761
     - +0.401
     - +1.456
     - +3.100
     - +0.156
   * - Lane 1, bank 0
     - 0.709
     - +0.306
     - +1.237
     - +2.912
     - +0.187
   * - Lane 1, bank 1
     - 0.741
     - +0.349
     - +1.184
     - +3.840
     - +0.171
   * - Lane 2, bank 0
     - 0.730
     - +0.333
     - +0.967
     - +2.763
     - +0.225
   * - Lane 2, bank 1
     - 0.770
     - +0.346
     - +0.929
     - +3.142
     - +0.182

The table gives ns of setup at slow and the least hold at fast over the read, the write side and the read request, from ``make BINS=128 sram-timing`` on the routed layout of try 3 (run record "Fine-angle derivative"). Every read keeps the plan's 0.10 ns, and the write side and read request keep at least +0.93 ns. Hold at the read-word registers gains from the slower macro (+1.92 ns or more, ``DOUT`` at fast is 2.39 ns). The peak finder reads the word that the read-word register holds, one stage later, and its clear is a write through port A, so both are timed as the read and the write side are; the peak finder's own paths keep +0.83 ns.

Clock gates and skew
~~~~~~~~~~~~~~~~~~~~

Each clock gate moves beside the registers it drives before the trees are built, and the trees are built of buffers alone, as in the four-lane derivative. On the first tree the register skew was 0.269 ns at slow by the flow's timing, against the target of 0.25 ns. The latest registers were the track port's in band 0 (1.950 ns), at the end of the longest branch, and the earliest the four behind one counter's clock gate in the register file (1.681 ns), which drives them from beside them and so gives the shortest way through the tree. The tree stage now delays a clock gate whose earliest register leads the mean by more than 0.08 ns with a buffer ahead of its clock pin (``gate_early_limit``). On try 3 that gate got one buffer, and ``make BINS=128 clock-skew`` reads 0.240 ns, from lane 2's peak finder (``p1_word[31]``) to the track port (``track_beat[31]``).

Sign-off's ``clock_skew_ns`` reads 0.2675 ns on the same layout, between the same two registers (design review row 93). It takes later arrivals than the flow's report, which uses the midpoint of early and late, and the difference grows with the branch. The rule acts once, on the tree stage's placement estimates, and does not bound the late side, which stands 0.17 to 0.21 ns after the mean. A tree builder limit of 0.10 ns left no tap for lane 0 bank 1 (try 2), and with a lead of 0.60 ns its chain of six repeaters reached a lead of 0.40 ns and the route stage's global route came out two tracks over (try 4). A rule limit of 0.04 ns delayed ten gates and made lane 1's angle pipeline the latest, at 0.267 ns by the flow (try 5).

The skew is therefore narrowed on the routed database, in the ECO stage, where the extracted wires find the same two ends as sign-off, with a spread of 0.252 ns against sign-off's 0.2675 ns (try 6). With ``eco_skew_limit`` set, the stage takes the late arrivals of the clk registers at slow and, a round at a time, grows the slowest buffer stage on the path from the port to the latest register by one size, and puts one buffer ahead of the clock gate on the path to the earliest register, or, on a path without a gate, makes its leaf buffer one size smaller while its pins' slew stays under 0.15 ns. The late end leaves out buffers that the earliest register's path shares. A round that does not narrow the spread is undone and ends the step, and the stage prints the final spread against the limit. It stops when the spread is within the limit, before the stage's timing repair, so that setup and hold are repaired on the changed tree. The track port's branch has one stage of 0.262 ns, a ``sg13g2_buf_4`` driving 514 um of wire to the next buffer, and lane 2's peak finder hangs from its gate on a short branch. The limit is 0.22 ns by the flow's extraction, which leaves about 0.03 ns for the difference between the flow's late arrivals and sign-off's. The other configurations leave it empty, so their final layouts stay as released.

Supply grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The grid script draws the base block's grid on the new outline: Metal1 followpins, TopMetal1 stripes of 2.2 um every 75.6 um for each net, and Metal5 straps of 2 um every 12 um over each SRAM, which reach the macro's upright Metal4 supply pins. The straps keep their pitch over the taller macros, and the grid stage finds both nets connected. The power on the bench workload should stay near the base block's 45.18 mW at 140 MHz, since the logic is the same and the macros' access rate is; the 512-word macros draw somewhat more per access. The die grows by 15%, so the power density falls a little, and we expect about 0.09% of IR drop on the worse rail, as in the base block at 140 MHz, against the block's whole share of 3%. Both are estimates, measured by sign-off's power and IR checks.

Settings that differ
~~~~~~~~~~~~~~~~~~~~

The derivative's values stand in ``flow/settings/fine.tcl``, which is read after each settings file, and its SRAM comes with ``BINS`` through the common settings:

- ``outline_cell_area``, 768,072 um2, the synthesized area with scan registers. The floorplan stage derives the outline above from it, in the locked band.
- ``shift_sdc``, with the grade file ahead of the shift constraints, as in the four-lane derivative, since the derivative is laid out at 140 MHz.
- ``west_share`` 0.55, since no revision B strip is kept (section Floorplan).
- ``gate_placement`` ``sinks``, ``tree_inverters`` 0 and ``clock_skew_limit`` 0.25 ns, as in the four-lane derivative (section Clock gates and skew).
- ``gate_early_limit`` 0.08 ns, for the early gated subtree of the first tree.
- ``sram_clock_lead`` 0.70 ns, for the 512-word macro's read (section SRAM read path).
- ``eco_skew_limit`` 0.22 ns, the spread of the register clock arrivals that the ECO stage narrows the routed tree to (section Clock gates and skew).

The other settings keep their base values, among them the halo, the bank channel, the pins, the repair margins, the SRAM clock limits and the clock-wire rule.

Result
~~~~~~

The closing run of release 5.0 (commit 4540dd7, run record "Fine-angle derivative") signed the derivative off with setup of +0.151 ns (``func``) and +1.545 ns (``shift``) at slow and hold of +0.080 ns at fast, every SRAM read at +0.155 ns or more with leads of 0.545 to 0.770 ns, 45.22 mW on the bench workload against the base block's 45.18 mW, 0.078% of IR drop against the estimate of about 0.09%, and 44,210 placed cells against the estimate of about 44,600. The register skew is 0.177 ns by sign-off's figure and 0.166 ns by the project's check, against 0.25 ns, after the ECO stage's skew step (section Clock gates and skew).
