Closure of both revisions
=========================

Revision B was open on two items after the first sign-off of both revisions. Its frozen check compared the layout with revision A's synthesized netlist, which has no scan registers, so the 7,824 scan twins that both layouts put in after the floorplan failed ``logic``. The route stage then refused revision B's global route, which ended 2 tracks over capacity in the bank channel's mouth below SRAM row 1, after the layout had been placed afresh in the narrower outline.

We now derive revision B from revision A's placed and stitched database and freeze it against that database (the plan, section Revision B). This record gives the tries at global route that led to the derivation's settings, and the closing run of both revisions.

Frozen logic
------------

The frozen start is ``build/flow/detail/angle_engine.def``, revision A after the scan stitch and the placement repair, with ``keep = ["logic", "ports", "pin_order"]``. The first derived layout to reach global route failed ``logic`` on 354 registers, for example ``g_lane[0].u_lane.u_angle_pipeline.a10_high[11]`` ("its logic differs from remap11031.Y on"). Revision B's own setup repairs had rebuilt cones of logic (``remap`` cells), which the frozen check rightly takes as a change of function. The derivation now stores ``set_opt_config -keep_logic 1`` in the database, so that no later stage swaps pins, rebuilds cones or drops inverters, and the next layout had no ``remap`` cell in any stage. ``signoff run --only frozen`` on that layout at global route passed all three items, and the pending row was removed.

Global route
------------

Each try below ran the derivation, the placement repair, the clock tree and the global-route stage, at 8 threads, from revision A's database of the same commit. The overflow is what the global-route stage reported (GRT-9010) on the first route of the stage and, where the stage's incremental route after repair left any, after repair. The nets through each overflowing gcell were read from the congestion report with the place of every pin on them.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Overflow at global route
     - Where, and the nets through it
   * - 1
     - Strip cells unplaced and put back by the placer; the east column beside each SRAM row held to 40%
     - 7 edges by 7 tracks, 4 by 4 after repair
     - At the south-east corner of SRAM row 2 (x 1570 to 1591, y 36 to 50) and the north-east corner of row 0. Lane 2's peak finder and histogram update stood both in the south band and in band 1, and their nets passed round the row's east end.
   * - 2
     - The column limit reaching 40 um west round each row's east corners
     - 1 edge by 1 track
     - In the east column beside the top of row 0 (x 1620 to 1627, y 965 to 972). Lane 0's result queue in band 0 feeds the result port in band 1, and lane 1's peak finder stands in both bands.
   * - 3
     - The column held to 20%
     - 1 edge by 1 track
     - The same gcell. Registers lifted from the strip had been put back far from their chain neighbours, which added scan links through the column.
   * - 4
     - Strip cells moved onto the new core edge at their own height instead
     - None
     - The frozen check failed on 354 registers, as above.
   * - 5
     - ``keep_logic`` stored in the database
     - 2 edges before repair, 20 after
     - The bank channel beside SRAM row 2 (x 842 to 879, y 43 to 180). Without cone rebuilding, repair buffered the long nets between the south band and band 1.
   * - 6
     - The south band, which faces no SRAM row, held to 25%
     - 1 edge
     - The west column at the north-west corner of row 2. The legalizer took the limit as a full blockage and emptied the band, and the AXI slave's logic moved into the west column.
   * - 7
     - The south band held to 40%
     - 2 edges
     - The band was emptied again, as in try 6.
   * - 8
     - Every limit of the derivation removed after the global placement
     - 55 edges by 58 tracks
     - The east column beside row 1 (x 1591 to 1648, y 691 to 785), now holding logic. The column limits had only worked because the legalizer emptied the column.
   * - 9
     - The east column and corners kept free of cells; the south band held to 40% during the global placement only
     - 3 edges by 3 tracks before repair, none after
     - The west column beside rows 0 and 1, on the first route. The route stage's own global route, after the fill cells, had no overflow, and the router started.

Try 9 is the derivation as committed. After legalization the south band holds 424 cells (8,852 um2), against 593 (12,245 um2) in revision A's layout at global route.

Closing run
-----------

The closing run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit f0cdac2, with ``build/`` empty. It rebuilt revision A from the RTL, revision B from revision A's placed database, both sets of views, the whole sign-off of each revision, and the project's own checks, in 61 minutes. Both revisions gave ``SIGNOFF PASS``, and ``runs/signoff.csv`` holds the figures that this run wrote. Every one of the 15 steps passed::

  views-fault: 0 of 9 cases did not fail as expected
  SIGNOFF PASS angle_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SCAN PASS: 8 chains over 4931 shift edges
  axi_clock: PASS all 166 paths at s_axi_ ports start or end on aclk
  SIGNOFF PASS angle_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record
  pins: PASS 51 west, 67 north, 134 south and 35 east pins compared
  pins: FAIL with 1 difference (51 west, 67 north, 134 south and 35 east pins compared)
  signoff: 15 passed, 0 failed

The ``pins: FAIL`` line is ``compare-pins-fault``, which moves one west pin in a copy of revision B's DEF and passes because the comparison then fails. ``reset-sim`` passed its three runs on both netlists and on the RTL, and ``bench-4state`` passed all twelve bench runs. ``record`` is not applicable in a run that writes the figures. Revision B's ``frozen`` check passed ``logic``, ``ports`` and ``pin_order`` with 0 changes, and its final netlist holds no ``remap`` cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Die (um)
     - 1772.64 x 1266.30
     - 1648.80 x 1266.30
   * - Setup WNS at slow, ``func`` and ``shift`` (ns)
     - +0.689, +1.479
     - +0.460, +1.489
   * - Hold WNS at fast, ``func`` and ``shift`` (ns)
     - +0.042, +0.042
     - +0.032, +0.032
   * - Hold WNS at slow (ns)
     - +0.253
     - +0.210
   * - Clock skew, port skew (ns)
     - 0.160, 0.089
     - 0.216, 0.078
   * - Worst clock slew (ps)
     - 83
     - 66
   * - ``clk`` mean arrival at slow and fast (ns)
     - 1.835, 0.827
     - 1.525, 0.698
   * - Static IR drop, VDD and VSS
     - 0.114%, 0.079%
     - 0.151%, 0.077%
   * - Router violations, DRC markers, antenna nets, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Global route overflow in the route stage
     - 0
     - 0 (3 tracks on the first route of the global-route stage, none after its repair)
   * - Placed cells, cell area (um2)
     - 43,943, 839,539
     - 43,782, 833,388
   * - Wire length (m), vias
     - 2.321, 332,850
     - 2.355, 334,136
   * - Power on the bench workload (mW)
     - 61.6
     - 60.2

Revision A's layout is the same as that of its first sign-off at e0c3898, figure for figure, since no stage of revision A changed in content. Revision B's setup slack is 0.23 ns lower than revision A's. Its worst paths are in lane 0's angle pipeline and both lanes' time gates, where the strip's cells were spread into the bands. Its fast-corner hold slack is 32 ps, on the track port's registers, against 42 ps in revision A.

Violations met
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Before, after
   * - Frozen logic
     - The start was revision A's synthesized netlist, without scan registers; then revision B's own repairs rebuilt cones of logic
     - Start from revision A's stitched database; keep the logic in every later repair
     - 7,824 registers, then 354, then 0
   * - Global-route overflow
     - Logic in the 43 um east column beside the SRAM rows, and lane logic in the south band reaching its lane round the rows
     - Column and the rows' east corners kept free of cells; south band held to 40% during placement
     - 2 tracks (placement afresh), 1 to 55 tracks in tries 1 to 8, none in the route stage
   * - Antennas
     - Long nets found by the global route's antenna check in revision B
     - One round of diode repair at global route, as in revision A's flow
     - 0 antenna nets at sign-off in both revisions
   * - Timing, DRC
     - None failed in either revision
     -
     - 0

Worst endpoints
---------------

These tables are written by ``scripts/worst_endpoints.py`` from the closing run's timing reports (``build/signoff/NAME/timing``). A unit is the lane and module of the endpoint register. The ``path delay`` group of ``shift`` holds the ``set_max_delay`` paths that the shift mode times.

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
   * - ``u_register_file.counter[255]$_DFF_PP0_``
     - register_file
     - clk
     - +0.689
   * - ``u_register_file.counter[415]$_DFF_PP0_``
     - register_file
     - clk
     - +0.704
   * - ``g_lane[2].u_lane.u_time_gate.t2_residual[23]$_DFF_P_``
     - lane 2 time_gate
     - clk
     - +0.738
   * - ``u_register_file.counter[383]$_DFF_PP0_``
     - register_file
     - clk
     - +0.754
   * - ``g_lane[0].u_lane.u_angle_pipeline.a10_low[22]$_DFF_P_``
     - lane 0 angle_pipeline
     - clk
     - +0.757

Setup, shift, slow_1p08V_125C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_hit_input.hit_ready$_DFF_PP0_``
     - hit_input
     - path delay
     - +1.479
   * - ``u_register_file.counter[216]$_DFF_PP0_``
     - register_file
     - path delay
     - +1.521
   * - ``u_register_file.counter[248]$_DFF_PP0_``
     - register_file
     - path delay
     - +1.521
   * - ``u_register_file.counter[127]$_DFF_PP0_``
     - register_file
     - path delay
     - +1.521
   * - ``u_register_file.counter[124]$_DFF_PP0_``
     - register_file
     - path delay
     - +1.521

Hold, func, fast_1p32V_m40C
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[6]$_DFF_P_``
     - track_input
     - clk
     - +0.042
   * - ``u_track_input.track_beat[4]$_DFF_P_``
     - track_input
     - clk
     - +0.045
   * - ``u_hit_input.skid_data[19]$_DFFE_PP_``
     - hit_input
     - clk
     - +0.054
   * - ``u_track_input.track_ready$_DFF_PP0_``
     - track_input
     - clk
     - +0.054
   * - ``u_track_input.track_beat[22]$_DFF_P_``
     - track_input
     - clk
     - +0.054

Hold, shift, fast_1p32V_m40C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[6]$_DFF_P_``
     - track_input
     - clk
     - +0.042
   * - ``u_track_input.track_beat[4]$_DFF_P_``
     - track_input
     - clk
     - +0.045
   * - ``u_hit_input.skid_data[19]$_DFFE_PP_``
     - hit_input
     - clk
     - +0.054
   * - ``u_track_input.track_ready$_DFF_PP0_``
     - track_input
     - clk
     - +0.054
   * - ``u_track_input.track_beat[22]$_DFF_P_``
     - track_input
     - clk
     - +0.054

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
   * - ``g_lane[0].u_lane.u_angle_pipeline.a10_high[22]$_DFF_P_``
     - lane 0 angle_pipeline
     - clk
     - +0.460
   * - ``g_lane[0].u_lane.u_time_gate.t3_gate_offset[23]$_DFF_P_``
     - lane 0 time_gate
     - clk
     - +0.536
   * - ``g_lane[1].u_lane.u_time_gate.t3_gate_offset[23]$_DFF_P_``
     - lane 1 time_gate
     - clk
     - +0.539
   * - ``g_lane[1].u_lane.u_time_gate.t1_high[22]$_DFF_P_``
     - lane 1 time_gate
     - clk
     - +0.547
   * - ``g_lane[0].u_lane.u_angle_pipeline.a10_low[22]$_DFF_P_``
     - lane 0 angle_pipeline
     - clk
     - +0.554

Setup, shift, slow_1p08V_125C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[0].u_lane.u_result_queue.pairs[1]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.489
   * - ``g_lane[0].u_lane.u_result_queue.pairs[2]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.489
   * - ``g_lane[0].u_lane.u_result_queue.pairs[3]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.490
   * - ``g_lane[0].u_lane.u_result_queue.pairs[18]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.493
   * - ``g_lane[0].u_lane.u_result_queue.pairs[19]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.494

Hold, func, fast_1p32V_m40C
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[1]$_DFF_P_``
     - track_input
     - clk
     - +0.032
   * - ``u_track_input.track_beat[24]$_DFF_P_``
     - track_input
     - clk
     - +0.034
   * - ``u_track_input.track_beat[20]$_DFF_P_``
     - track_input
     - clk
     - +0.037
   * - ``u_track_input.track_beat[57]$_DFF_P_``
     - track_input
     - clk
     - +0.040
   * - ``u_track_input.track_beat[50]$_DFF_P_``
     - track_input
     - clk
     - +0.040

Hold, shift, fast_1p32V_m40C
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[1]$_DFF_P_``
     - track_input
     - clk
     - +0.032
   * - ``u_track_input.track_beat[24]$_DFF_P_``
     - track_input
     - clk
     - +0.034
   * - ``u_track_input.track_beat[20]$_DFF_P_``
     - track_input
     - clk
     - +0.037
   * - ``u_track_input.track_beat[57]$_DFF_P_``
     - track_input
     - clk
     - +0.040
   * - ``u_track_input.track_beat[50]$_DFF_P_``
     - track_input
     - clk
     - +0.040

Not checked
-----------

- Metal density, since no fill is drawn. The SRAMs are black boxes in DRC and LVS.
- IR drop above the TopMetal1 pins, which sign-off takes as ideal supplies.
- The tries at global route were judged at that stage only. Their layouts were not kept, and their figures are those that the stage logs gave during the session.
- The floorplan check's cut-chain case ran outside this run, on both revisions at commit 7cbacb6, which added it.
