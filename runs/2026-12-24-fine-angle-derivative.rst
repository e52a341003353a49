Fine-angle derivative
=====================

Release 5.0 adds level ``angle_engine_fine``, the three-lane block with 128 angle bins by 16 residual bins a lane and one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` a bank, at 140 MHz in an outline of its own (``make BINS=128``, ``build/flow_fine``). The plan is its section Fine-angle derivative, and rows 88 to 100 of the design review check it. The six configurations of release 4.1 keep their layouts byte for byte, and the three-lane and four-lane synthesized netlists stay the released ones.

The release layouts are built from commit 4540dd7. The closing run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of that commit with an empty build folder, beside the lock folder so that ``lock`` was judged. It built the five layouts, then ran the five sequences side by side, with the whole sign-off runs in three slots by weight, and took 141 minutes, with the release runs sharing its slots. It gave ``SIGNOFF PASS`` on all seven configurations, ``record`` writing the derivative's rows into ``runs/signoff.csv``. Of the project's own steps, 121 of 122 passed: ``signoff-a`` 24 of 24, ``signoff-b`` 25 of 25, ``signoff-4lane`` 28 of 29, ``signoff-4lane-b`` 22 of 22 and ``signoff-fine`` 22 of 22. The one that failed is ``make LANES=4 clock-skew``, the four-lane revision A's listed miss (``4lane-skew``), so ``make signoff`` ends in an error as in release 4.1. The sixteen outputs of release 4.1 match all sixteen lines of ``release/4.1.sha256``, and ``release/5.0.sha256`` records them with the derivative's four.

An earlier closing run of commit aa4cec0 signed the derivative off with the skew of try 3 (0.2675 ns by sign-off) and was stopped, before the other configurations had finished, to take try 6 (section Size and floorplan).

Closing run lines::

    SIGNOFF PASS angle_engine_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS angle_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-a: 24 passed, 0 failed
    SIGNOFF PASS angle_engine_revb_160: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS angle_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-b: 25 passed, 0 failed
    SIGNOFF PASS angle_engine_4lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-4lane: step failed: make --no-print-directory LANES=4 clock-skew
    signoff-4lane: 28 passed, 1 failed
    SIGNOFF PASS angle_engine_4lane_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-4lane-b: 22 passed, 0 failed
    SIGNOFF PASS angle_engine_fine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.15147 hold_slack_ns=0.080433 ... power_mw=45.225 ...
    signoff-fine: 22 passed, 0 failed

.. image:: 2026-12-24-fine-angle-derivative.png
   :width: 480

RTL, netlists and bench
-----------------------

The top takes ``BINS`` from the define ``ANGLE_ENGINE_BINS`` of the design file, 64 unless it is given, and passes it to the lane units and the register file. The define selects the wrapper ``sram_2p_512x32`` by module name, so instance names, and with them the released netlists, stay. Synthesis of the three-lane and four-lane configurations from this RTL gives ``bba1826b...`` and ``dc678821...``, byte for byte release 4.1's, in the working build, in CI's clean clone and in the closing run (``make check-netlists``). ``make check-netlists-fault`` fails the check on a copy of the three-lane netlist with one instance renamed and names that netlist alone.

The bench learns the bin count from ``STATUS`` bit 16. Its twelve runs on the derivative pass in sign-off and in the four-state simulator (``make BINS=128 bench-4state``), in 14 to 16 seconds together:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``pairs_per_lane_cycle``, windows of 512 to 1,024 hits with same-bin and same-word runs
     - 1.000, 420 M pairs/s at 140 MHz
     - ``test=workload``
   * - ``pairs_per_lane_cycle_256``, back-to-back 256-hit windows, recorded
     - 0.500
     - ``test=workload``, second part
   * - Cycles a window for windows of 10, 100, 511 and 1 hits
     - 512
     - ``test=short``
   * - Largest result latency
     - 1,058 cycles, against the bound of 1,150
     - ``test=short``
   * - Near-miss word addresses, bits 0 to 8, one to three cycles apart
     - every result as the model
     - ``test=near_miss``

``make forward-compare-fault`` runs ``near_miss`` on a copy of the RTL whose forward compares keep bits 7:0 only: the unchanged RTL passes, and the copy fails at window 0, lane 0, beat 0 (``got 025800b2, expected 025804b2``). Coverage reaches 98.2% of lines and 96.5% of branches, and the mutants 96.7% over all modules and 95.0% in control logic (sign-off's ``coverage`` and ``mutants`` groups). The three-lane and four-lane bench logs of all twelve runs are the same before and after the bench's change, timing lines aside, and their coverage figures, uncovered lists and mutant verdicts are the same with the old and the new bench on the same RTL.

Bench against release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``git diff --stat 29c97f9 4540dd7`` over the bench, its model package, the SRAM model, the register access bench, the model and the project's own simulations::

     model/angle_model.py         |  37 +++---
     model/make_cases.py          | 145 ++++++++++++--------
     tb/angle_engine_model_pkg.sv |  23 ++--
     tb/angle_engine_tb.sv        | 305 +++++++++++++++++++++++++++++++++----------
     tb/register_access_tb.sv     |  30 +++++
     tb/sram_model.sv             | 141 ++++++++++++++++++++
     tests/fine.mk                |  30 +++++
     tests/reset_x_tb.sv          |  15 ++-
     tests/test_model.py          | 107 +++++++++++++--

The bench's changes take the bin count from ``STATUS`` bit 16 in place of the constant 64 (histogram size, neighbors, random bins, the bank clear and window period as ``bank_words()``, the latency limit), decode the derivative's result word through the model package, select the ``_fine`` case files, and add the derivative's workload second part, the measured latency and the run ``near_miss``. The SRAM model gains the 512-word macro below the 256-word one, which has no line changed. The released case streams and ``tb/status_gap_check.sv`` are unchanged.

Size and floorplan
------------------

Synthesis gives 35,428 standard cells and 6 SRAMs (base block 35,105), 7,933 registers (7,870) and 768,072 um2 of standard cells with scan registers (761,453 um2). The floorplan stage's outline from that area at 50% and 1.4:1 is 1899.84 x 1357.02 um (2,578,121 um2, in the locked band of 2,500,000 to 2,620,000 um2), with a core of 1879.68 x 1334.34 um. The three rows of two take 51.7% of the core height. The floorplan check reads 51.2% utilization and passes.

Every try was judged at the tree stage, the global route and the routed timing, each a full run from the floorplan of about three minutes.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - The base block's floorplan with the derivative's outline and ``west_share`` 0.55, gates beside their sinks, buffer-only trees, lead 0.70 ns
     - Global route after the trees clean (20.8% of resources used), route clean. Flow setup +0.102 ns, hold +0.079 ns; sign-off timing setup +0.153 ns, hold +0.081 ns. Register skew 0.269 ns by the flow, from the four registers of ``u_register_file.g_counter[14]`` behind their gate (1.681 ns) to the track port (1.950 ns)
   * - 2
     - Try 1 and the tree builder's skew limit at 0.10 ns
     - Tree stage refused: no tap for lane 0 bank 1
   * - 3
     - Try 1 and ``gate_early_limit`` 0.08 ns: a gate whose earliest register leads the mean by more than that gets buffers ahead of its clock pin
     - One buffer ahead of ``g_counter[14].u_gate_low``. Route clean. Flow skew 0.240 ns, sign-off's ``clock_skew_ns`` 0.2675 ns; sign-off setup +0.151 ns, hold +0.080 ns; DRC 0, LVS clean. Kept
   * - 4
     - Try 3, the builder's limit at 0.10 ns and a lead of 0.60 ns
     - Lane 0 bank 1 tapped the root net through six repeaters over 986 um, a lead of about 0.40 ns. Route stage refused: two gcells over
   * - 5
     - Try 3 with ``gate_early_limit`` 0.04 ns
     - Ten gates delayed; flow skew 0.267 ns, from lane 2's ``clear_address[3]`` to lane 1's angle pipeline, which the delay made the latest. Not kept
   * - 6
     - Try 3 and ``eco_skew_limit`` 0.22 ns: the ECO stage grows the slowest buffer stage on the path to the latest register and puts a buffer ahead of the earliest register's clock gate, on the extracted wires
     - In one round ``clkbuf_5_5_0_clk`` became a ``sg13g2_buf_8`` (a stage of 0.262 ns on the track port's branch) and lane 2's peak finder gate got one ``sg13g2_buf_2`` ahead of its clock pin. Late spread by the flow 0.252 to 0.175 ns. Flow skew 0.166 ns, sign-off's register arrivals 1.797 to 1.974 ns (0.177 ns); sign-off setup +0.151 ns, hold +0.080 ns, as in try 3. Kept

Tries 1 to 4 ran in the repository's build folder and try 5 in a clone of commit e53cb8e with its own build folder. The build folder was restored to try 3 from a copy after try 4. Try 6 ran in the repository's build folder from a copy of try 3's layout as the first closing run of commit aa4cec0 had built it, with a whole sign-off run into a folder of its own.

Congestion and wall crossings
-----------------------------

.. list-table::
   :header-rows: 1

   * - Region (detailed placement)
     - Derivative
     - Base block
   * - Band 0, lane 0
     - 52.4%
     - 51.7%
   * - Band 1, lanes 1 and 2
     - 56.3%
     - 55.8%
   * - Band 2
     - 26.6%
     - 20.3%
   * - West column
     - 53.2% (241.8 um wide)
     - 48.3% (109.7 um)
   * - Bank channel
     - 21.5%
     - 29.7%
   * - East column
     - 55.1% (196.9 um)
     - 56.2% (167.1 um)
   * - Nets across rows 0 and 1
     - 121 (wall 449.5 um)
     - 185 (wall 283.9 um)
   * - Nets across row 2
     - 64
     - 102

Each wall of two rows is 165.6 um taller than the base block's. Fewer nets cross them, because the wider columns carry part of each lane round the rows' ends. The global route after the trees has no gcell over its reserve, and the route stage's global route none either.

Timing by class
---------------

Flow timing of the closing run's final layout with extracted wires (``make BINS=128 timing-classes``), setup at slow and hold at fast, ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup
     - Hold
   * - SRAM read
     - +0.155
     - +1.925
   * - Write side
     - +0.923
     - +0.156
   * - Read request
     - +1.854
     - +0.173
   * - Update loop
     - +1.020
     - +0.117
   * - Hit port in, broadcast
     - +0.285, +0.268
     - +0.104, +0.122
   * - Angle pipeline, time gate
     - +0.324, +0.122
     - +0.120, +0.116
   * - Track port in, result port out
     - +1.036, +3.100
     - +0.091, +0.175
   * - Register file, counters, peak finder
     - +1.115, +0.549, +0.828
     - +0.127, +0.129, +0.116
   * - AXI in and out
     - +5.382, +5.982
     - +0.080, +0.159

The worst setup is a time gate stage (+0.122 ns) and the worst SRAM read is lane 0 bank 0's (+0.155 ns, 6.985 ns of clock to ``B_DOUT`` from a clock at 1.330 ns). Sign-off reads +0.151 ns of setup in ``func`` and +1.545 ns in ``shift`` at slow, and +0.080 ns of hold at fast in both modes. Every port budget is met, with a port-register skew of 0.097 ns at slow (0.166 ns before the ECO stage's skew step). The track port gained 0.045 ns of setup and lost 0.024 ns of hold from its earlier clock, and the hit port gained 0.045 ns of setup.

SRAM read and leads
-------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Tap
     - Lead (ns)
     - Read
     - Write side
     - Read request
     - Pin slew (ns)
   * - Lane 0, bank 0
     - ``clknet_2_1__f_clk``, 3 repeaters
     - 0.545
     - +0.155
     - +1.063
     - +1.854
     - 0.067
   * - Lane 0, bank 1
     - ``clknet_3_4__f_clk``, 1 repeater
     - 0.761
     - +0.401
     - +1.456
     - +3.099
     - 0.067
   * - Lane 1, bank 0
     - ``clknet_leaf_0_clk``, 1 repeater, 2 pads
     - 0.709
     - +0.306
     - +1.237
     - +2.891
     - 0.076
   * - Lane 1, bank 1
     - ``clknet_1_0__f_clk``, 3 repeaters
     - 0.741
     - +0.349
     - +1.184
     - +3.840
     - 0.062
   * - Lane 2, bank 0
     - ``clknet_1_0__f_clk``, 2 repeaters, 1 pad
     - 0.730
     - +0.333
     - +0.967
     - +2.763
     - 0.075
   * - Lane 2, bank 1
     - ``clknet_0_clk``, 4 repeaters
     - 0.770
     - +0.346
     - +0.923
     - +3.138
     - 0.065

Setup at slow in ns (``make BINS=128 sram-timing`` in the closing run). Hold at fast keeps +0.156 ns or more on the write side, +0.173 ns on the request and +1.925 ns on the read. The pin slews are those of try 3, whose SRAM clock nets the ECO stage did not change. ``make BINS=128 sram-clocks`` passes: every pin within 0.15 ns at slow, no distribution wire over 206 um against 300 um, and each macro's two pins together.

Trees and skew
--------------

The routed tree of try 3 spread the register clock pins over 0.240 ns at slow by ``make BINS=128 clock-skew`` and over 0.2675 ns by sign-off's ``clock_skew_ns``, which takes later arrivals than the flow's midpoint of early and late. Both measures ran from lane 2's ``u_peak_finder.p1_word[31]`` (1.724 and 1.764 ns) to ``u_track_input.track_beat[31]`` (1.964 and 2.032 ns). The track port's registers hang at the end of the tree's longest branch, four upper nets of 513 to 1,142 um of wire, and one stage of it is a ``sg13g2_buf_4`` that takes 0.262 ns to drive 514 um. Lane 2's peak finder hangs from its clock gate on a short branch.

The ECO stage of try 6 made that stage a ``sg13g2_buf_8`` and put one ``sg13g2_buf_2`` ahead of the peak finder's gate, which moved its 269 registers about 0.1 ns later and the track port's about 0.1 ns earlier. From the ECO log::

    eco: skew round 0, late arrivals 1.810 to 2.062 ns, spread 0.252 ns, from clkbuf_leaf_8__00417_ to clkbuf_leaf_105_clk
    eco: clkbuf_5_5_0_clk to sg13g2_buf_8, a stage of 0.262 ns on the path to the latest register
    eco: skew round 1, late arrivals 1.843 to 2.018 ns, spread 0.175 ns, from clkbuf_leaf_115_clk to clkbuf_leaf_67__00452_

.. list-table::
   :header-rows: 1

   * - Register clock pins at slow, 7,832
     - Try 3 (aa4cec0)
     - Try 6 (4540dd7)
   * - ``make BINS=128 clock-skew``, midpoint arrivals
     - 0.240 ns
     - 0.166 ns, from lane 2's ``clear_address[3]`` (1.755 ns) to lane 0's ``stage_tag[8]`` (1.922 ns)
   * - Sign-off's ``clock_skew_ns``, late arrivals
     - 0.2675 ns
     - 0.1768 ns, from lane 2's ``t2_residual[6]`` (1.797 ns) to ``u_register_file.g_counter[11].low_q[2]`` (1.974 ns)
   * - Sign-off's ``port_skew_ns``
     - 0.166 ns
     - 0.097 ns
   * - Register clock-pin slew at typical
     - 88.5 ps
     - 88.5 ps
   * - Worst setup at slow, hold at fast (sign-off)
     - +0.151 ns, +0.080 ns
     - +0.151 ns, +0.080 ns

The target of 0.25 ns is met by both measures, and the row ``fine-skew`` leaves ``tb/pending``. A review of the step showed cases in which it could widen the spread or end above its limit without failing, and two marks in this layout: its log names the inserted buffer by the base name (the instance is ``..._skew_010719``), and the grown buffer stands 22.7 um from its routed place, beyond the stage's 20 um. ``tb/pending`` lists them (``eco-skew-step``).

IR, power and area
------------------

Sign-off reads a static drop of 0.078% (0.934 mV) on the worse rail, against 3% and the plan's estimate of about 0.09%. Power on the bench workload at typical is 45.22 mW against the base block's 45.18 mW: 10.37 mW of clock network, 22.99 mW of registers, 2.35 mW of combinational logic, 9.51 mW in the six SRAMs and 12 uW of leakage. The tables by class and unit are ``runs/power/fine-angle-derivative.rst`` and, for the short-window run, ``runs/power/fine-angle-derivative-low.rst``.

The final layout holds 44,210 placed cells against the plan's estimate of about 44,600 and the limit of 64,000, from 35,428 synthesized cells, with 846,439 um2 of cells and 903,901 um2 of SRAMs. Wire is 2,307,460 um, with no router violation. DRC has no marker, LVS is clean with no waiver, and antennas are clean.

Views
-----

``make BINS=128 views`` writes the GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC by mode and the pin order into ``build/views_fine`` and checks them. Each timing model is within 3.0 ps of flat timing on every port at every corner (the worst, setup of ``track_valid`` at typical), against 10 ps. ``views-fault`` and ``model-fault`` fail every fault case as expected. Clock insertion at slow is 0.965 to 1.840 ns for ``clk`` and 1.783 to 1.799 ns for ``aclk``.

Function of the final netlist
-----------------------------

``make BINS=128 equiv`` proves the final netlist equal to the RTL, ``scan-sim`` passes every pattern on all eight chains (992 or 991 registers each), ``reset-sim`` passes on the netlist and the RTL with the wait stretched to the 512-cycle clear, ``bench-4state`` passes all twelve runs, and ``check-axi-clock`` finds every ``s_axi_`` path on ``aclk`` registers. ``check-spares`` passes with 39 groups and 624 free spares.

Release runs
------------

After each configuration's closing sign-off, ``signoff run signoff/NAME.toml --release`` in the closing clone, each into a folder of its own and in the same three slots by weight, gave ``SIGNOFF PASS`` on all seven configurations, with ``lock`` (3 of 3) and ``record`` (18 of 18, the derivative 20 of 20) passing in each::

    SIGNOFF PASS angle_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS angle_engine_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS angle_engine_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS angle_engine_revb_160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS angle_engine_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS angle_engine_4lane_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS angle_engine_fine: 30 passed; not applicable: frozen, rebuilt, levels, faults

No run was killed for memory. The four-lane revision A's release run waited 80 minutes for two free slots, since runs of weight one kept taking single slots as they came free, which ``scripts/slot.sh`` does not prevent. ``make release RELEASE=5.0``, built from commit 4540dd7 in its own tree, matched all twenty lines of ``release/5.0.sha256`` and both released netlists, and ``make release RELEASE=4.1`` all sixteen of ``release/4.1.sha256``.

After the release
-----------------

Commit 341822a mends rows 101 to 104 of the design review in the ECO stage's skew step: each round is measured and undone if the spread did not shrink, buffers on the earliest register's path are left out at the late end, a tree without arrivals stops the stage, the final spread is printed against the limit, and the log names the inserted instance. ``make gds views`` of all five layouts in the repository's build folder then matched all twenty lines of ``release/5.0.sha256``, and the derivative's ECO log reads::

    eco: skew round 1, late arrivals 1.843 to 2.018 ns, spread 0.175 ns, from clkbuf_leaf_115_clk to clkbuf_leaf_67__00452_
    eco: skew spread 0.175 ns against a limit of 0.220 ns, within it

On a scratch copy of the flow with the size list reversed, the late end made ``clkbuf_5_5_0_clk`` a ``sg13g2_buf_2``, the round widened the spread to 0.338 ns and was undone, and the stage ended at 0.252 ns, above the limit. That copy is not part of the repository.

``.ci/run`` passed from a clean clone of commit ce3bc8c with an empty HOME in 9 minutes 13 seconds, and from one of commit cc06be2 in 8 minutes 36 seconds: ``ci`` 14 passed, ``ci-4lane`` 9 passed, ``ci-fine`` 5 passed, and ``make check-netlists`` passed on both released netlists.

Open
----

- The ECO stage's skew step moved the grown buffer 22.7 um, beyond the stage's 20 um, and fails nothing if it ends above its limit (``eco-skew-step``, design review rows 101 to 105).
- Lane 0 bank 0's lead of 0.545 ns against the aim of 0.70 ns (``fine-lead``); its read keeps +0.155 ns.
- The power checks and their mutants run on the base block alone (``fine-power-checks``), and ``compare-views`` has no earlier release of the derivative (``fine-compare-views``).
- The window period of max(N, 512) is the design's (``fine-period``).
