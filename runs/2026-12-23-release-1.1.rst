Release 1.1
===========

Release 1.1 adds 39 groups of spare cells to both revisions, so that a later change of function can be made in metal alone (the plan, section Spare cells). The RTL (frozen at d07dc5c), the synthesized netlist, the testbench and the model are release 1.0's. Revision B is still derived from revision A's placed and stitched database, now with the spares in, and frozen against it in logic, ports and pin order. The dies and their locked area goals are unchanged.

The release layouts are built from commit f1eb89a. The closing run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of that commit with an empty build folder. It took 56 minutes, gave ``SIGNOFF PASS`` on both revisions, and all 27 of its steps passed::

  SIGNOFF PASS angle_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS angle_engine_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  signoff: 27 passed, 0 failed

The clone stood where no lock folder lies beside the project, so ``lock`` had nothing to compare in that run. The release runs were made from the same clone and build after it was moved beside the lock folder, and judged ``lock`` there. ``runs/signoff.csv`` was written by this run.

Release runs
------------

After the closing run the clone was moved beside the lock folder, with its build, and the sign-off command ran with its release bars on each revision::

  signoff run signoff/angle_engine.toml --release --out build/signoff_release/angle_engine
  signoff run signoff/angle_engine_revb.toml --release --out build/signoff_release/angle_engine_revb

Both gave ``SIGNOFF PASS``, with ``lock`` comparing the project's copies with the locked limits, and ``record`` finding every figure within its bounds of the ``runs/signoff.csv`` that the closing run had written::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS angle_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       3 of 3 items passed, 158 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS angle_engine_revb: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` does not apply to revision A, which freezes nothing. No view is listed for ``rebuilt``, the block holds no hardened block for ``levels``, and the configurations list no ``[[fault]]``, so the release bar on project faults had nothing to judge. The project's own checks are shown failing on bad inputs by its ``make *-fault`` targets, which the closing run ran for both revisions. The release runs did not run the kit's extra DRC rules (``the kit's extra rules were not run: this is a release of over 10,000 cells``); the closing run's DRC did run them, on the same GDS, and found nothing. No spare needed an ``[[allow]]`` entry: ``equiv``, ``rtl``, ``structure`` and ``frozen`` passed with the spares in, and ``structure`` lists the same latch, 4 constant outputs and 10 unread inputs as in release 1.0.

Layout changes
--------------

- A spares stage (``flow/spares.tcl``) between the scan stitch and the detail stage places the groups from the plan record and ties every spare input through its group's tie cells. The spares are fixed and dont-touch.
- The derivation of revision B releases every fixed cell while it cuts the new rows, because ``cut_rows`` leaves rows that hold a fixed cell whole across the SRAMs. It takes the groups that stood in the strip out until the rows stand, and places them again, with any group that reaches into the kept-free column.
- The routing stages keep less global-route reserve on Metal4 and Metal5 (0.10 against 0.15).
- The GDS is written without dates in its headers.

Closure
-------

The spares first left single gcell edges over the reserve in revision A's route stage, which refuses to start the router on any overflow. Every such edge had free tracks left (GRT-9010), and they stood at two SRAM corners: at SRAM row 0's north edge where the bank channel meets the north band, and at row 1's south edge beside the west column. Half of such a gcell lies over an SRAM, where only Metal4 and Metal5 pass, so the fix was to keep less reserve on those two layers in the routing stages. Revision B first failed the detail stage's placement check, with 66 spares over SRAM bank 1, because the derivation's rows had been left uncut where the fixed spares stood. The tries were judged at the route stage's global route, and none but the last was kept:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Revision A, route stage
     - Revision B
   * - 1
     - spares in, flip-flop clocks left open by a pin-type test in the stage
     - 1 track over at (93.6, 691.2) um
     - not run
   * - 2
     - clocks tied, rows cut before the spares are fixed again
     - 1 track over at (885.6, 979.2) um
     - route stage clean
   * - 3
     - Metal3 reserve 0.45 in the routing stages
     - 1 track over at (885.6, 986.4) um
     - route stage clean
   * - 4
     - a second ``sg13g2_a22oi_1`` for the ``sg13g2_inv_4``, and the channel mouth limit one gcell beyond the channel's sides
     - 5 tracks over in the bank channel beside row 1
     - route stage clean
   * - 5
     - mouth limit as before, Metal2 reserve 0.40 and Metal3 0.45
     - 2 tracks over, at (885.6, 979.2) and (100.8, 691.2) um
     - not run
   * - 6
     - stock Metal2 and Metal3 reserve, Metal4 and Metal5 0.10
     - clean
     - clean

One more try, 100 congestion rounds in place of the router's early end on try 3's database, left 2 edges over and was not kept. The spare check (``make check-spares``) found try 1's open clocks once it ran on the real database.

In the closing run the global-route stage ends its repair with 2 tracks over in revision A and 1 in revision B, as release 1.0's did. The route stage's own global route, which gates the router, has none in either, and the router, antenna check, DRC and LVS are clean.

Figures against release 1.0
---------------------------

Release 1.0's figures are those of its closing run at commit f0cdac2. Setup is at the slow corner and hold at the fast one unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - Setup, ``func``
     - +0.689 ns
     - +0.715 ns
     - +0.460 ns
     - +0.526 ns
   * - Setup, ``shift``
     - +1.479 ns
     - +1.710 ns
     - +1.489 ns
     - +1.448 ns
   * - Hold, ``func`` and ``shift``
     - +0.042 ns
     - +0.061 ns
     - +0.032 ns
     - +0.055 ns
   * - Setup, ``func``, typical corner
     - +1.394 ns
     - +1.336 ns
     - +1.253 ns
     - +1.319 ns
   * - Hold, slow corner
     - +0.253 ns
     - +0.254 ns
     - +0.210 ns
     - +0.164 ns
   * - Placed cells
     - 43,943
     - 44,751
     - 43,782
     - 44,480
   * - Standard-cell area
     - 839,539 um2
     - 850,925 um2
     - 833,388 um2
     - 849,268 um2
   * - Power, bench workload
     - 61.6 mW
     - 62.4 mW
     - 60.2 mW
     - 62.4 mW
   * - Clock network power
     - 13.58 mW
     - 14.35 mW
     - 12.22 mW
     - 14.40 mW
   * - Leakage
     - 11.14 uW
     - 11.25 uW
     - 10.97 uW
     - 11.23 uW
   * - Static IR drop, VDD and VSS
     - 0.11%, 0.08%
     - 0.10%, 0.08%
     - 0.15%, 0.08%
     - 0.11%, 0.10%
   * - Wire length
     - 2.321 m
     - 2.327 m
     - 2.355 m
     - 2.374 m

No revision lost more than 50 ps of setup or 10 ps of hold at the binding corners. Two figures at other corners lost more, and we read their paths in the sign-off timing reports:

- Revision A's typical-corner setup in ``func`` fell by 58 ps, on the path from ``hit_valid`` to ``u_hit_input.hit_ready``. Its data path is within 5 ps of release 1.0's. The port budget counts from the mean clock arrival, and the new tree reaches ``hit_ready`` 96 ps before its reference register, against 52 ps before in release 1.0, so the register has 44 ps less of the cycle. The slow corner, which binds, gained 26 ps.
- Revision B's slow-corner hold fell by 46 ps, on the path from ``track_data[25]`` to ``u_track_input.track_beat[25]``. Hold repair works to the fast corner, where this input now meets hold through an ``sg13g2_buf_1`` (0.111 ns at slow), where release 1.0 had put an ``sg13g2_dlygate4sd1_1`` (0.193 ns). The capture clock now arrives 41 ps nearer its reference, which gives some of it back. The fast corner, which binds hold, gained 24 ps, and slow hold keeps 164 ps.

Power rose by 0.8 mW in revision A and 2.2 mW in revision B, nearly all of it in the clock network, and the sequential, logic and SRAM shares are within 0.05 mW of release 1.0's. The spares do not switch, since their inputs are tied. The tree builder made new trees on the new placement: revision B's tree now has 723 ``sg13g2_buf_4`` against 196 in release 1.0, near revision A's 699. The spares add 0.128 uW of leakage, 1.1% of the block's 11.47 uW, in the layout tool's power report at the typical corner with default activity (``make spare-reach``). Sign-off's leakage on the bench workload rose by 0.11 uW (A) and 0.27 uW (B).

Worst endpoints
---------------

The five worst endpoints of each check, by unit, from the closing run's timing reports (``scripts/worst_endpoints.py``).

Revision A
^^^^^^^^^^

Setup, func, slow_1p08V_125C
""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_register_file.counter[415]$_DFF_PP0_``
     - register_file
     - clk
     - +0.715
   * - ``u_register_file.counter[255]$_DFF_PP0_``
     - register_file
     - clk
     - +0.725
   * - ``u_hit_input.hit_ready$_DFF_PP0_``
     - hit_input
     - clk
     - +0.732
   * - ``u_register_file.counter[383]$_DFF_PP0_``
     - register_file
     - clk
     - +0.734
   * - ``u_register_file.counter[159]$_DFF_PP0_``
     - register_file
     - clk
     - +0.739

Setup, shift, slow_1p08V_125C
"""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[6]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.710
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[1]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.710
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[2]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.710
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[3]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.710
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[4]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.711

Hold, func, fast_1p32V_m40C
"""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[60]$_DFF_P_``
     - track_input
     - clk
     - +0.061
   * - ``u_hit_input.lane_hit_data[56]$_DFF_P_``
     - hit_input
     - clk
     - +0.066
   * - ``u_hit_input.lane_hit_data[51]$_DFF_P_``
     - hit_input
     - clk
     - +0.067
   * - ``u_hit_input.lane_hit_data[117]$_DFF_P_``
     - hit_input
     - clk
     - +0.068
   * - ``u_track_input.track_beat[59]$_DFF_P_``
     - track_input
     - clk
     - +0.069

Hold, shift, fast_1p32V_m40C
""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[60]$_DFF_P_``
     - track_input
     - clk
     - +0.061
   * - ``u_hit_input.lane_hit_data[56]$_DFF_P_``
     - hit_input
     - clk
     - +0.066
   * - ``u_hit_input.lane_hit_data[51]$_DFF_P_``
     - hit_input
     - clk
     - +0.067
   * - ``u_hit_input.lane_hit_data[117]$_DFF_P_``
     - hit_input
     - clk
     - +0.068
   * - ``u_track_input.track_beat[59]$_DFF_P_``
     - track_input
     - clk
     - +0.069


Revision B
^^^^^^^^^^

Setup, func, slow_1p08V_125C
""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_register_file.counter[383]$_DFF_PP0_``
     - register_file
     - clk
     - +0.526
   * - ``g_lane[0].u_lane.u_angle_pipeline.a10_high[22]$_DFF_P_``
     - lane 0 angle_pipeline
     - clk
     - +0.584
   * - ``g_lane[1].u_lane.u_time_gate.t1_high[22]$_DFF_P_``
     - lane 1 time_gate
     - clk
     - +0.591
   * - ``g_lane[0].u_lane.u_angle_pipeline.a10_low[22]$_DFF_P_``
     - lane 0 angle_pipeline
     - clk
     - +0.611
   * - ``u_register_file.counter[255]$_DFF_PP0_``
     - register_file
     - clk
     - +0.616

Setup, shift, slow_1p08V_125C
"""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[0].u_lane.u_result_queue.pairs[15]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.448
   * - ``g_lane[0].u_lane.u_result_queue.pairs[16]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.448
   * - ``g_lane[0].u_lane.u_result_queue.pairs[13]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.448
   * - ``g_lane[0].u_lane.u_result_queue.pairs[4]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.448
   * - ``g_lane[0].u_lane.u_peak_finder.p2_first$_DFF_PP0_``
     - lane 0 peak_finder
     - path delay
     - +1.480

Hold, func, fast_1p32V_m40C
"""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[2].u_lane.u_track_sets.g_set[0].t0_q[18]$_DFF_P_``
     - lane 2 track_sets
     - clk
     - +0.055
   * - ``u_track_input.track_beat[7]$_DFF_P_``
     - track_input
     - clk
     - +0.057
   * - ``u_track_input.track_beat[4]$_DFF_P_``
     - track_input
     - clk
     - +0.061
   * - ``u_track_input.track_beat[25]$_DFF_P_``
     - track_input
     - clk
     - +0.062
   * - ``g_lane[2].u_lane.u_track_sets.g_set[0].t0_q[2]$_DFF_P_``
     - lane 2 track_sets
     - clk
     - +0.063

Hold, shift, fast_1p32V_m40C
""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[2].u_lane.u_track_sets.g_set[0].t0_q[18]$_DFF_P_``
     - lane 2 track_sets
     - clk
     - +0.055
   * - ``u_track_input.track_beat[7]$_DFF_P_``
     - track_input
     - clk
     - +0.057
   * - ``u_track_input.track_beat[4]$_DFF_P_``
     - track_input
     - clk
     - +0.061
   * - ``u_track_input.track_beat[25]$_DFF_P_``
     - track_input
     - clk
     - +0.062
   * - ``g_lane[2].u_lane.u_track_sets.g_set[0].t0_q[2]$_DFF_P_``
     - lane 2 track_sets
     - clk
     - +0.063


Spare inventory
---------------

``make spare-inventory`` on each revision's final database in the closing run found 624 free and 0 used spares in 39 groups, besides the 234 tie cells that hold them, with the same counts in both revisions. The regions are those each group was placed for, so revision B's three east-column groups, which now stand at the ends of the kept-free column, still count as east.

.. list-table::
   :header-rows: 1

   * - Free spares
     - north
     - west
     - east
     - lane2
     - lane1
     - south
     - All regions
   * - ``sg13g2_sdfrbpq_1``
     - 22
     - 6
     - 6
     - 18
     - 18
     - 8
     - 78
   * - ``sg13g2_nand2_1``
     - 22
     - 6
     - 6
     - 18
     - 18
     - 8
     - 78
   * - ``sg13g2_nor2_1``
     - 22
     - 6
     - 6
     - 18
     - 18
     - 8
     - 78
   * - ``sg13g2_inv_1``
     - 22
     - 6
     - 6
     - 18
     - 18
     - 8
     - 78
   * - ``sg13g2_a21oi_1``
     - 11
     - 3
     - 3
     - 9
     - 9
     - 4
     - 39
   * - ``sg13g2_o21ai_1``
     - 11
     - 3
     - 3
     - 9
     - 9
     - 4
     - 39
   * - ``sg13g2_a22oi_1``
     - 22
     - 6
     - 6
     - 18
     - 18
     - 8
     - 78
   * - ``sg13g2_mux2_1``
     - 11
     - 3
     - 3
     - 9
     - 9
     - 4
     - 39
   * - ``sg13g2_xnor2_1``
     - 11
     - 3
     - 3
     - 9
     - 9
     - 4
     - 39
   * - ``sg13g2_buf_1``
     - 11
     - 3
     - 3
     - 9
     - 9
     - 4
     - 39
   * - ``sg13g2_buf_4``
     - 11
     - 3
     - 3
     - 9
     - 9
     - 4
     - 39
   * - All masters
     - 176
     - 48
     - 48
     - 144
     - 144
     - 64
     - 624

The groups and their centres, from the spares stage (revision A) and the derivation (revision B):

.. list-table::
   :header-rows: 1

   * - Group
     - Region
     - Centre in revision A (um)
     - Centre in revision B (um)
   * - 00
     - north band
     - 20.16, 1050.84
     - 20.16, 1050.84
   * - 01
     - north band
     - 360.00, 1050.84
     - 360.00, 1050.84
   * - 02
     - north band
     - 711.36, 1050.84
     - 711.36, 1050.84
   * - 03
     - north band
     - 1060.80, 1050.84
     - 1060.80, 1050.84
   * - 04
     - north band
     - 1412.16, 1050.84
     - 1412.16, 1050.84
   * - 05
     - north band
     - 1752.00, 1050.84
     - 1627.20, 1050.84, placed again
   * - 06
     - north band
     - 185.28, 1186.92
     - 185.28, 1186.92
   * - 07
     - north band
     - 536.64, 1186.92
     - 536.64, 1186.92
   * - 08
     - north band
     - 886.08, 1186.92
     - 886.08, 1186.92
   * - 09
     - north band
     - 1237.44, 1186.92
     - 1237.44, 1186.92
   * - 10
     - north band
     - 1586.88, 1186.92
     - 1586.88, 1186.92
   * - 11
     - west column
     - 64.32, 910.98
     - 64.32, 910.98
   * - 12
     - east column
     - 1678.56, 910.98
     - 1554.24, 1005.48, placed again
   * - 13
     - west column
     - 64.32, 763.56
     - 64.32, 763.56
   * - 14
     - east column
     - 1678.56, 763.56
     - 1554.24, 665.28, placed again
   * - 15
     - middle band, south half
     - 20.16, 253.26
     - 20.16, 253.26
   * - 16
     - middle band, south half
     - 448.32, 253.26
     - 448.32, 253.26
   * - 17
     - middle band, south half
     - 886.08, 253.26
     - 886.08, 253.26
   * - 18
     - middle band, south half
     - 1323.84, 253.26
     - 1323.84, 253.26
   * - 19
     - middle band, south half
     - 1752.00, 253.26
     - 1627.20, 253.26, placed again
   * - 20
     - middle band, south half
     - 229.44, 378.00
     - 229.44, 378.00
   * - 21
     - middle band, south half
     - 667.20, 378.00
     - 667.20, 378.00
   * - 22
     - middle band, south half
     - 1104.96, 378.00
     - 1104.96, 378.00
   * - 23
     - middle band, south half
     - 1542.72, 378.00
     - 1542.72, 378.00
   * - 24
     - middle band, north half
     - 20.16, 502.74
     - 20.16, 502.74
   * - 25
     - middle band, north half
     - 448.32, 502.74
     - 448.32, 502.74
   * - 26
     - middle band, north half
     - 886.08, 502.74
     - 886.08, 502.74
   * - 27
     - middle band, north half
     - 1323.84, 502.74
     - 1323.84, 502.74
   * - 28
     - middle band, north half
     - 1752.00, 502.74
     - 1627.20, 502.74, placed again
   * - 29
     - middle band, north half
     - 229.44, 627.48
     - 229.44, 627.48
   * - 30
     - middle band, north half
     - 667.20, 627.48
     - 667.20, 627.48
   * - 31
     - middle band, north half
     - 1104.96, 627.48
     - 1104.96, 627.48
   * - 32
     - middle band, north half
     - 1542.72, 627.48
     - 1542.72, 627.48
   * - 33
     - west column
     - 64.32, 117.18
     - 64.32, 117.18
   * - 34
     - east column
     - 1678.56, 117.18
     - 1554.24, 18.90, placed again
   * - 35
     - south band
     - 229.44, 26.46
     - 229.44, 26.46
   * - 36
     - south band
     - 667.20, 26.46
     - 667.20, 26.46
   * - 37
     - south band
     - 1104.96, 26.46
     - 1104.96, 26.46
   * - 38
     - south band
     - 1542.72, 26.46
     - 1533.12, 26.46, placed again

Reach and region slack
----------------------

Both revisions reach 230.3 um from every row place outside the keep-outs to the nearest group centre. ``make spare-reach REACH=230`` on the closing run's final layouts gave these figures at the slow corner. The slacks come from the layout tool's timer with the final SPEF and are a little below sign-off's (0.629 against 0.715 ns in revision A).

.. list-table::
   :header-rows: 1

   * - Region
     - A worst
     - A 5th percentile
     - B worst
     - B 5th percentile
   * - North band
     - +0.713 ns
     - +0.927 ns
     - +0.514 ns
     - +0.951 ns
   * - Middle band, north half
     - +0.710 ns
     - +0.976 ns
     - +0.544 ns
     - +0.979 ns
   * - Middle band, south half
     - +0.629 ns
     - +1.020 ns
     - +0.517 ns
     - +1.033 ns
   * - South band
     - +1.225 ns
     - +1.376 ns
     - +0.611 ns
     - +0.743 ns
   * - West column
     - +0.630 ns
     - +0.969 ns
     - +0.413 ns
     - +0.665 ns
   * - East column
     - +0.849 ns
     - +1.263 ns
     - no registers
     - no registers

An ``sg13g2_inv_1`` driving 230 um of wire on Metal2 to Metal4 (40.3 fF) into one ``sg13g2_nand2_1`` input takes 0.247 ns, 0.009 ns of it in the wire, with 0.276 ns of slew at the input.

Utilization
-----------

The floorplan checks of the closing run, after the spares stage (A) and the derivation (B)::

  floorplan: revision a, utilization 50.5% of 1516295 um2 free (rows 1543116, keep-outs 26822 um2)
  floorplan: placed 53.0% with 803311 um2 of cells, of which 11888 um2 spares (0.78%)
  floorplan: revision b, utilization 57.2% of 1338012 um2 free (rows 1363425, keep-outs 25414 um2)
  floorplan: placed 60.6% with 811300 um2 of cells, of which 11888 um2 spares (0.89%)

Rebuild
-------

A second clean clone of f1eb89a with an empty build folder built both revisions to GDS at the pinned eight threads, in 2.5 minutes, and its final DEF and GDS of both revisions equal the closing run's byte for byte (``make compare-builds``)::

  builds: SAME flow/final/angle_engine.def sha256 70b724bfbd21edd6
  builds: SAME flow/final/angle_engine.gds sha256 3682b27762fb19c9
  builds: SAME flow_revb/final/angle_engine.def sha256 a78745a6a7bb0f42
  builds: SAME flow_revb/final/angle_engine.gds sha256 2a48e3d572b4481b
  builds: PASS

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Revision A
     - Revision B
   * - ``views``, with the model check
     - PASS, models within 10 ps of flat timing at every corner
     - PASS, the same
   * - ``views-fault``
     - 9 of 9 view cases and the model case caught
     - the same
   * - ``check-spares``, checked and final databases
     - PASS, 39 groups, 1599 inputs on 234 tie cells
     - PASS, and no cell in the 3 blockages of the kept-free column
   * - ``check-spares-fault``
     - 4 of 4 cases caught
     - 4 of 4 cases caught
   * - floorplan check, ``check-floorplan-fault``
     - PASS, both cases caught
     - PASS, both cases caught
   * - constraint check, ``check-constraints-fault``
     - PASS, the dropped budget caught
     - PASS, the fault case runs on revision A
   * - ``scan-sim``
     - PASS, 8 chains over 4931 shift edges
     - PASS, 8 chains over 4931 shift edges
   * - ``reset-sim``, netlist and RTL
     - PASS in the runs both, core and axi
     - PASS in the runs both, core and axi
   * - ``bench-4state``
     - PASS, 12 runs
     - same RTL
   * - ``check-axi-clock``
     - PASS, 166 paths
     - PASS, 166 paths
   * - ``compare-pins``, ``compare-pins-fault``, ``compare-builds-fault``
     -
     - PASS, 287 pins, and both faults caught

Failed or unchecked
-------------------

- Nothing failed in the closing run.
- ``lock`` had nothing to compare in the closing run, as said above.
- The spare check does not read dont-touch, since its fault copies are DEF files, which do not carry it.
- The model check compares the functional models only. Shift mode and the wire bounds of ``rst_n``, ``aresetn`` and ``scan_in`` are not compared.
- Metal density was not checked, the SRAMs are black boxes in DRC and LVS, and IR drop is judged with the TopMetal1 pins as ideal supplies.
