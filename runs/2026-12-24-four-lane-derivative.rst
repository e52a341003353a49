Four-lane derivative
====================

Release 4.0 adds level ``angle_engine_4lane``: the block's RTL with ``LANES = 4`` and eight SRAMs, in an outline of its own at 140 MHz, for 560 M pairs/s. The lane count reaches the top through the define ``ANGLE_ENGINE_LANES`` of its design file (``designs/angle_engine_4lane.json``), and ``make LANES=4`` runs the stage scripts of the base block into ``build/flow_4lane`` with the values of ``flow/settings/4lane.tcl``. The plan is section Four-lane derivative of the plan, and rows 66 to 77 of the design review check it. Release 3.1's two revisions stay as released.

The release layouts are built from commit a16fe1d. The closing run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of that commit with an empty build folder, beside the lock folder so that ``lock`` was judged. It built the three layouts, then ran revision A, revision B and the derivative as three sequences side by side, and took 75 minutes. It gave ``SIGNOFF PASS`` on all five configurations, ``record`` writing ``runs/signoff.csv``:

- ``angle_engine`` and ``angle_engine_160`` (revision A): 29 checks passed each,
- ``angle_engine_revb`` and ``angle_engine_revb_160`` (revision B): 30 each,
- ``angle_engine_4lane``: 29 passed (``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge).

Of the project's own steps, 74 of 75 passed: ``signoff-a`` 24 of 24, ``signoff-b`` 25 of 25 and ``signoff-4lane`` 25 of 26. The one that failed is ``make LANES=4 clock-skew``, the derivative's register skew of 0.253 ns against its 0.25 ns target, a listed miss (section Clock skew). The three-lane final DEF, GDS, abstracts and pin orders of the closing run match all eight lines of ``release/3.1.sha256``, and the derivative's final DEF is byte for byte that of the working build.

Closing run lines::

    SIGNOFF PASS angle_engine_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS angle_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-a: 24 passed, 0 failed
    SIGNOFF PASS angle_engine_revb_160: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS angle_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-b: 25 passed, 0 failed
    SIGNOFF PASS angle_engine_4lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-4lane: step failed: make --no-print-directory LANES=4 clock-skew
    signoff-4lane: 25 passed, 1 failed

.. image:: 2026-12-24-four-lane-derivative.png
   :width: 480

Netlist and bench
-----------------

The top reads its lane count from ``ANGLE_ENGINE_LANES``, three unless the design file defines it, and synthesis, the simulator and the equivalence reference take the design file's defines. No other RTL line changed. The three-lane synthesized netlist ``build/flow/synth/angle_engine.v`` hashes to ``bba1826b5a73fb8a27f095d8a2c4afaaa598f8842be959f940d99d1133430741``, release 3.1's, in the working build, in a clean clone built by CI and in the closing run. The RTL files hash to ``a93c2aacc1ad619024e4ee27bc28ed68c158e3577ef5e27487bd9d2fe0c3233b`` (SHA-256 of the files in their listed order) against release 3.1's ``ebdd1fd0...``, the difference being the define in ``rtl/angle_engine.sv``.

At four lanes synthesis gives 46,756 cells, 10,321 of them registers, and 1,002,815 um2 of standard cells with scan registers, against 35,111 cells, 7,870 registers and 765,880 um2 (at the RTL freeze) for the base block. Four thirds of the base block's cells are 46,815.

The bench learns the lane count from ``STATUS``, and only its ``cases`` run changed: it reads the model's stream for that lane count, ``tests/cases/*.hex`` at three lanes and ``tests/cases/*_4lane.hex`` at four, and a missing stream fails by name. ``model/make_cases.py`` writes both, and ``tests/test_model.py`` holds both against the model and checks that every design file has a stream for its lane count. The three-lane stream's files are byte for byte as before, and every three-lane run gives the same log as release 3.1's apart from the simulator's time and memory lines. The bench's diff against release 3.1 (``git diff a884947 -- tb/``)::

    tb/README.rst         |  2 +-
    tb/angle_engine_tb.sv | 24 +++++++++++++++++-------
    tb/pending            |  8 ++++++--

A four-lane run given the three-lane stream fails with "stream assumes 3 lanes, the design has 4", and one with the four-lane files taken away with "reference cases for 4 lanes could not be read from tests/cases/case_sizes_4lane.hex".

Floorplan and its tries
-----------------------

The floorplan stage derives the outline from the cell area: 50% of the area free of SRAMs and halos, 1.4:1. The die is 2027.04 x 1447.74 um (2,934,646 um2, inside the locked band of 2,900,000 to 2,995,000 um2), the core 2006.88 x 1425.06 um. The four SRAM rows form two stacks whose pinless edges meet, with the pins of lanes 0 and 3 facing the outer bands and those of lanes 1 and 2 facing band 1. The floorplan check reads 51.3% utilization (rows 2,013,318 um2, keep-outs 60,238 um2, base block A 50.5% by the same measure), ratio 1.400, eight SRAMs in four rows, eight chains of 1,290 or 1,291 registers, and passes.

Each try ran the whole flow from the floorplan, since every stage reads the derivative's settings file, and was judged at the route stage's global route, which refuses to route while a gcell is over its reserve.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - Base block's settings, outline from the derivative's cell area
     - Tree stage stopped: the tree builder mixed inverters into the ``clk`` tree (1,179 ``inv_4`` among others), and the SRAM clock distribution, which taps buffer-driven nets, found no tap
   * - 2
     - Tree of buffers alone (``tree_inverters`` 0)
     - 65 tap candidates, every macro tapped. Route stage refused: 3 gcells one to three tracks over, at the east corners of the south stack's bank 0 rows beside the 50 um channel
   * - 3, 4
     - Metal4 and Metal5 reserve 5%, then Metal3 reserve 45%
     - 4 and then 8 gcells over at the same corners: the reserves moved the spots and did not remove them
   * - 5
     - Bank channel 90 um, west column 60% of the width beside the rows
     - 2 gcells over, in band 1 beside the south stack's north mouth, over the end of lane 2's bank 0 pin edge
   * - 6
     - Band 1 the height of its two lanes alone (``band_edge_weight`` 0)
     - 1 gcell over, over lane 2's bank 0 corner
   * - 7
     - Mouth density 50% in place of 30%
     - 7 gcells over; the legalizer keeps the mouth empty at either figure
   * - 8, 9
     - Metal5 reserve 5%, then Metal4 and Metal5
     - 2 and 1 gcells over, at the same band 1 spot
   * - 10, 11, 12
     - The mouth's lower density 30 um over the banks' ends (``channel_mouth_overhang``), with and without the reserves of try 9
     - The band 1 spot cleared. 2 gcells over at the clock pins of lanes 0 and 1 bank 0, vertical, capacity 5, where a TopMetal1 stripe's via stacks met the last SRAM clock repeater
   * - 13
     - TopMetal1 stripes 18.9 um east (``stripe_offset`` 32.5)
     - Global route clean, no routing violation. Setup +0.786 ns, hold +0.083 ns, register skew 0.253 ns. Kept
   * - 14 to 23
     - Register skew: the tree builder's own copies of clock gates, splitting gates whose registers span over 400, 800 or 1,200 um, evening the built tree, sizing up the late subtree's buffers, feeding long-rooted gates from a level higher
     - See section Clock skew. None kept

Tries 15 to 18 (gates split at 400 um once and repeatedly, and at 800 and 1,200 um) ran on a settings file from which an editing slip had dropped the settings of tries 6 to 13. Their skew figures (0.252 and 0.256 ns) and the band 1 overflow that came back in them are therefore not figures of this floorplan. The splits at 800 and 1,200 um were run again on the right file as tries 19 and 20; the split at 400 um was not.

At detailed placement of the kept floorplan (``make LANES=4 reports``):

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Rows
     - Share
   * - Band 0, y 1228.5 to 1436.4 um
     - 214,174 um2
     - 417,230 um2
     - 51.3%
   * - Band 1, y 518.8 to 934.6 um
     - 471,544 um2
     - 829,068 um2
     - 56.9%
   * - Band 2, y 11.3 to 224.8 um
     - 209,667 um2
     - 425,861 um2
     - 49.2%
   * - West column
     - 164,439 um2
     - 299,655 um2
     - 54.9%
   * - Bank channel
     - 20,051 um2
     - 79,308 um2
     - 25.3%
   * - East column
     - 112,086 um2
     - 198,060 um2
     - 56.6%

166 nets cross the north stack and 172 the south one. Placed timing with ideal clocks is +0.810 ns of setup in ``func``.

Congestion
~~~~~~~~~~

The route stage's global route leaves no gcell over its reserve. Its log and the global-route stage's name two gcell edges one track over the adjusted capacity with free tracks left (``GRT-9010``), west of lane 2 bank 0's mouth (review row 74), and the router finishes with no violation, as does the ECO stage. The margin is small: the tries above show that a change of the tree can bring one such gcell over its reserve, which ``tb/pending`` lists (``4lane-route-margin``).

Trees and SRAM clocks
---------------------

The tree stage moves each of the 119 clock gates to the mean of the register clock pins that it drives, builds the trees of buffers alone (1,793 buffers, ``clk`` latency 1.553 to 1.778 ns by the tree builder's estimate) and adds 20 buffers to the SRAM clock distributions. It plans every chain within the wire limit before building it (longest planned driver wire 161 um) and refuses a longer one, which ``make sram-chain-fault`` shows at a limit lowered to 100 um.

Each macro's distribution on the final layout (tree report, extracted wires at slow) and its timing (``make LANES=4 sram-timing``, setup at slow and hold at fast, ns):

.. list-table::
   :header-rows: 1

   * - Macro
     - Repeaters, pads
     - Longest wire
     - Pin slew
     - Lead
     - Read setup
     - Write setup, hold
     - Request setup, hold
   * - Lane 0, bank 0
     - 3, 0
     - 152 um
     - 0.065 ns
     - 0.347 ns
     - +1.310
     - +1.328, +0.179
     - +3.090, +0.172
   * - Lane 0, bank 1
     - 1, 1
     - 52 um
     - 0.078 ns
     - 0.333 ns
     - +1.270
     - +1.873, +0.166
     - +3.461, +0.191
   * - Lane 1, bank 0
     - 2, 0
     - 133 um
     - 0.063 ns
     - 0.334 ns
     - +1.232
     - +1.209, +0.183
     - +3.215, +0.183
   * - Lane 1, bank 1
     - 1, 1
     - 40 um
     - 0.074 ns
     - 0.319 ns
     - +1.264
     - +2.011, +0.169
     - +4.031, +0.183
   * - Lane 2, bank 0
     - 4, 0
     - 161 um
     - 0.064 ns
     - 0.379 ns
     - +1.286
     - +1.080, +0.182
     - +3.283, +0.191
   * - Lane 2, bank 1
     - 2, 0
     - 55 um
     - 0.062 ns
     - 0.310 ns
     - +1.282
     - +2.098, +0.173
     - +4.445, +0.182
   * - Lane 3, bank 0
     - 2, 0
     - 130 um
     - 0.063 ns
     - 0.358 ns
     - +1.284
     - +1.425, +0.170
     - +2.156, +0.175
   * - Lane 3, bank 1
     - 2, 1
     - 102 um
     - 0.075 ns
     - 0.294 ns
     - +1.236
     - +1.546, +0.170
     - +4.265, +0.186

Both clock pins of every macro see 0.062 to 0.078 ns at slow against 0.15 ns, hang on one net and arrive together, and no distribution wire is over 161 um against 300 um. ``make LANES=4 sram-clocks``::

    sram-clocks: PASS within 0.150 ns of slew at 16 pins, 300 um on 20 nets, 0.010 ns of spread at 8 macros

Clock skew
~~~~~~~~~~

``make LANES=4 clock-skew`` on the final layout (flow timing with extracted wires at slow) reads 0.253 ns over 10,220 register clock pins, and fails against the derivative's limit of 0.25 ns::

    registers 10220 (SRAM clock pins left out), earliest 1.659 ns, latest 1.912 ns, spread 0.253 ns
    clock-skew: FAIL spread 0.253 ns against a limit of 0.250 ns, g_lane[2].u_lane.u_histogram_update.clearing$_DFFE_PP1P_/CLK to g_lane[1].u_lane.u_track_sets.g_set[1].id_q[5]$_DFF_P_/CLK

The latest 64 registers are those of lane 1's ``g_set[1]``, behind its clock gate ``u_gate_beat0``. They feed the whole of lane 1's pipeline and span x 124 to 1845 um, so their gate, moved to their mean, drives its subtree's root buffer, which drives 1,592 um of wire (``clknet_0__000559_``). Without these 64 the spread is 0.212 ns. Moving the gates beside their sinks brought the 0.41 ns of release 3.1's revision A pattern down to this one subtree. Sign-off's own figure (``clock_skew_ns``) is 0.254 ns, from ``g_lane[2].u_lane.u_histogram_update.clearing`` at 1.714 ns to ``g_lane[1].u_lane.u_track_sets.g_set[1].yc_q[5]`` at 1.968 ns at slow.

.. list-table::
   :header-rows: 1

   * - Try
     - Change at the tree stage
     - Register skew at slow
   * - 13
     - Gates beside their sinks
     - 0.253 ns, kept
   * - 14
     - The tree builder allowed to copy integrated clock gates
     - It made no copy: the same layout byte for byte
   * - 19
     - Gates whose registers span over 800 um split at the median, and the parts again (38 copies)
     - Route stage refused: one gcell over at a macro's clock pins
   * - 20
     - The same at 1,200 um (15 copies)
     - 0.225 ns, routed clean, setup +0.674 ns, hold +0.084 ns. The equivalence proof of the final netlist against the RTL ended undecided after 1,557 s, and again with clock gates taken as enables. Not kept
   * - 21
     - No split; the built tree evened out by the layout tool towards 0.18 ns, judged by skew
     - 0.258 ns
   * - 22
     - No split; the buffers between the latest registers and their gate sized up a step at the tree stage
     - 0.267 ns: the placement estimate there saw a spread of 0.141 ns, and the larger input loaded the long wire
   * - 23
     - No split; each gate whose root net spans over 1,000 um fed from the net ahead of its buffer (19 gates)
     - 0.324 ns

The target stays missed by 3 ps in the flow's figure. The split met it but cost the proof of the final netlist, which we hold to be worth more than 3 ps of skew at an edge the tree builder balanced as a whole. ``tb/pending`` lists it (``4lane-skew``), and the split and the later tries were taken out of the tree stage again. Register clock-pin slew stays far inside its limit (see Timing).

Timing
------

Sign-off's figures of the closing run (``angle_engine_4lane``, extracted wires, 5% OCV, uncertainty 0.21 ns for setup and 50 ps for hold):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow (1.08 V, 125 C)
     - Typical
     - Fast (1.32 V, -40 C)
   * - Setup, ``func``
     - +0.784 ns
     - +1.344 ns
     - +1.648 ns
   * - Setup, ``shift``
     - +1.347 ns
     - +3.636 ns
     - +4.954 ns
   * - Hold, ``func`` and ``shift``
     - +0.301 ns
     - +0.165 ns
     - +0.081 ns

Every port budget is met (``slack`` 39 of 39 items), with a port-register skew of 0.122 ns at slow, and the worst register clock-pin slew is 62.5 ps (``clock_slew_ps``) against 150 ps at typical. The targets were setup of at least 0.10 ns at slow in both modes and hold of at least 0.05 ns at fast.

Worst setup path of each class at slow and hold at fast (``make LANES=4 timing-classes``, flow timing with extracted wires, final layout):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at slow
     - Endpoints
   * - ``time_gate``
     - +0.786 ns
     - 1,299
   * - ``angle``
     - +0.804 ns
     - 5,479
   * - ``hit_port``
     - +0.814 ns
     - 106
   * - ``counters``
     - +0.961 ns
     - 1,909
   * - ``peak_finder``
     - +0.968 ns
     - 4,236
   * - ``hit_broadcast``
     - +0.987 ns
     - 333
   * - ``update_write``
     - +1.080 ns
     - 336
   * - ``hit_out``
     - +1.104 ns
     - 1
   * - ``register_file``
     - +1.169 ns
     - 207
   * - ``sram_read``
     - +1.232 ns
     - 256
   * - ``update_loop``
     - +1.265 ns
     - 1,928
   * - ``track_port``
     - +1.336 ns
     - 81
   * - ``other``
     - +1.396 ns
     - 6,091
   * - ``result_in``
     - +1.496 ns
     - 16
   * - ``read_request``
     - +2.156 ns
     - 80
   * - ``track_out``
     - +2.249 ns
     - 1
   * - ``result_port``
     - +3.298 ns
     - 34
   * - ``axi``
     - +5.100 ns
     - 62
   * - ``axi_out``
     - +6.070 ns
     - 37

The worst path is a time-gate stage of a lane at +0.786 ns, well above the plan's 0.10 ns; the hit broadcast into the lanes keeps +0.987 ns, as the plan's budget expected (about +1.0 ns). Hold at fast is +0.083 ns in the flow after the ECO stage's repair, which took it from +0.067 ns.

IR, power and area
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Four thirds of release 3.1's revision A at 140 MHz
   * - Power on the bench workload at typical
     - 57.15 mW
     - 60.24 mW (45.18 mW)
   * - Static IR drop, worst rail
     - 0.07% (0.83 mV)
     - against 3%
   * - Standard-cell area
     - 1,113,200 um2
     - 1,125,299 um2 (843,974 um2)
   * - Synthesized cells
     - 46,748
     - 46,807 (35,105)
   * - Placed cells
     - 58,605
     - 58,779 (44,084)

Of the power, 14.03 mW is the clock network, 32.08 mW the registers, 3.53 mW combinational logic, 7.51 mW the eight SRAMs and 15 uW leakage (``runs/power/four-lane-derivative.rst``). The derivative stays 5% under four thirds of the base block, because the track input, the AXI slave, the resets and the counters do not grow with the lanes. The placed cells stay within the locked 64,000 and 0.3% under four thirds of the base block's. Throughput is 1.000 pairs per lane per cycle in every bench run, same-bin and sustained runs included, which is 560 M pairs/s at 140 MHz. DRC has no marker and LVS is clean, with no waiver, and antennas are clean.

Views
-----

``make LANES=4 views`` writes the GDS, abstract, netlist, SPEF and Liberty at three corners, the SDC of ``func`` and ``shift`` and the pin order into ``build/views_4lane``, and its check passes. Each timing model agrees with flat timing of the final netlist within 2.6 ps on every port at every corner (worst: slow, setup of ``s_axi_wvalid`` against ``aclk``), with the clock ports at the chip's tree edge, against 10 ps with 3 ps to spare. Clock insertion at the registers is 1.257 to 1.730 ns (``clk``) and 1.692 to 1.718 ns (``aclk``) at slow. The integration notes give the outline, pins and insertion at every corner (section Four-lane derivative).

The derivative's function checks outside sign-off all pass on the final netlist: ``make LANES=4 equiv`` (the final netlist against the RTL at four lanes), ``scan-sim`` (eight chains of 1,290 or 1,291 registers, 6,466 shift edges, no mismatch), ``reset-sim``, ``bench-4state`` (all twelve runs in the four-state simulator from X), ``check-axi-clock`` (166 paths), ``check-spares`` (41 groups, 656 spares, reach 354 um) and ``ci-flow``.

Release runs
------------

After the closing run, ``signoff run signoff/NAME.toml --release`` in the closing clone, each into a folder of its own, gave ``SIGNOFF PASS`` on all five configurations, with ``lock`` (3 of 3) and ``record`` (18 figures against the closing run's rows) passing in each::

  SIGNOFF PASS angle_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS angle_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS angle_engine_revb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS angle_engine_revb_160: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS angle_engine_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two of the first release runs were ended by the machine's out-of-memory killer (exit 137), when five release runs and two release builds ran at once; those two were run again alone and passed as above. No result of a killed run is used.

``release/4.0.sha256`` holds the closing run's checksums of the three-lane final DEF, GDS, abstracts and pin orders of both revisions and of the derivative's final DEF, GDS, abstract and pin order (12 lines). ``make release RELEASE=4.0`` builds commit a16fe1d in a tree of its own and matched all 12 (1,681 s). ``make release RELEASE=3.1``, run from a fresh tree after the derivative's changes, matched all eight of ``release/3.1.sha256`` (1,375 s).

CI
--

``.ci/run`` on a clean clone of commit ed61f5e with an empty HOME passed in 562 s. The base block's 14 steps and the derivative's five ran side by side; the derivative's are the sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``, the flow through global placement with the floorplan check, ``check-spares``, equivalence of the placed netlist and the early sign-off, and all five passed.

After the release
-----------------

These runs were made after the release runs, on the closing run's final layouts in the closing clone, with the Makefile of the later commits (no stage, setting or constraint changed):

- ``make LANES=4 views-fault``: the view check failed as expected on 9 of 9 faulty copies of the derivative's views, and the model check on its one case (1 of 1, 106.0 ps apart at slow). The case ``views_input_delay_changed`` had first changed nothing in the derivative's SDC, since it matched the 160 MHz budget of ``track_data[5]`` (2.81 ns) alone; it now sets that delay to 7.0 ns, and fails as expected at both grades of both revisions and at four lanes (``make views-fault`` with ``GRADE=140`` and ``REVISION=b GRADE=140`` on the clean clone below, 9 of 9 and 1 of 1 each, without a rebuild).
- ``make LANES=4 sram-chain-fault``: the tree stage refused eight chain drivers of five macros under the lowered 100 um limit (106.9 to 155.3 um of planned wire), lane 2 bank 0 among them, and stopped.
- ``make LANES=4 power-low`` and ``make GRADE=140 power-low``: on the low-occupancy run (``+test=short``, windows of 1 to 255 hits) the derivative draws 37.66 mW at typical, against four thirds of revision A's 29.50 mW at 140 MHz (39.34 mW), 4.3% under (``runs/power/four-lane-derivative-low.rst`` and ``runs/power/release-4.0-a-140-low.rst``).

The first ``make GRADE=140 views-fault`` of revision A rebuilt its layout from synthesis, and the log of the closing run shows the same: its sequence for revision A rebuilt the 160 MHz layout from synthesis twice, at the 140 MHz steps. The stage stamps of the base block held the 140 MHz grade file, which its layout does not read, so every change of grade rewrote them. The rebuilt layouts were byte for byte the same, since the closing run's three-lane outputs matched ``release/3.1.sha256``, so no result changed, but revision B's sequence, which starts from revision A's detailed placement, ran beside a rebuild of it. The stamps now hold the grade file at four lanes only, which leaves every stamp of the 160 MHz and four-lane layouts as it was. ``FLOW_FAULT_CASE`` is no longer passed to the stages from the environment (``unexport``), so only ``sram-chain-fault`` reaches the tree stage with a fault case; run with it exported, a recipe saw an empty value.

A second ``make signoff`` (without ``--record``) on a clean clone of commit 2126637, which holds these Makefile changes, beside the lock folder, took 73 minutes and gave ``SIGNOFF PASS`` on all five configurations (30, 30, 31, 31 and 30 passed). Its project steps: ``signoff-a`` 24 of 24, ``signoff-b`` 25 of 25 and ``signoff-4lane`` 28 of 29, the one failure again ``make LANES=4 clock-skew`` at 0.253 ns. No step of the three sequences ran synthesis or a layout stage. Its twelve outputs matched all twelve lines of ``release/4.0.sha256``, and every sign-off figure line of its three sequences equals the closing run's; the one line more is the derivative's low-occupancy run, 37.663 mW.

Open and unchecked
------------------

- The register clock skew misses its 0.25 ns target by a few picoseconds (section Clock skew), and ``make LANES=4 clock-skew`` fails on it as a listed miss.
- The route stage's global route is clean by one track at a few gcells over the SRAM pin edges.
- ``compare-views`` is not run on the derivative, which has no earlier release to compare with.
- The derivative's views were not read into a chip top, and its pins differ in place from the base block's.
- Four tries of the skew ran on a settings file that lacked the floorplan's later settings; they are marked above, and two of them were run again.
- The design review rows were written on the first routed layout, whose figures differ from the final one by the skew tries that were taken out again; the final layout is that of try 13.
