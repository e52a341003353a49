Angle engine chip integration
=============================

The angle engine is a flat, routed block in IHP SG13G2, laid out in two outlines from one synthesized netlist. Its signals are routed on Metal1 to Metal5 and its supplies reach TopMetal1. TopMetal2 belongs to the chip, which crosses the block there and feeds the block's supplies from there. These notes give what the chip needs to place, connect, power and time either revision.

Outlines
--------

Both outlines have their origin at the south-west corner and the same height. Revision B is revision A without a strip of 123.84 um (258 sites) along the east edge. The strip is a tenth of revision A's free area over the core height, and it holds only standard cells and the east pins in revision A, so every SRAM and halo keeps its place.

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
     - Die area
     - Utilization
   * - A
     - 1772.64 x 1266.30
     - 1752.48 x 1243.62
     - 2.245 mm2
     - 50.5%
   * - B
     - 1648.80 x 1266.30
     - 1628.64 x 1243.62
     - 2.088 mm2
     - 57.2%

Utilization is the synthesized cell area with scan registers over the rows less the keep-outs, as the plan defines it in its Floorplan section.

A chip floorplan that reserves revision A's outline takes revision B in the same place without moving a north, south or west connection. Only the east connections move, by 123.84 um.

Pins
----

Every signal pin is a rectangle at the die edge, 1.00 um deep into the die and 0.26 um wide. Its edge and order are set by ``flow/pin_order.txt``, which lists west and east pins from south to north, north and south pins from west to east, and the bits of a bus in the order written. Positions below are pin centres along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch
     - First and last pin
   * - West
     - ``hit_*``
     - 51
     - Metal3
     - 2.10 um
     - ``hit_ready`` at y = 580.86 um, ``hit_data[47]`` at y = 685.86 um
   * - North
     - ``track_*``
     - 67
     - Metal2
     - 1.92 um
     - ``track_ready`` at x = 794.40 um, ``track_data[63]`` at x = 921.12 um
   * - South
     - ``s_axi_*``, ``aresetn``, ``aclk``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 134
     - Metal2
     - 1.92 um
     - ``s_axi_awaddr[0]`` at x = 20.16 um, ``scan_out[7]`` at x = 275.52 um
   * - East
     - ``result_*``
     - 35
     - Metal3
     - 2.10 um, snapped to the track grid (1.68 to 2.52 um)
     - ``result_ready`` at y = 597.66 um, ``result_data[31]`` at y = 668.64 um

West, north and south pins keep their positions and layers exactly in revision B. The east pins keep their order and layer on the new east edge, at x = 1648.80 um instead of 1772.64 um. They also keep their heights, because revision B's derivation moves each east pin west with the edge and nothing else, but only their order is promised. ``make compare-pins`` holds revision B's final pins to revision A's by these rules, and the frozen check of revision B holds every pin's edge and order (run record "Closure of both revisions").

Supplies
--------

VDD and VSS are vertical TopMetal1 stripes, 2.2 um wide, with the stripes of each net every 75.6 um. The left edges of the VSS stripes lie at x = 22.58 + 75.6 k um and those of the VDD stripes at x = 60.38 + 75.6 k um, and they run from y = 10.7 um to 1255.6 um. Revision A has 24 VSS and 23 VDD stripes. Revision B loses the stripes of the strip and has 22 and 21. The abstract also lists two short VDD shapes beside the SRAM rows, at x = 843.96 um in revision A and at x = 1616.88 um in revision B, from y = 37.2 to 197.2 um and from 687.3 to 983.4 um (the views of the closing runs of releases 1.0 and 1.1). The block has no other supply pins.

The chip's TopMetal2 grid runs across the block and connects to every stripe of both nets through TopVia2. The block's IR-drop figures were computed with every TopMetal1 pin shape held as an ideal supply, so they hold only where each stripe is fed. The drop of the chip's own grid, from its pads down to these pins, comes on top of the block's figures, and the chip's budget must cover it. Sign-off limits the block to 3% per rail from its pins inward.

Metal fill and density
----------------------

The block's GDS holds filler cells but no metal fill, and its density rules were never run. Fill on every layer of the block, and the density check over it, are left to the chip. The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole die, so the chip's fill must be drawn from the merged GDS, not from the abstract.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 6.25 ns (160 MHz) or 7.142 ns (140 MHz), by speed grade
     - Hit, track and result ports, and the core
   * - ``aclk``
     - 12.5 ns (80 MHz) or 14.284 ns (70 MHz), by speed grade
     - AXI4-Lite slave

``aclk`` is divided by two from the source of ``clk`` outside the block, and every rising edge of ``aclk`` must be aligned at the pins with a rising edge of ``clk``. The two clocks are timed together as one family, and register values pass between them as single-cycle paths. Any skew between the two pins comes out of the slack of those paths: a later ``clk`` pin out of the hold of the paths from ``aclk`` to ``clk`` and the setup of those from ``clk`` to ``aclk``, a later ``aclk`` pin out of the other two. Sign-off does not report these paths apart, so the figures here are the worst slack of all paths of each released layout, setup at slow and hold at fast in both modes, which the hold at fast sets in each: the block tolerates at least 0.085 ns of skew either way in revision A and 0.077 ns in revision B, at both grades, 0.081 ns and 0.071 ns in revisions A and B of the four-lane derivative, and 0.080 ns in the fine-angle derivative (closing runs of releases 3.1, 4.0, 4.1 and 5.0). The block does not check the skew, and its timing models hold no path between the two clock pins, so the chip's timer does not see it either.

Both resets are asynchronous, active low, and enter their domains through two-stage synchronizers. Each resets only its own domain, so both must be applied at power-up with both clocks running. The minimum lengths are those of the interface specification (Angle engine interface, section Resets):

- ``rst_n`` low for at least 16 ``clk`` cycles,
- ``aresetn`` low for at least 4 ``aclk`` cycles.

``test_mode`` and ``scan_en`` are tied to 0 in functional mode.

The block's clock trees are inside it. The timing models carry their insertion as clock tree paths, so the chip's tree must be balanced to that latency, and its timer must propagate the clocks through the models to see it. The insertion at each corner is given under Figures of the latest runs.

The chip drives ``clk`` and ``aclk`` from leaves of its own clock tree. The edge at each clock pin must take at most the following, from 20% to 80% of the supply as the kit's Liberty measures it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Edge at ``clk`` and ``aclk``
   * - slow (1.08 V, 125 C)
     - 0.10 ns
   * - typ (1.20 V, 25 C)
     - 0.07 ns
   * - fast (1.32 V, -40 C)
     - 0.05 ns

These are about the edges that the block's own tree gives its registers (the tree builder aims at 94 ps at slow, and sign-off reads 69 to 76 ps at typical in release 3.0). The timing models are checked against flat timing with exactly these edges at the clock pins (section Hand-off views). A driver cell on the pin, such as the ``sg13g2_buf_4`` of the hand-off SDC, does not stand for the chip's tree.

Speed grades
------------

From release 3.1 on, the layout of each revision is built once, at 160 MHz, and signed off at two speed grades. The final DEF and GDS are the same for both.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``, ``aclk``
     - Signed off as
     - Views
   * - 160 MHz
     - 6.25 ns, 12.5 ns
     - ``angle_engine_160``, ``angle_engine_revb_160``
     - ``build/views``, ``build/views_revb``
   * - 140 MHz
     - 7.142 ns, 14.284 ns
     - ``angle_engine``, ``angle_engine_revb``
     - ``build/views_140``, ``build/views_140_revb``

Only the constraints, the hand-off SDC and the timing models differ between the grades. The periods and port budgets of both grades stand in one table that the functional and shift constraints read, and the layout, synthesis and the 160 MHz sign-off take its 160 MHz row. The 140 MHz configurations read the grade file ``constraints/grade_140.sdc`` ahead of each mode's constraints, and a design file whose clocks are at 7.142 and 14.284 ns, so that the bench and the power check run at 140 MHz. The 140 MHz grade keeps release 2.0's periods, budgets and locked limits.

Port budgets
------------

The functional constraints give each interface a share of its clock period as the external delay on each side of the pin, at both grades. Every budget is counted from the mean clock arrival at the block's registers, so the chip times the ports against the block's clock latency. The committed constraints take that reference from the sign-off helper's ``at_mean_arrival``, and ``angle_engine.sdc`` of the views names the register that it resolved to as the ``-reference_pin`` of each port delay. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Maximum external delay at 160 MHz
     - At 140 MHz
   * - Hit port, west
     - ``hit_data``, ``hit_last``, ``hit_valid``, ``hit_ready``
     - ``clk``
     - 4.06 ns (65%)
     - 4.64 ns
   * - Track port, north
     - ``track_data``, ``track_last``, ``track_valid``, ``track_ready``
     - ``clk``
     - 2.81 ns (45%)
     - 3.21 ns
   * - Result port, east
     - ``result_data``, ``result_last``, ``result_valid``, ``result_ready``
     - ``clk``
     - 2.50 ns (40%)
     - 2.86 ns
   * - AXI4-Lite slave, south
     - ``s_axi_*``
     - ``aclk``
     - 6.25 ns (50%)
     - 7.14 ns
   * - Resets and scan input, south
     - ``rst_n``, ``aresetn``, ``scan_in``
     - none
     - wire bounded to 6.25 ns, no hold check
     - 7.142 ns

In the constraints every input, the clock ports included, is driven by an ``sg13g2_buf_4``, as the locked limits ask, and every output sees 20 fF. The uncertainty is 0.21 ns for setup and 0.05 ns for hold, with a derate of 5% either way on cells and wires. In functional mode ``scan_out`` is held at 0 and is not timed. In shift mode both clocks run at 50 ns, ``test_mode`` and ``scan_en`` are 1, and every data and scan port has 7.14 ns in every release, since the tester does not change, ``s_axi_*`` against ``aclk`` and the rest against ``clk``.

Hand-off views
--------------

``make views`` builds every view from the final layout database into ``build/views/``, and ``make REVISION=b views`` into ``build/views_revb/``. ``make GRADE=140 views`` builds the 140 MHz grade's views into ``build/views_140/`` (``build/views_140_revb/`` for revision B). The views are built, never committed, and ``make views`` fails if any of them cannot be made.

The two grades' folders differ in the hand-off SDC of each mode and in the timing models, which are written in the same sessions from the grade's constraints. The abstract of the 140 MHz folder is a copy of the 160 MHz one, and the netlist, SPEF, GDS and pin order are copies of the same final files. The models of the two grades hold the same arcs, since no arc depends on the period, and in release 3.0 they differ only by 0.01 ps in a few minimum pulse widths.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``angle_engine.lef``
     - Abstract of the routed block. Signal pins lie on their own layers at the die edge, supply pins on TopMetal1. Metal1 to Metal5 and TopMetal1 are blocked over the whole die. Every signal pin carries its gate area, and every output its diffusion area, as described below.
   * - ``angle_engine_slow.lib``
     - Timing model at 1.08 V and 125 C
   * - ``angle_engine_typ.lib``
     - Timing model at 1.20 V and 25 C
   * - ``angle_engine_fast.lib``
     - Timing model at 1.32 V and -40 C
   * - ``angle_engine.v``
     - Final netlist, with the scan chains stitched
   * - ``angle_engine_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics extracted from the final layout, one file per corner
   * - ``angle_engine.gds``
     - Final GDS, with the kit's cell and SRAM layouts merged in
   * - ``angle_engine.sdc``
     - Functional constraints of the block at the folder's grade, from ``constraints/func.sdc``, with every figure resolved
   * - ``angle_engine_shift.sdc``
     - Scan shift constraints of the block at the folder's grade, from ``constraints/shift.sdc``, resolved in the same way
   * - ``pin_order.txt``
     - Edge and order of every signal pin, a copy of ``flow/pin_order.txt``
   * - ``checks.txt``
     - Checks of the views, described below

Each timing model is written in a layout session of its own, with only that corner's Liberty and SPEF loaded. With several corners loaded, every model takes the slow corner's clock-to-output, which hides hold misses at the chip. The models are timed from ``angle_engine_model.sdc``, a copy of the functional constraints (behind the grade file at 140 MHz) without the ``set_driving_cell`` line, which is made during the build. With the input driver in place, the driver's delay on the clock port would be counted into every arc of the model.

The models carry the clock insertion of the block's trees as clock tree paths. The chip's tree must allow for that latency, and its timer must propagate the clocks through the models to see it.

The committed constraints source the sign-off installation's helper (``/opt/signoff/sdc.tcl``) for the reference of their port budgets, which the chip team does not have. The hand-off SDC of each mode is therefore written by the timer of a layout session on the final database, at the slow corner, with the mode's constraints read and the clocks propagated as in the layout stages. It holds the clocks, uncertainties, derates, case analysis, drivers, loads, port delays and exceptions as the timer holds them. Each port budget names the register that the helper chose as its reference pin, so a plain timer reads the file with the netlist and the kit's Liberty alone. The file sources nothing and names no file. The session reads the slow corner alone, as the layout stages do by default. With the fast corner loaded as well, the helper in the layout tool counted the SRAM clock pins among the registers and took one of them as the reference of every ``clk`` budget.

Every signal pin of the abstract carries ``ANTENNAGATEAREA``, the sum of the gate areas of the cell inputs on its net, and every output carries ``ANTENNADIFFAREA``, that of its driver. Both are taken from the kit's cell and SRAM LEF and given on the layer that LEF names, Metal1 for every cell pin of this block. A pin whose net reaches no gate, such as the unused ``s_axi_arprot``, ``s_axi_awprot`` and two low address bits of each channel, has a gate area of 0. The antenna diode on ``scan_en`` adds its diffusion area to that input. The layout tool's own abstract gives gate areas summed by routing layer and none on pins without a gate, so the abstract session replaces its gate and diffusion lines. Its partial areas and area ratios are kept as written.

``make views`` fails unless ``checks.txt`` ends in ``views: PASS``, which the check writes only if no part found a fault and every session of the check ended cleanly.

- Every view is present, and ``pin_order.txt`` equals ``flow/pin_order.txt``.
- The timer reads each model back, and its pins must match the netlist's ports, every port present with the same direction. The abstract's signal pins must match them too, and its VDD and VSS pins must be on TopMetal1 alone.
- Each model must state its corner's voltage and temperature. The block is also timed alone from each model, and the clock-to-output must fall from the slow to the typical to the fast model.
- A layout session recomputes the gate and diffusion area of every signal pin from the final database and the text of the kit's LEF, and the abstract must give each figure, within 0.00001 um2, on the same layers.
- For each mode, the timer reads the committed constraints with the helper, and the hand-off SDC in a plain session, and writes both back into ``check/``. The two readings must hold the same port delays, for each port, side and clock within 1 ps, with a reference pin in both or in neither. Loads, drivers, case analysis, false paths, multicycles, max and min delays, clocks and derates must be the same too. Each difference is named by its port or exception. The hand-off SDC must not source a file or name one.

The layout tool and the timer can pick different registers at the mean clock arrival. In revision B the hand-off refers the ``aclk`` budgets to ``u_axi_slave.address_taken``, while the helper in the timer picks the lockup latch ``scan_lockup_7``, 1.2 ps earlier at the slow corner without parasitics. The check therefore holds the hand-off's reference register to within 10 ps of the timer's choice, at early and late arrival, and lists both in ``checks.txt``.

``make views`` also compares each corner's timing model with flat timing of the final netlist and that corner's SPEF, in ``model_slow.txt``, ``model_typ.txt`` and ``model_fast.txt``, and fails unless each of them ends in ``model: PASS``. The model in a shell and the flat netlist are timed in sessions of their own, with one corner loaded, from the functional hand-off SDC. Both sides take its clocks, uncertainties, derates, case analysis, drivers, loads and hold false paths, but the driver cell of ``clk`` and ``aclk`` gives way to the edge of the chip's clock tree leaf at that corner (section Clocks and resets). Its port delays are replaced by zero delays against each clock in turn, because the model cannot resolve a reference pin inside the block. At zero delay each port's slack is the period less the uncertainty and the setup, hold or clock-to-output of that port, so two slacks differ by exactly as much as the two arcs. Every signal port is compared at both edges, for setup and hold or late and early clock-to-output, against every clock. The check fails on a slack over the tolerance, on an arc that one side times and the other does not, on a line that it cannot read and on a session that ends in an error.

The tolerance is 10 ps. The chip times each port against these arcs, so an error of the model comes straight off the slack that the port budgets leave. The smallest such slack, as the flat side of the check gives it, is the hold of an AXI address input at the fast corner, 78 ps in revision A, and of the track input ``track_data[25]``, 43 ps in revision B, so 10 ps keeps three quarters of it. The worst differences in the views of release 1.1's closing run (commit f1eb89a), as the model's slack less the flat slack, are:

.. list-table::
   :header-rows: 1

   * - Revision and corner
     - Setup
     - Hold
     - Late clock to output
     - Early clock to output
   * - A, slow
     - +3.4 ps
     - -3.7 ps
     - -4.7 ps
     - +3.4 ps
   * - A, typ
     - +2.7 ps
     - -3.0 ps
     - -3.6 ps
     - +2.5 ps
   * - A, fast
     - +2.1 ps
     - -2.3 ps
     - -2.8 ps
     - +1.9 ps
   * - B, slow
     - +6.5 ps
     - -7.2 ps
     - -8.7 ps
     - +6.5 ps
   * - B, typ
     - +5.5 ps
     - -6.1 ps
     - -7.2 ps
     - +5.4 ps
   * - B, fast
     - +4.9 ps
     - -5.4 ps
     - -6.0 ps
     - +4.4 ps

In release 3.0's closing run, with the hand-off SDC's ``sg13g2_buf_4`` on the clock ports, the worst differences were 3.1 ps in revision A and 9.3 ps in revision B, both late clock-to-output at slow. That offset was shared by every port, with opposite signs for setup and hold, because the driver takes the block's whole clock input net in flat timing but the model's clock pin alone. The check therefore drives both clock ports with the leaf edge, and prints the ``sg13g2_buf_4`` figures as a second line of ``model_CORNER.txt``, named and not judged. With release 3.0's layouts the worst differences are, at either grade:

.. list-table::
   :header-rows: 1

   * - Revision and corner
     - Setup
     - Hold
     - Late clock to output
     - Early clock to output
     - Worst with ``sg13g2_buf_4``
   * - A, slow
     - -2.2 ps
     - +0.4 ps
     - -0.9 ps
     - -2.0 ps
     - 3.1 ps
   * - A, typ
     - -2.0 ps
     - +0.4 ps
     - -0.5 ps
     - -1.3 ps
     - 2.0 ps
   * - A, fast
     - -2.2 ps
     - +0.2 ps
     - -0.5 ps
     - -1.0 ps
     - 1.5 ps
   * - B, slow
     - -4.8 ps
     - +1.5 ps
     - -1.5 ps
     - -2.1 ps
     - 9.3 ps
   * - B, typ
     - -3.9 ps
     - +2.2 ps
     - +0.6 ps
     - -2.9 ps
     - 7.6 ps
   * - B, fast
     - -3.8 ps
     - +0.9 ps
     - -0.6 ps
     - -0.9 ps
     - 6.7 ps

What remains is the models' own error, largest in the setup of ``track_valid`` and ``hit_valid``. In a sweep of the leaf edge from 0 to 0.30 ns at every corner of both revisions, run once on the 160 MHz views outside make, no difference exceeded 5.9 ps, so the check does not hang on the exact edge of the table.

Each corner compares 1024 slacks of 261 ports in both revisions. The clock ports are the references, and 24 ports are timed on neither side (``test_mode``, ``scan_en``, ``scan_out``, the unused ``s_axi_`` inputs and the constant ``s_axi_bresp`` and ``s_axi_rresp``).

The wire bounds of ``rst_n``, ``aresetn`` and ``scan_in`` are left out on both sides. They ignore the clock latency, which the model's setup arcs of these ports hold, so in a trial at the slow corner of revision A the model gave about 1.65 ns more slack than flat timing under them. The chip must bound these wires from the netlist and SPEF. The shift mode is not compared either, because the models are written from the functional constraints and hold no scan shift or test-mode reset arcs. In the same trial, 50 arcs of the shift mode were timed on one side alone and ``rst_n`` differed by 4.8 ns.

``make views-fault`` (with ``REVISION=b`` for revision B) sees the view check fail once on each of nine faulty copies of the views, and the model check fail on a slow model whose ``hit_valid`` setup arc is 0.1 ns longer, as tests/cases/README.rst lists them.

Spare cells
-----------

Both revisions carry 39 groups of spare cells, 858 cells in all, for a later change of function in metal alone. Each group holds two ``sg13g2_sdfrbpq_1`` flip-flops and 14 gates (``nand2_1``, ``nor2_1``, ``inv_1`` and ``a22oi_1`` twice each, and one each of ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xnor2_1``, ``buf_1`` and ``buf_4``), with five ``sg13g2_tielo`` and one ``sg13g2_tiehi`` that hold every input. The groups cover the bands and both columns beside the SRAM rows, so no place outside the keep-outs is more than 230 um from one. The plan gives the regions, the content and the reasons in its section Spare cells.

- Every spare is named ``spare_gNN_TYPE_K`` and its tie nets ``spare_gNN_lo_K`` and ``spare_gNN_hi_K``, so a query of ``spare_*`` finds them in the netlist, the DEF and the database.
- Spares are placed fixed and marked dont-touch. Their outputs are open, their inputs tied, and no spare output toggles. The flip-flops' clocks are tied low and their resets tied high.
- The spares are in the hand-off netlist, LEF and views as ordinary instances. The timing models have no arc through them, since nothing reaches them from a port.
- A metal-only change takes a free spare of its region, disconnects the inputs it needs from the group's tie nets, connects them and its output to the changed nets, and reroutes the touched nets. A flip-flop also needs a clock from the nearest leaf net of its tree and a reset, and stays off the scan chains unless a chain is rerouted through it.
- ``make spare-inventory`` lists the free spares of a layout by type, region and place. The run record "Release 1.1" holds that list for both revisions.

Four-lane derivative
--------------------

Release 4.0 adds ``angle_engine_4lane``, the same block with four lanes and eight SRAMs, for the sectors that need 560 M pairs/s at 140 MHz. It is a block of its own, with one grade and, until release 4.1 adds its revision B (below), one outline, and release 3.1's revisions stay as they are. Function, ports, registers and the software view are those of the base block, and ``STATUS`` reads 4 in its ``LANES`` field. The derivative is built and checked by ``make LANES=4``, with its views in ``build/views_4lane``.

.. list-table::
   :header-rows: 1

   * - Item
     - Four-lane derivative
   * - Die
     - 2027.04 x 1447.74 um (2.935 mm2), origin at the south-west corner, long side east-west
   * - Core
     - 2006.88 x 1425.06 um, with margins of 10.08 um (x) and 11.34 um (y)
   * - SRAMs
     - Eight, in two stacks of two rows, bank 0 at x 316.81 um and bank 1 at x 1109.64 um
   * - Utilization
     - 51.3% by the floorplan check, as defined under Outlines
   * - Layers
     - Signals on Metal1 to Metal5, supplies up to TopMetal1 (26 ``VDD`` and 27 ``VSS`` stripes, 2.2 um wide, 37.8 um apart)

Pins keep the base block's sides, layers, pitches and order (``flow/pin_order.txt``), placed on the new edges. The west pins (hits) span y 671.58 to 776.58 um, the east pins (results) y 688.38 to 759.78 um, the north pins (tracks) x 1001.28 to 1128.00 um and the south pins (AXI, clocks, resets, scan) x 20.16 to 275.52 um, with ``clk`` at x 239.04 um and ``aclk`` at x 237.12 um. The pins differ in position from the base block's, so the derivative needs a chip floorplan of its own.

Clocks, resets, modes and port budgets are those of the 140 MHz grade (section Port budgets), and the chip must drive ``clk`` and ``aclk`` with the edges of section Clocks and resets. Clock insertion at the registers, from the timing models:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min and max
     - ``aclk`` min and max
   * - slow
     - 1.257, 1.730 ns
     - 1.692, 1.718 ns
   * - typical
     - 0.811, 1.105 ns
     - 1.052, 1.068 ns
   * - fast
     - 0.549, 0.747 ns
     - 0.705, 0.717 ns

The views are those of section Hand-off views, for the derivative alone: GDS, abstract, netlist, SPEF and Liberty at three corners, SDC of ``func`` and ``shift``, and the pin order. Each timing model is within 2.6 ps of flat timing on every port at every corner, with the clock ports driven at the chip's tree edge. Inside the block each clock gate stands beside the registers it drives. The figures of the closing run are in the run record "Four-lane derivative".

Power at the typical corner is 57.15 mW on the bench workload and 37.66 mW on the low-occupancy run (windows of 1 to 255 hits), against four thirds of the base block's 45.18 and 29.50 mW at 140 MHz, that is 60.24 and 39.34 mW (run record "Four-lane derivative"). Of the bench figure, 7.51 mW is the eight SRAMs as the power tool charges them; counted by access, as section Release 3.0 explains, they draw more.

Revision B of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 adds ``angle_engine_4lane_revb``, the derivative without an east strip of 141.12 um (294 sites), for a chip whose serializer grows as the base block's revision B allows for. It is the derivative's revision A netlist laid out again, with the same function, registers, chains and SRAM places. It is built and checked by ``make LANES=4 REVISION=b``, with its views in ``build/views_4lane_revb``.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Die
     - 2027.04 x 1447.74 um (2.935 mm2)
     - 1885.92 x 1447.74 um (2.730 mm2), the same origin and height
   * - Core
     - 2006.88 x 1425.06 um
     - 1865.76 x 1425.06 um, with the same margins
   * - Utilization by the floorplan check
     - 51.3%
     - 57.5%
   * - TopMetal1 stripes
     - 26 ``VDD``, 27 ``VSS``
     - 24 ``VDD``, 25 ``VSS``, at the same places
   * - East pins
     - x = 2027.04 um
     - x = 1885.92 um, same layer, heights and order

The north, south and west pins keep their positions, layers and shapes exactly, and the east pins keep their order, so a chip floorplan that reserves the derivative's revision A outline takes revision B in the same place and moves only the east connections, by 141.12 um (``make LANES=4 compare-pins``). Clocks, resets, modes and port budgets are revision A's. Clock insertion at the registers, from revision B's timing models:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min and max
     - ``aclk`` min and max
   * - slow
     - 1.386, 1.869 ns
     - 1.785, 1.803 ns
   * - typical
     - 0.882, 1.199 ns
     - 1.110, 1.121 ns
   * - fast
     - 0.593, 0.812 ns
     - 0.745, 0.754 ns

The insertion is 0.09 to 0.14 ns later at slow than in revision A, so the chip's tree must be balanced to the model of the revision that it places. The views are the same set as revision A's, and each timing model is within 4.5 ps of flat timing on every port at every corner. Power at the typical corner is 56.69 mW on the bench workload. The figures are those of the run record "Four-lane revision B".

Fine-angle derivative
~~~~~~~~~~~~~~~~~~~~~

Release 5.0 adds ``angle_engine_fine``, the three-lane block with 128 angle bins by 16 residual bins a lane, for detectors whose rings are sharper than 64 angle bins can show. It holds six ``RM_IHPSG13_2P_512x32_c2_bm_bist`` SRAMs, two a lane, and has one grade, 140 MHz, and one outline. It is built and checked by ``make BINS=128``, with its views in ``build/views_fine``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base block, revision A
     - Fine-angle derivative
   * - Die
     - 1772.64 x 1266.30 um (2.245 mm2)
     - 1899.84 x 1357.02 um (2.578 mm2), 1.4:1, long side east-west
   * - Core
     - 1752.48 x 1243.62 um
     - 1879.68 x 1334.34 um, margins of 10.08 um (x) and 11.34 um (y)
   * - SRAMs
     - 6 x 702.83 x 136.97 um
     - 6 x 685.49 x 219.77 um, in three rows of two
   * - Utilization by the floorplan check
     - 50.5%
     - 51.2%

The pins come from the same pin order file and pin script as the base block's, on the same sides and layers, at places that follow the larger outline: the hit port on the west at y 626 to 731 um, the track port on the north around x 911 um, the result port on the east around y 645 um, and the AXI port, clocks, resets and scan ports on the south from x 20 um (``clk`` at x 239.04 um). Clocks, resets, modes and port budgets are the base block's at 140 MHz. Clock insertion from the derivative's timing models, over every clock pin of the block, the SRAMs' earlier pins included:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min and max
     - ``aclk`` min and max
   * - slow
     - 0.965, 1.840 ns
     - 1.783, 1.799 ns
   * - typical
     - 0.607, 1.164 ns
     - 1.103, 1.115 ns
   * - fast
     - 0.409, 0.789 ns
     - 0.740, 0.750 ns

The views are the base block's set (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode and the pin order), and each timing model is within 3.0 ps of flat timing on every port at every corner. The figures are those of the closing run of release 5.0 (run record "Fine-angle derivative").

For software:

- ``STATUS`` bit 16 reads 1 on the derivative and 0 on the base block and the four-lane derivative, so one driver can tell the histograms apart.
- Result beat 0 carries the residual bin in bits 3:0, the 7-bit angle bin in 10:4, the lane in 13:11, zero in 15:14 and the track ``id`` in 31:16. Beat 1 is unchanged.
- A pair is in the angle range when ``da >> ANGLE_SHIFT < 128``, so the same ``ANGLE_SHIFT`` covers twice the angle range of the base block, or the same range with half the shift.
- The window period is max(N, 512) cycles. Windows of 512 hits or more follow each other with no idle cycle, one pair per lane per cycle, 420 M pairs/s at 140 MHz. A window of fewer hits still takes 512 cycles, and back-to-back windows of 256 hits give 0.50 pairs per lane per cycle.
- The last result beat of a window leaves at most 1,150 cycles after its last hit, with ``result_ready`` held high from the last hit of the oldest window still in flight, against 640 in the base block.
- The bank clear after ``rst_n`` takes 512 cycles (``STATUS`` bit 0), so the ports open about 256 cycles later than in the base block.

Release 1.2
-----------

Release 1.2 changes release 1.1's layouts of both revisions in metal alone. Only Metal1 to Metal4 and Via1 to Via3 differ from release 1.1, so the chip reorders those seven masks and keeps every other mask of release 1.1, Metal5, Via4, TopVia1 and TopMetal1 included (``make compare-masks``, run record "Release 1.2").

For software:

- ``STATUS`` bit 2, ``RESULTS_PENDING``, reads 1 while a window whose last hit was accepted still has result beats to leave, up to the acceptance of its beat with ``result_last`` high. With bit 1 it covers every window from its first accepted hit to its last accepted beat (the interface specification, section Status).
- ``STATUS`` bits 15:12, ``REVISION``, read 1. Releases 1.0 and 1.1 read 0 there, and their bit 2 reads 0 whatever is pending, so software reads ``REVISION`` before it relies on bit 2.
- Settings may only change while bits 1 and 2 both read 0, after the hit source has stopped at a window boundary and ``RUN_ENABLE`` has been cleared. The chip's run control must stop the stream at a boundary, because clearing ``RUN_ENABLE`` pauses the hit port inside a window too.

For the chip:

- The outline, the pins, their order and the LEF abstract are release 1.1's, byte for byte (``make compare-views``), so the floorplan of the chip does not change.
- The netlist, SPEF, Liberty models, SDC and GDS of release 1.2 replace release 1.1's (``make views`` and ``make REVISION=b views``). The timing models keep their arcs, since the change adds no port and no path from a port.
- Each revision uses nine spares: four ``inv_1``, two ``nor2_1``, an ``xnor2_1``, a ``mux2_1`` and an ``a21oi_1``, in two groups. ``make spare-inventory`` lists the 615 free spares left in each revision, besides the tie cells.
- Test patterns from release 1.1's netlist do not apply, because two read registers capture other values. The chains keep their order and length, and patterns are made again from each revision's release 1.2 netlist.

Release 2.0
-----------

Release 2.0 is a full mask set: every layer of both revisions is new, since the netlist and the placement change. Its RTL changes only how registers are clocked and when the SRAMs are cleared, so software sees no difference. Every register, field, reset value and latency of the interface specification is release 1.2's, and ``REVISION`` still reads 1.

For the chip:

- Power on the bench workload is 45.3 mW (A) and 45.4 mW (B) at the typical corner, against 62.4 mW in release 1.2, of which 11.2 mW is the clock network, 24.8 mW the registers, 6.8 mW the six SRAMs and 11 uW leakage. On the low-occupancy run (windows of 1 to 255 hits) it is 29.6 mW (A) and 29.7 mW (B), against 47.0 and 47.3 mW (run record "Release 2.0"). The saving at the SRAMs rests on sparse histograms, so a window that fills most histogram words draws more, up to release 1.2's SRAM power of about 14.4 mW.
- The outline, the pins, their layers, shapes and order are release 1.2's, so the chip's floorplan does not change. The abstract differs from release 1.2's only in the antenna figures of its pins, which ``make compare-views`` names pin by pin.
- The netlist, SPEF, Liberty models, SDC, LEF and GDS of release 2.0 replace release 1.2's (``make views`` and ``make REVISION=b views``). Insertion at the registers grew by 0.13 ns at slow in revision A (mean 1.727 ns) and by 0.02 ns in revision B, so the chip's tree is balanced again to the new models.
- The scan chains keep their number and lengths. Test patterns are made from release 2.0's netlists.
- IR drop is 0.12% (A) and 0.13% (B) at the higher of the two rails, fed at the TopMetal1 pins.

Release 3.1
-----------

Release 3.1 replaces release 3.0 as a full mask set of both revisions, with the same function, registers, outline, pins and pin order, and one layout of each revision serves both speed grades (section Speed grades).

- Clocks: at 160 MHz as in release 3.0, and at 140 MHz with the requirements' periods and budgets (section Port budgets). The chip must drive ``clk`` and ``aclk`` with the edges of section Clocks and resets.
- SRAM clocks: each SRAM's clock pins are still 0.28 to 0.40 ns ahead of its read-word registers at slow, inside the block. They are now reached through one or two ``sg13g2_buf_4`` repeaters beside the macro, and see edges of 0.062 to 0.082 ns at slow, where release 3.0's reached 0.41 ns. Nothing of this reaches the pins.
- Views: the hand-off SDC and timing models come in one set for each grade, in ``build/views`` and ``build/views_140`` (``_revb`` for revision B). The abstract, netlist, SPEF and GDS are the same for both. Each model is within 5.4 ps (A) and 3.0 ps (B) of flat timing on every port at every corner.
- Power on the bench workload at typical: 45.18 mW (A) and 45.25 mW (B) at 140 MHz, against release 2.0's 45.32 and 45.38 mW, and 51.62 and 51.70 mW at 160 MHz, against release 3.0's 51.73 and 51.87 mW. Release 1.2's 62.38 and 62.41 mW remain the budget.
- Hold at the fast corner: +0.085 ns (A) and +0.077 ns (B) inside the block in both modes, at both grades.
- Software: nothing changes, and ``REVISION`` reads 1 at both grades.

Release 3.0
-----------

Release 3.0 is the 160 MHz grade of both revisions, and a full mask set: every layer of both revisions is new, since the tree, the repair and the placement change. Release 2.0 stays the 140 MHz part, and release 3.0's layouts are signed off at 140 MHz as well (section Speed grades).

- Clocks: ``clk`` at 6.25 ns (160 MHz) and ``aclk`` at 12.5 ns (80 MHz), divided by two from the source of ``clk`` with aligned rising edges, as before. Scan shift stays at 50 ns on both clock pins.
- Port budgets: the same shares of the period as release 2.0, given in section Port budgets: ``hit_`` 4.06 ns, ``track_`` 2.81 ns, ``result_`` 2.50 ns and ``s_axi_`` 6.25 ns against ``aclk``. The resets and ``scan_in`` are bounded to 6.25 ns. Scan ports keep 7.14 ns in shift mode.
- Power on the bench workload, at the typical corner: 51.73 mW (A) and 51.87 mW (B), within release 1.2's budget of 62.38 and 62.41 mW and within 0.07 mW of release 2.0's figures scaled by 160/140. Of revision A's figure, 12.6 mW is the clock network, 28.3 mW the registers, 7.7 mW the six SRAMs and 11 uW leakage. The low-occupancy run draws 33.8 mW (A) and 33.9 mW (B).
- The SRAM figure is the power tool's, which charges each macro's write and read energies (33.4 pJ and 26.0 pJ at the typical corner in the kit's Liberty) at the product of the memory and write or read enable duties, although each pair is one net. A power tool that counts accesses charges them at the duties themselves. On the bench workload each bank writes in about 21% of the cycles and reads in about 50% (run record "Release 2.0"; the cycle-based bench repeats them at 160 MHz), so counted by access the six macros draw about 6.5 mW of writes and 12.6 mW of reads at 160 MHz, about 19 mW in all, against the 7.7 mW above. A chip whose power tool counts accesses should budget about 19 mW for the macros, and about 63 mW for the block on this workload; release 1.2's budget counted the same way would have been about 75 mW.
- Abstract and pins: the outline, every pin's position, layer and shape, and the pin order are release 2.0's (``make compare-views`` against ``release/2.0``). Only the antenna figures of the pins differ, and the comparison names each.
- Views: the netlist, SPEF, Liberty models, SDC, LEF and GDS of release 3.0 replace release 2.0's (``make views`` and ``make REVISION=b views``). The timing models are written at the new clock, one corner a session. Insertion at the registers fell by 0.11 ns at slow in revision A (mean 1.613 ns) and rose by 0.17 ns in revision B (mean 1.838 ns), so the chip's tree is balanced again to the new models.
- Software: nothing changes. Every register, field, reset value and latency in cycles is release 2.0's, and ``REVISION`` still reads 1, so software cannot tell the grades apart; the chip's own identification must.
- Hold at the fast corner keeps 77 ps (A) and 63 ps (B) inside the block, and IR drop is 0.11% (A) and 0.13% (B) at the TopMetal1 pins.
- At 140 MHz the same layouts have +0.724 ns (A) and +0.474 ns (B) of setup slack at slow in ``func``, hold of +0.077 and +0.063 ns at fast, and draw 45.27 and 45.39 mW on the bench workload at typical, against release 2.0's 45.3 and 45.4 mW. These come from sign-off runs of the timing, power and goal checks of ``angle_engine`` and ``angle_engine_revb``, not from a whole sign-off.

Figures of the closing run
--------------------------

Release 3.1's figures are in the run record "Release 3.1" and in its views, release 3.0's in the run record "Release 3.0" and release 2.0's in the run record "Release 2.0"; the table below is release 1.1's, at 140 MHz. These figures come from the closing run of release 1.1, ``make signoff`` at commit f1eb89a (run record "Release 1.1"), in which both revisions gave ``SIGNOFF PASS``. Release 1.2's closing run at commit 98f758f gave the same figures within 2 ps and 0.01 mW, with setup at slow in ``func`` at +0.714 ns in revision A (run record "Release 1.2"). They move with every layout, and the views, not this table, are what the chip is timed with.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup WNS at slow, ``func`` and ``shift``
     - +0.715 ns, +1.710 ns
     - +0.526 ns, +1.448 ns
   * - Hold WNS at fast, ``func`` and ``shift``
     - +0.061 ns
     - +0.055 ns
   * - Clock skew and port skew at slow
     - 0.157 ns, 0.082 ns
     - 0.197 ns, 0.071 ns
   * - ``clk`` insertion at the registers, slow, min, mean and max
     - 1.521, 1.598, 1.671 ns
     - 1.573, 1.645, 1.738 ns
   * - ``clk`` insertion at the registers, fast
     - 0.646, 0.682, 0.736 ns
     - 0.612, 0.656, 0.705 ns
   * - ``aclk`` insertion at the registers, slow and fast, mean
     - 1.642 ns, 0.670 ns
     - 1.585 ns, 0.663 ns
   * - Static IR drop, VDD and VSS, typical corner
     - 0.10%, 0.08%
     - 0.11%, 0.10%
   * - Power on the bench workload
     - 62.4 mW
     - 62.4 mW

The register insertion comes from the layout's clock report (``build/flow*/final/clocks.txt``) at the slow and fast corners. The timing models of the views give the insertion at every corner, at the smallest clock transition, as ``make views`` writes it into ``insertion.txt``. The clock-to-output is that of the view check, which times the block alone from each model.

.. list-table::
   :header-rows: 1

   * - Corner
     - Revision A ``clk`` insertion, min and max
     - Revision A ``aclk`` insertion
     - Revision A ``clk`` to output, early and late
     - Revision B ``clk`` insertion, min and max
     - Revision B ``aclk`` insertion
     - Revision B ``clk`` to output, early and late
   * - slow
     - 1.423, 1.572 ns
     - 1.595, 1.625 ns
     - 2.038, 2.387 ns
     - 1.413, 1.578 ns
     - 1.552, 1.558 ns
     - 2.002, 2.620 ns
   * - typ
     - 0.910, 1.022 ns
     - 0.985, 1.006 ns
     - 1.284, 1.482 ns
     - 0.873, 0.994 ns
     - 0.965, 0.969 ns
     - 1.245, 1.596 ns
   * - fast
     - 0.614, 0.704 ns
     - 0.653, 0.670 ns
     - 0.852, 0.971 ns
     - 0.565, 0.658 ns
     - 0.651, 0.656 ns
     - 0.813, 1.019 ns

In release 1.1 the two revisions' trees have nearly the same insertion, and revision B's late clock-to-output at slow is 0.23 ns longer than revision A's. A chip that reserves revision A's outline and takes revision B must time its own paths to revision B's views.

Not checked
-----------

- Metal density, since no fill is drawn in the block.
- The SRAMs' insides, which are black boxes in DRC and LVS.
- IR drop above the TopMetal1 pins, and any dynamic drop.
- Skew between ``clk`` and ``aclk`` at the block's pins, which the chip must keep within the figures of section Clocks and resets.
- Hold at the fast corner has 77 ps of margin in revision A and 63 ps in revision B in release 3.0, so the chip's hold margin on the block's inputs is small.
- The SRAM clock pins see edges of up to 0.41 ns at slow behind the long wires of the schedule's lead buffers in release 3.0, timed but not limited.
- The wire bounds of ``rst_n``, ``aresetn`` and ``scan_in`` against the timing models, and the models in shift mode.
- The views were not read into a chip top. The model check compares each corner's model with flat timing of the block alone.
