First placement
===============

We took the full RTL through synthesis, floorplan, pins, scan swap, grid,
timing-driven global placement, scan stitch, repair and detailed placement
with ``make place reports``, first at ``LANES = 4`` (RTL of commit 12ef1a8)
and then at ``LANES = 3`` (commit 46567a3). Timing is at the slow corner
(1.08 V, 125 C) with the committed SDC of each mode: scan registers, clock
gates, 5% derates and 0.21 ns of setup uncertainty, on estimated wires and
ideal clocks, since no tree is built yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES = 4``
     - ``LANES = 3``
   * - Synthesized cells
     - 48,806
     - 36,241
   * - Placed standard cells after repair
     - about 53,900
     - 41,758
   * - Scan registers, lockup latches
     - 9,821, 1
     - 7,870, 1
   * - Die (um), ratio
     - 2005.44 x 1432.62, 1.400
     - 1767.36 x 1262.52, 1.400
   * - Utilization of the free area after global placement
     - 51.9%
     - 52.0%
   * - ``func`` worst setup slack, TNS (ns)
     - +0.92, 0
     - +0.72, 0
   * - ``shift`` worst setup slack, TNS (ns)
     - +1.93, 0
     - +1.69, 0
   * - ``func`` worst hold slack (ns), ideal clocks
     - -0.22
     - -0.23
   * - ``shift`` worst hold slack (ns)
     - +0.20
     - +0.20
   * - Gcell edges over the adjusted capacity
     - 357 (687 tracks)
     - 72 (81 tracks)

Both lane counts meet the placed target of -0.36 ns with margin. The
figures below are from the three-lane run, which is the design now.

The SRAM read path is the worst of the update loop, as the plan expected::

  Startpoint: g_lane[0].u_lane.u_bank0.u_macro (B_CLK)
  Endpoint:   g_lane[0].u_lane.u_histogram_update.u_bank_update0.u2_read_word[14]
    5.53  B_DOUT[14], clock to output with the late derate
    5.64  data arrival time
    6.60  data required time (0.21 uncertainty, 0.33 setup)
    0.96  slack (MET)

The merge into DIN has more room::

  Startpoint: g_lane[2].u_lane.u_histogram_update.u_bank_update1.u2_newest
  Endpoint:   g_lane[2].u_lane.u_bank1.u_macro (A_DIN)
    5.35  data arrival time
    2.30  slack (MET)

The worst ``func`` register paths are in the time gate and angle pipeline
(``g_lane[1].u_lane.u_time_gate.t2_residual[23]``, +0.72 ns), and the
``shift`` worst is the bound on ``rst_n``, which reaches the reset pins
directly in test mode (+1.69 ns against 7.142 ns). In ``shift`` the one
lockup latch (chain 7, from ``aclk`` to ``clk``) opens on the falling edge of
``aclk``, so its path arrives at 25.6 ns of the 50 ns period, as intended.

Bands
-----

Cell area over row area, after repair and detailed placement:

========================  ==============  ===========
Region                    y (um)          Utilization
========================  ==============  ===========
North band (lane 0)       979 to 1251     51.0%
Middle band (lanes 1, 2)  186 to 685      55.7%
South band                11 to 39        18.2%
West column               44 to 974       46.3%
Bank channel              44 to 974       58.0%
East column               44 to 974       56.5%
Whole core                                52.8%
========================  ==============  ===========

Every band stays under the plan's 60%. With three lanes the third SRAM row
faces north into the middle band, so the south band is one thin strip
under it.

Walls
-----

A net crosses a wall when it has pins both north and south of a pair of
SRAM rows. Rows 0 and 1 are crossed by 185 nets: 99 repair buffers, 30
lane 0 nets, 10 each from lanes 1 and 2, 9 from the track input, 6 from
the hit input, 6 ports and 15 unnamed gates. Row 2 is crossed by 79 nets,
mostly the AXI slave, scan and reset wiring to the south pins. This is
under the plan's 200 a wall, and the west column, the 50 um channel and the
east column are all open to them.

Congestion
----------

The global route with the layer adjustments of the settings (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) leaves 72 gcell edges over the adjusted
capacity by 81 tracks in all, and every one of them still has free
physical tracks. Of the 81 tracks, 40 are in the middle band, 28 in the
bank channel between the SRAMs, where lane nets cross the walls, 8 at the
rows' edges and 5 in the north band; the west and east columns have none.
The channel is the first place to watch once the tree and the hold
buffers arrive (46 of the edges run east-west, 26 north-south).

Picture
-------

``2026-12-22-first-placement.png`` shows the three-lane placement: three
SRAM rows, the pairs back to back with their halos, the TopMetal1 stripes,
and the pins on their edges.

Decisions
---------

- The flow reads the platform's technology and cell LEFs, as sign-off does.
  With the kit's LEF the grid used a generated TopVia1 array
  (``viaTop1Array``) that the platform's LEF lacks, and the early sign-off
  stopped reading the DEF.
- In ``func`` the timer still times ``scan_in`` into the scan data pins
  although ``scan_en`` is held at 0 (the cells' checks carry no condition):
  a stand-in design showed -1.57 ns from ``scan_in[0]``. The scan ports now
  carry a bound of one ``clk`` period and no hold check in ``func``, and the
  7.14 ns budget in ``shift``.
- The early sign-off (``signoff run signoff/angle_engine.toml --early`` on
  the stitched DEF) passes lock, sdc, constrained and exceptions, and a run of
  the placement, macros and grid checks on the detailed-placement DEF (a copy
  of the configuration pointed at it) passes all three: every SRAM supply pin
  reaches the Metal5 straps.
- ``make equiv`` proves the stitched netlist equal to the RTL in functional
  mode (scan held off, scan outputs left out). It was inconclusive until the
  job named both resets, let registers without a reset start as the reset
  leaves them, and let an x of the reference take any value: the reference
  has x where ``result_queue`` reads past the end of its three-entry arrays,
  and the points that differed were exactly the ``result_queue`` registers.

After this run
--------------

- The outline now counts the half row that cut rows lose on average at the
  north and south edge of each SRAM row or pair. On the same netlist the die
  became 1772.64 x 1266.30 um and the utilization after global placement
  fell from 52.0% to 51.4%, away from the edge of the tolerance.
- Each scan output now leaves through an AND gate with ``scan_en``, so it is
  0 in ``func`` as in the RTL. The two ``func`` exceptions on ``scan_out``
  then matched no path and failed the early sign-off; they are gone, and the
  early sign-off passes again.

A rerun from a clean checkout of commit d31f117 (with the layout sessions'
crosstalk buffering now off, and the outline change above) gave:

============================================  ===========================
Figure                                        Value
============================================  ===========================
Synthesized cells, placed standard cells      36,186, 41,491
Utilization after global placement, repair    51.6%, 52.2%
``func`` worst setup slack, TNS (ns)          -0.04, -0.04
``shift`` worst setup slack, TNS (ns)         +2.39, 0
Hold ``func`` (ideal clocks), ``shift`` (ns)  -0.20, +0.20
Bands north, middle, south                    51.7%, 54.7%, 25.7%
Nets across rows 0 and 1, across row 2        185, 105
Gcell edges over the adjusted capacity        123 (124 tracks)
SRAM read path, update loop slack (ns)        +0.75, +1.77
============================================  ===========================

The one failing end is ``g_lane[0].u_lane.u_peak_finder.bank_ready[1]``,
from ``g_lane[0].u_lane.u_time_gate.update_valid`` through seven cells, of
which three small gates drive long wires (1.8, 1.5 and 1.9 ns). It is
within the placed target of -0.36 ns; a stronger driver or a register
nearer the peak finder is the likely cure.

Not checked
-----------

- Hold in ``func`` is on ideal clocks and is left to the tree and its repair;
  the worst ends are SRAM address pins.
- Timing-driven placement adds about 5% of buffers to the synthesized area,
  so utilization after global placement stays 1.4 to 2 points above 50%.
- No clock tree, routing, extraction, IR drop or DRC yet.
