Angle engine chip integration
=============================

The angle engine is a flat, routed block in IHP SG13G2, 1772.64 um wide and 1266.3 um high. Its signals are routed on Metal1 to Metal5 and its supplies reach TopMetal1. TopMetal2 belongs to the chip, which crosses the block there and feeds its supplies from there. These notes give what the chip needs to place, connect and time the block.

Hand-off views
--------------

``make views`` builds every view from the final layout database into ``build/views/``. The views are built, never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``angle_engine.lef``
     - Abstract of the routed block. Signal pins lie on their own layers at the die edge, supply pins on TopMetal1. Metal1 to Metal5 and TopMetal1 are blocked over the whole die.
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
     - Functional constraints of the block (``constraints/func.sdc``)
   * - ``angle_engine_shift.sdc``
     - Scan shift constraints of the block (``constraints/shift.sdc``)
   * - ``checks.txt``
     - Port checks of the views, described below

Each timing model is written in a layout session of its own, with only that corner's Liberty and SPEF loaded. With several corners loaded, every model takes the slow corner's clock-to-output, which hides hold misses at the chip. The models are timed from ``angle_engine_model.sdc``, a copy of the functional constraints without the ``set_driving_cell`` line, which is made during the build. With the input driver in place, the driver's delay on the clock port would be counted into every arc of the model.

The models carry the clock insertion of the block's trees as clock tree paths. The chip's tree must allow for that latency, and its timer must propagate the clocks through the models to see it.

``make views`` fails unless every check in ``checks.txt`` passes. The timer reads each model back, and its pins must match the netlist's ports, every port present with the same direction. The abstract's signal pins must match them too, and its VDD and VSS pins must be on TopMetal1 alone. Each model must state its corner's voltage and temperature. The block is also timed alone from each model, and the clock-to-output must fall from the slow to the typical to the fast model.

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

The functional constraints give each interface a share of its clock period, as the external delay on each side of the pin. Every budget is counted from the mean clock arrival at the block's registers, so the chip must time the ports against the block's clock latency. ``angle_engine.sdc`` takes that reference from ``at_mean_arrival``, which it sources from the sign-off installation (``/opt/signoff/sdc.tcl``). Every minimum delay is 0.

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
