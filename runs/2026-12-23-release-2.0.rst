Release 2.0
===========

Release 2.0 lowers the block's power on the bench workload from 62.4 mW to 45.3 mW in both revisions (27%), at the same function, clock, outline and pins, and is a full mask set. The release layouts are built from commit 14664e6. The closing run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of that commit with an empty build folder, standing beside the lock folder so that ``lock`` was judged. It took 69 minutes, gave ``SIGNOFF PASS`` on both revisions (29 checks passed in revision A and 30 in revision B, with ``lock`` judged and ``record`` writing ``runs/signoff.csv``), and all 45 of its steps passed. A working build of the same content gave the same final DEF and GDS of both revisions byte for byte (``make compare-builds``), so the figures of that build below are the closing run's. The release runs of the sign-off command, ``signoff run signoff/NAME.toml --release`` in the closing clone after the closing run, gave ``SIGNOFF PASS`` on both revisions (30 passed in A and 31 in B, ``record`` against the closing run's figures included); a release run does not count the register access bench, and the mutant bars held on the locked bench alone.

Release 1.2's figures below come from its closing run at commit 98f758f (run record "Release 1.2"), and its power tables from that run's reports, written again by ``scripts/power_table.py`` into ``runs/power``.

The changes
-----------

The plan, section Power, gives the reasons, and review rows 32 to 46 the cases tried against them.

- P1: a peak-finder scan writes the SRAM only if the word that it read is not zero, and the bank's forward set takes only the writes made.
- P2: each event counter of the register file is clocked in two parts, bits 3:0 on its event or a write and bits 31:4 on a write or a carry out of bits 3:0, and ``read_data`` on the read pulse.
- P3: the result FIFO's two slots and ``result_data`` load through clock gates of their own.

The floorplan now sizes the outline from the synthesized area at the RTL freeze (765,880 um2), not from the current netlist. Every other layout setting is release 1.2's.

Power on the bench workload
---------------------------

Sign-off's ``power_mw`` on ``+test=workload`` at the typical corner over the whole run (33,515 ns), in mW.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2, A
     - 2.0, A
     - 1.2, B
     - 2.0, B
   * - Total
     - 62.380
     - 45.324
     - 62.407
     - 45.379
   * - Clock network
     - 14.352
     - 11.169
     - 14.405
     - 11.256
   * - Sequential
     - 31.021
     - 24.835
     - 31.031
     - 24.840
   * - Combinational
     - 2.650
     - 2.563
     - 2.613
     - 2.525
   * - SRAM macros
     - 14.356
     - 6.757
     - 14.358
     - 6.759
   * - Internal
     - 52.285
     - 36.949
     - 52.190
     - 37.024
   * - Switching
     - 10.083
     - 8.364
     - 10.205
     - 8.344
   * - Leakage
     - 0.011
     - 0.011
     - 0.011
     - 0.011

Both revisions are 27.3% below release 1.2, against the 10% asked (56.1 mW).

By unit, revision A (``runs/power/release-1.2-a.rst`` and ``runs/power/release-2.0-a.rst``; revision B is within 0.1 mW of it in every row):

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.2
     - 2.0
     - Change
   * - Lane stages, three lanes
     - 16.16
     - 16.12
     - -0.05
   * - Bank update, three lanes
     - 3.42
     - 2.37
     - -1.04 (P1, the forward sets clocked on writes made)
   * - Peak finder, three lanes
     - 5.57
     - 5.55
     - -0.02
   * - Result queue, three lanes
     - 0.50
     - 0.50
     - 0
   * - SRAM macros, six
     - 14.57
     - 6.96
     - -7.60 (P1)
   * - Hit input
     - 1.70
     - 1.69
     - -0.01
   * - Track input
     - 0.45
     - 0.45
     - 0
   * - Result output
     - 2.37
     - 0.10
     - -2.27 (P3)
   * - AXI slave
     - 0.29
     - 0.30
     - 0
   * - Register file
     - 3.13
     - 0.34
     - -2.79 (P2)
   * - Reset control and lockup latches
     - 0.08
     - 0.08
     - 0
   * - Clock-tree buffers
     - 14.14
     - 10.87
     - -3.27 (the subtrees behind the new gates, and 20 fewer buffers)

The SRAM row here holds the macros with their share of input logic, so it is 0.2 mW above the macro class. Lane 0 bank 0's port A now writes in 20.6% of the cycles, against 56.3% (the forward gate's enable rate), so the power tool's product of the enable duties falls from 0.317 to about 0.04 for writes.

Low-occupancy run
-----------------

The same configurations with ``[power] workload = "+test=short"`` (windows of 1, 10, 100 and 255 hits, back to back) and their power check alone, ``make power-low`` (records ``runs/power/release-*-low.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2, A
     - 2.0, A
     - 1.2, B
     - 2.0, B
   * - Total
     - 47.046
     - 29.568
     - 47.329
     - 29.730
   * - Clock network
     - 10.700
     - 7.605
     - 10.984
     - 7.773
   * - Sequential
     - 21.561
     - 14.999
     - 21.583
     - 15.017
   * - SRAM macros
     - 13.490
     - 5.722
     - 13.491
     - 5.723

The run saves 17.5 mW (37%), more than the workload, as the plan expected: the scans are as many as there, the histograms sparser, so P1 removes 7.8 mW of macro power, and P2 and P3 save what they save on the workload. The lane stages draw 1.6 mW a lane here against 5.4, because the pipeline gate closes between the short windows.

Clock trees
-----------

From ``flow/report_clocks.tcl`` on each final layout with its extracted parasitics, against the same report on release 1.2's final layouts (``release/1.2/views*/clocks.txt``), by ``make clock-tree``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, A
     - 2.0, A
     - 1.2, B
     - 2.0, B
   * - ``clk`` buffers
     - 1,404
     - 1,384
     - 1,396
     - 1,497
   * - Clock gates
     - 58
     - 92
     - 58
     - 92
   * - Levels, root to sink
     - 9
     - 9
     - 9
     - 10
   * - Tree wire
     - 241 mm
     - 229 mm
     - 257 mm
     - 233 mm
   * - Insertion at slow, mean and max
     - 1.598, 1.671 ns
     - 1.727, 1.824 ns
     - 1.645, 1.738 ns
     - 1.668, 1.750 ns
   * - Skew at slow
     - 0.149 ns
     - 0.160 ns
     - 0.165 ns
     - 0.168 ns
   * - Insertion at fast, mean
     - 0.682 ns
     - 0.690 ns
     - 0.656 ns
     - 0.681 ns
   * - Skew at fast
     - 0.090 ns
     - 0.080 ns
     - 0.093 ns
     - 0.069 ns

Revision A's tree is 506 ``buf_8``, 653 ``buf_4``, 116 ``buf_2``, 66 ``buf_1`` and 43 ``buf_16``. Insertion grew by 0.13 ns at slow in revision A, with as many levels as before. Sign-off's clock check passes in both revisions, but revision A's worst clock-pin slew is 148.8 ps against the limit of 150 ps (64.5 ps in B).

The new gates and their enable rates on the bench workload (GCLK pulses over CLK pulses, revision A), with where their sinks lie:

.. list-table::
   :header-rows: 1

   * - Gates
     - Sinks each
     - Enable rate
     - Sinks lie within
   * - ``g_counter[*].u_gate_low``, 15
     - 4
     - 0 to 0.50 (the three ``GATE_MISS`` counters 0.44 to 0.50)
     - 10 to 40 um boxes in the register file
   * - ``g_counter[*].u_gate_high``, 15
     - 28
     - 0 to 0.031
     - about 330 x 40 um each, the register file's width
   * - ``u_read_gate``
     - 32
     - 0.012
     - 341 x 106 um beside the south pins
   * - ``g_slot[0]`` and ``g_slot[1]`` ``u_gate_slot``
     - 192
     - 0.001
     - 133 x 670 um, the east column
   * - ``u_gate_data``
     - 32
     - 0.018
     - 31 x 121 um at the east pins

The forward gates of the bank updates, now on the writes made, open in 16 to 22% of the cycles against 52 to 57%.

Timing
------

Sign-off's worst slack in both modes at every corner, in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.2, A
     - 2.0, A
     - 1.2, B
     - 2.0, B
   * - Setup, ``func``, slow
     - +0.714
     - +0.660
     - +0.526
     - +0.709
   * - Setup, ``func``, typical
     - +1.334
     - +1.298
     - +1.318
     - +1.311
   * - Setup, ``func``, fast
     - +1.678
     - +1.648
     - +1.665
     - +1.644
   * - Setup, ``shift``, slow
     - +1.710
     - +1.561
     - +1.448
     - +1.849
   * - Hold, slow
     - +0.254
     - +0.177
     - +0.164
     - +0.245
   * - Hold, typical
     - +0.133
     - +0.085
     - +0.101
     - +0.126
   * - Hold, fast
     - +0.061
     - +0.039
     - +0.055
     - +0.063
   * - Clock skew, port skew at slow
     - 0.157, 0.082
     - 0.182, 0.043
     - 0.197, 0.071
     - 0.185, 0.064

The counters' carry chains, split at bit 4, left the worst endpoints (review row 42): the worst ``func`` setup at slow is now in the lanes' angle pipelines and the hit port in both revisions. Revision A's fast hold fell by 22 ps, on ``u_track_input.track_beat`` registers, which the change does not touch; the trees differ.

The five worst endpoints of each check, by unit, from the closing run's timing reports (``scripts/worst_endpoints.py``).

Revision A
~~~~~~~~~~

Setup, func, slow_1p08V_125C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[2].u_lane.u_angle_pipeline.a1_time[23]$_DFF_P_``
     - lane 2 angle_pipeline
     - clk
     - +0.660
   * - ``u_hit_input.hit_ready$_DFF_PP0_``
     - hit_input
     - clk
     - +0.667
   * - ``g_lane[2].u_lane.u_angle_pipeline.a10_high[22]$_DFF_P_``
     - lane 2 angle_pipeline
     - clk
     - +0.705
   * - ``g_lane[1].u_lane.u_angle_pipeline.a10_high[22]$_DFF_P_``
     - lane 1 angle_pipeline
     - clk
     - +0.726
   * - ``g_lane[2].u_lane.u_angle_pipeline.a3_r2[28]$_DFF_P_``
     - lane 2 angle_pipeline
     - clk
     - +0.739

Setup, shift, slow_1p08V_125C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_register_file.g_counter[11].high_q[14]$_DFF_PP0_``
     - register_file
     - path delay
     - +1.561
   * - ``u_register_file.g_counter[12].high_q[14]$_DFF_PP0_``
     - register_file
     - path delay
     - +1.565
   * - ``u_register_file.g_counter[14].high_q[14]$_DFF_PP0_``
     - register_file
     - path delay
     - +1.565
   * - ``u_register_file.g_counter[14].high_q[15]$_DFF_PP0_``
     - register_file
     - path delay
     - +1.566
   * - ``u_register_file.g_counter[13].high_q[15]$_DFF_PP0_``
     - register_file
     - path delay
     - +1.568

Hold, func, fast_1p32V_m40C
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[52]$_DFF_P_``
     - track_input
     - clk
     - +0.039
   * - ``u_track_input.track_beat[30]$_DFF_P_``
     - track_input
     - clk
     - +0.040
   * - ``u_track_input.track_beat[34]$_DFF_P_``
     - track_input
     - clk
     - +0.040
   * - ``u_track_input.track_beat[63]$_DFF_P_``
     - track_input
     - clk
     - +0.041
   * - ``u_track_input.track_beat[20]$_DFF_P_``
     - track_input
     - clk
     - +0.042

Hold, shift, fast_1p32V_m40C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[52]$_DFF_P_``
     - track_input
     - clk
     - +0.039
   * - ``u_track_input.track_beat[30]$_DFF_P_``
     - track_input
     - clk
     - +0.040
   * - ``u_track_input.track_beat[34]$_DFF_P_``
     - track_input
     - clk
     - +0.040
   * - ``u_track_input.track_beat[63]$_DFF_P_``
     - track_input
     - clk
     - +0.041
   * - ``u_track_input.track_beat[20]$_DFF_P_``
     - track_input
     - clk
     - +0.042


Revision B
~~~~~~~~~~

Setup, func, slow_1p08V_125C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_hit_input.hit_ready$_DFF_PP0_``
     - hit_input
     - clk
     - +0.709
   * - ``g_lane[2].u_lane.u_angle_pipeline.a10_low[22]$_DFF_P_``
     - lane 2 angle_pipeline
     - clk
     - +0.726
   * - ``g_lane[1].u_lane.u_angle_pipeline.a6_remainder[8]$_DFF_P_``
     - lane 1 angle_pipeline
     - clk
     - +0.737
   * - ``g_lane[1].u_lane.u_angle_pipeline.a6_remainder[7]$_DFF_P_``
     - lane 1 angle_pipeline
     - clk
     - +0.739
   * - ``g_lane[1].u_lane.u_time_gate.t1_high[22]$_DFF_P_``
     - lane 1 time_gate
     - clk
     - +0.741

Setup, shift, slow_1p08V_125C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[1].u_lane.u_result_queue.pairs[18]$_DFFE_PP0P_``
     - lane 1 result_queue
     - path delay
     - +1.849
   * - ``g_lane[1].u_lane.u_result_queue.pairs[19]$_DFFE_PP0P_``
     - lane 1 result_queue
     - path delay
     - +1.849
   * - ``g_lane[1].u_lane.u_result_queue.pairs[17]$_DFFE_PP0P_``
     - lane 1 result_queue
     - path delay
     - +1.849
   * - ``g_lane[1].u_lane.u_result_queue.pairs[13]$_DFFE_PP0P_``
     - lane 1 result_queue
     - path delay
     - +1.849
   * - ``u_hit_input.hit_ready$_DFF_PP0_``
     - hit_input
     - path delay
     - +1.963

Hold, func, fast_1p32V_m40C
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[1].u_lane.u_result_queue.g_entry[0].id_q[11]$_DFF_P_``
     - lane 1 result_queue
     - clk
     - +0.063
   * - ``u_axi_slave.read_address[6]$_DFFE_PP_``
     - axi_slave
     - aclk
     - +0.066
   * - ``u_track_input.track_beat[63]$_DFF_P_``
     - track_input
     - clk
     - +0.071
   * - ``u_track_input.track_beat[49]$_DFF_P_``
     - track_input
     - clk
     - +0.072
   * - ``u_axi_slave.s_axi_bvalid$_DFFE_PP0P_``
     - axi_slave
     - aclk
     - +0.074

Hold, shift, fast_1p32V_m40C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[1].u_lane.u_result_queue.g_entry[0].id_q[11]$_DFF_P_``
     - lane 1 result_queue
     - clk
     - +0.063
   * - ``u_axi_slave.read_address[6]$_DFFE_PP_``
     - axi_slave
     - aclk
     - +0.066
   * - ``u_track_input.track_beat[63]$_DFF_P_``
     - track_input
     - clk
     - +0.071
   * - ``u_track_input.track_beat[49]$_DFF_P_``
     - track_input
     - clk
     - +0.072
   * - ``u_axi_slave.s_axi_bvalid$_DFFE_PP0P_``
     - axi_slave
     - aclk
     - +0.074



Area, cells and registers
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, A
     - 2.0, A
     - 1.2, B
     - 2.0, B
   * - Synthesized cells
     - 36,182
     - 35,245
     - 36,182
     - 35,245
   * - Registers
     - 7,870
     - 7,870
     - 7,870
     - 7,870
   * - Placed cells
     - 44,751
     - 43,575
     - 44,480
     - 43,727
   * - Standard-cell area (um2)
     - 850,925
     - 841,664
     - 849,268
     - 842,780
   * - Placed share of the core, macros included
     - 65.5%
     - 65.1%
     - 70.4%
     - 70.1%
   * - Leakage
     - 11.25 uW
     - 11.1 uW
     - 11.23 uW
     - 11.2 uW

Utilization by the plan's one measure, the synthesized cell area with scan registers over the rows less the keep-outs, is 50.1% in revision A and 56.8% in revision B (floorplan check of ``make ci-flow``), against 50.5% and 57.2% in release 1.2. The spares are 39 groups of 858 cells, 1.97% (A) and 1.96% (B) of the placed cells, with none used, and ``check-spares`` passes on both revisions.

The spare plan's reach covers a spare near its logic. A net longer than that, such as release 1.2's pending net, is driven from the group's ``sg13g2_buf_4``. For the record, an ``sg13g2_inv_1`` takes 0.574 ns to drive 600 um of wire (105 fF) into one ``nand2_1`` input at the slow corner, with a slew of 0.684 ns, on release 2.0's layout of revision A (``make spare-reach REACH="230 600"``), against 0.252 ns at the 230 um reach.

Pins and views
--------------

``make compare-views`` passes on both revisions: every pin of release 1.2's abstract is in release 2.0's with the same direction, use, layer and shape, no pin is added, and the outline and obstructions are the same. The pin order is release 1.2's byte for byte. The antenna figures of 244 pins (A) differ, as a new layout gives, and the comparison names each. ``make compare-views-fault`` fails on a copy with ``hit_valid`` moved a track north.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Figure
     - What it taught
   * - First layout of revision A, at commit 2d5f86d with the changed RTL
     - 43.8 mW, but a die of 1767.36 x 1262.52 um
     - The floorplan sized the die from the netlist's area, so the smaller netlist moved every pin. The outline now comes from the freeze's area (commit bd7a5f6).
   * - Layout of both revisions in the locked outline
     - 45.3 mW and 45.4 mW, sign-off passing but for ``record``
     - The change meets the target with release 1.2's floorplan, grid and settings, so no layout setting was changed.

No try was made of the options that the plan left (a gate for each pipeline stage, a ring for the hit time, skipped forwarded reads), since the three changes gave 27%.

Not checked or weak
-------------------

- Revision A's fast hold has 39 ps of margin and its worst clock-pin slew is 148.8 ps against 150 ps.
- The power checks, like the ``STATUS`` checks, are bound into RTL units and do not run on the netlists.
- No unit bench of the bank update was made (review row 33), and no test patterns or scan coverage for the new gates.
- The power tool takes the SRAM enables as independent, so the macro figures are the product of duties, not the count of accesses (review row 46).
