Angle engine chip integration
=============================

The angle engine is a flat, routed block in IHP SG13G2, 1772.64 um wide and 1266.3 um high. Its signals are routed on Metal1 to Metal5 and its supplies reach TopMetal1. TopMetal2 belongs to the chip, which crosses the block there and feeds its supplies from there. These notes give what the chip needs to place, connect and time the block.

Hand-off views
--------------

``make views`` builds every view from the final layout database into ``build/views/``, and ``make REVISION=b views`` into ``build/views_revb/``. The views are built, never committed, and ``make views`` fails if any of them cannot be made.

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
     - Functional constraints of the block, from ``constraints/func.sdc``, with every figure resolved
   * - ``angle_engine_shift.sdc``
     - Scan shift constraints of the block, from ``constraints/shift.sdc``, resolved in the same way
   * - ``pin_order.txt``
     - Edge and order of every signal pin, a copy of ``flow/pin_order.txt``
   * - ``checks.txt``
     - Checks of the views, described below

Each timing model is written in a layout session of its own, with only that corner's Liberty and SPEF loaded. With several corners loaded, every model takes the slow corner's clock-to-output, which hides hold misses at the chip. The models are timed from ``angle_engine_model.sdc``, a copy of the functional constraints without the ``set_driving_cell`` line, which is made during the build. With the input driver in place, the driver's delay on the clock port would be counted into every arc of the model.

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

``make views-fault`` (with ``REVISION=b`` for revision B) sees the check fail once on each of nine faulty copies of the views, as tests/cases/README.rst lists them.

Pins
----

The edge and order of every signal pin are set by ``flow/pin_order.txt``. West and east pins are listed from south to north, and north and south pins from west to east. A bus range lists its bits in the order written.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Layer
     - Pitch
   * - West
     - Hit port (``hit_*``)
     - Metal3
     - 2.10 um
   * - North
     - Track port (``track_*``)
     - Metal2
     - 1.92 um
   * - East
     - Result port (``result_*``)
     - Metal3
     - 2.10 um
   * - South
     - AXI4-Lite slave (``s_axi_*``), scan, clocks, resets and test controls
     - Metal2
     - 1.92 um

The south pins start 20.16 um from the die's west edge.

Supplies
--------

VDD and VSS are vertical TopMetal1 stripes, 2.2 um wide, which run over the whole height of the core. The stripes of each net repeat every 75.6 um. The first VSS stripe has its left edge at x = 22.58 um and the first VDD stripe at x = 60.38 um. The chip reaches them from TopMetal2 above, through TopVia2, for instance with a grid over the block that only adds the connections. The block has no other supply pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.142 ns (140 MHz)
     - Hit, track and result ports, and the core
   * - ``aclk``
     - 14.284 ns (70 MHz)
     - AXI4-Lite slave

``aclk`` must be divided by two from the source of ``clk`` outside the block, so that every rising edge of ``aclk`` is aligned at the pins with a rising edge of ``clk``. The constraints time the two clocks together as written, and paths between them are checked on that basis.

``rst_n`` resets the ``clk`` domain and ``aresetn`` the AXI slave alone, each through its own synchronizer. Neither resets the other's registers, so both must be applied at power-up, with both clocks running: ``rst_n`` low for at least 16 ``clk`` cycles and ``aresetn`` for at least 4 ``aclk`` cycles.

Port budgets
------------

The functional constraints give each interface a share of its clock period, as the external delay on each side of the pin. Every budget is counted from the mean clock arrival at the block's registers, so the chip must time the ports against the block's clock latency. The committed constraints take that reference from the sign-off helper's ``at_mean_arrival``, and ``angle_engine.sdc`` names the register it resolved to as the ``-reference_pin`` of each port delay. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Maximum external delay
   * - Hit port, west
     - ``hit_data``, ``hit_last``, ``hit_valid``, ``hit_ready``
     - ``clk``
     - 4.64 ns (65%)
   * - Track port, north
     - ``track_data``, ``track_last``, ``track_valid``, ``track_ready``
     - ``clk``
     - 3.21 ns (45%)
   * - Result port, east
     - ``result_data``, ``result_last``, ``result_valid``, ``result_ready``
     - ``clk``
     - 2.86 ns (40%)
   * - AXI4-Lite slave, south
     - ``s_axi_*``
     - ``aclk``
     - 7.14 ns
   * - Resets and scan input, south
     - ``rst_n``, ``aresetn``, ``scan_in``
     - none
     - wire bounded to 7.142 ns, no hold check

Every input is driven by an ``sg13g2_buf_4`` and every output sees 20 fF. The uncertainty is 0.21 ns for setup and 0.05 ns for hold. In functional mode ``test_mode`` and ``scan_en`` are held at 0 and ``scan_out`` is held low.

In shift mode (``angle_engine_shift.sdc``) both clocks run at 50 ns, ``test_mode`` and ``scan_en`` are 1, and every data and scan port has a budget of 7.14 ns. The ``s_axi_*`` ports are timed against ``aclk`` and the others against ``clk``. The resets keep their functional bound.

Figures of this build
---------------------

The figures below come from the run that made them, and move with every new layout. They were read from ``checks.txt`` and from the models of the final database that was present when the views were first built, which was routed with the Metal2 global-route adjustment at 0.5, before it was eased to 0.45. We rerun ``make views`` after each layout, and the models, not this table, are what the chip is timed with.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to output, early and late
     - ``clk`` insertion, min and max
     - ``aclk`` insertion, min and max
     - ``clk`` minimum period
     - Worst setup and hold slack in the block
   * - slow
     - 2.097, 3.357 ns
     - 1.508, 1.764 ns
     - 1.632, 1.688 ns
     - 6.499 ns
     - 0.643, 0.242 ns
   * - typ
     - 1.303, 2.000 ns
     - 0.942, 1.090 ns
     - 1.010, 1.047 ns
     - 4.078 ns
     - 1.388, 0.128 ns
   * - fast
     - 0.859, 1.244 ns
     - 0.613, 0.717 ns
     - 0.674, 0.700 ns
     - 2.742 ns
     - 1.710, 0.073 ns

Insertion and minimum period are the models' values for a clock edge of zero transition. Slack is that of the layout session that wrote each model, with the functional constraints less the input driver.
