Revision B to GDS
=================

Revision B lays out revision A's synthesized netlist (``build/flow/synth``)
again in an outline without the east strip. We built it with
``make REVISION=b gds`` at commit d5a7c7e, on eight threads pinned to eight
cores, and every stage from the floorplan to the GDS took about two minutes.
The scripts and settings are revision A's. Only the floorplan reads the
revision, and the pin script takes the new east edge from the die.

Outline
-------

The strip is a tenth of revision A's free area over the core height,
123.8 um, and it is cut on whole sites (258 sites, 123.84 um). Every SRAM and
halo keeps its revision A place, so the east column narrows and nothing else
moves::

  floorplan: revision b
  floorplan: die 1648.80 x 1266.30 um, core 1628.64 x 1243.62 um, free 1386044 um2
  floorplan: west column 109.7 um, channel 50.0 um, east column 43.3 um, revision B strip 123.8 um

=====================================  ====================  ====================
Figure                                 Revision A            Revision B
=====================================  ====================  ====================
Die (um)                               1772.64 x 1266.30     1648.80 x 1266.30
Free area at the floorplan (um2)       1,540,053             1,386,044
East column (um)                       167.1                 43.3
Utilization at the floorplan           49.7%                 55.3%
Utilization at the scan stitch         51.3%                 56.9%
=====================================  ====================  ====================

The floorplan figure is the synthesized cell area with scan registers
(765,880 um2) over the free area. The scan stitch figure is the floorplan
check's, placed cells over the rows. Revision B holds the same cells in nine
tenths of the area, which puts the target at 50% / 0.9 = 55.6%, and the
floorplan check passes revision B against that target and against the 1.4
outline with the strip added back.

Layout
------

.. image:: 2026-12-23-revb-routed.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup WNS, TNS at slow (ns), sign-off, both modes
     - +0.689, 0
     - +0.697, 0
   * - Hold WNS at fast (ns), sign-off
     - +0.042
     - +0.054
   * - Hold WNS at slow (ns), sign-off
     - +0.253
     - +0.202
   * - Global-route overflow after repair
     - 0
     - 6 tracks on 6 edges
   * - Router DRC, antennas
     - 0, 0
     - 0, 0
   * - Cells without fill, standard-cell area (um2)
     - 43,950, 839,539
     - 43,420, 835,670
   * - clk skew at slow, all registers (ns)
     - 0.151
     - 0.208
   * - Static IR drop, VDD and VSS
     - 0.11%, 0.08%
     - 0.10%, 0.07%

Revision A's figures are from its whole sign-off of the same flow scripts,
which passed. Revision B's worst setup path runs from ``hit_valid`` to
``u_hit_input.hit_ready`` and its worst hold path from ``track_data[59]`` to
``u_track_input.track_beat[59]``, both in the west and north port
registers, away from the strip.

The global route ends 6 tracks over the adjusted capacity, where revision A
ends with none::

  [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (86.4, 676.8) (115.2, 705.6) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area is the west column's mouth below SRAM row 1, as in
revision A, and not the narrowed east column. Every edge still has free
physical tracks, and the detailed router went from 17,217 violations to 0
in one iteration. The route's antenna pass put 92 jumpers on 89 nets and 3
diodes, and ``check_antennas`` is then clean. We left the Metal2 adjustment
as it is, because revision A shares it.

Pins
----

``make compare-pins`` reads both final DEFs::

  pins: PASS 51 west, 67 north, 134 south and 35 east pins compared

No north, south or west pin moved or changed layer, and the 35 east pins keep
their order, now on the east edge at x = 1648.80 um. ``make
compare-pins-fault`` runs the comparison on a copy of revision B's DEF with
``hit_valid`` two tracks north, and the comparison fails on that pin alone::

  pins: MOVED west pin hit_valid: Metal3 (0.000 582.830) (1.000 583.090) in revision A, Metal3 (0.000 583.670) (1.000 583.930) in revision B
  pins: FAIL with 1 difference (51 west, 67 north, 134 south and 35 east pins compared)

Sign-off
--------

The partial run (``--only slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna``,
in ``build/signoff/revb_partial_head``) passed all eleven checks::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  SIGNOFF PARTIAL angle_engine_revb (not signed off): 11 passed

The whole run (``signoff run signoff/angle_engine_revb.toml``, about 26
minutes, most of it DRC) ended ``SIGNOFF FAIL`` with 29 checks passed and two
failed::

  PASS  drc          3 of 3 items passed, 1514 s
  PASS  lvs          10 of 10 items passed, 490 s
  PASS  ir           2 of 2 items passed, 413 s
  PASS  equiv        6 of 6 items passed, 128 s
  FAIL  frozen       1 of 2 items passed, 60 s
          fail logic: 7824 changes: g_lane[0].u_lane.u_angle_pipeline.a10_high[0] (its cell or an input differs), ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for angle_engine_revb: run once with --record, and commit it

Power is 61.6 mW on the workload, and equiv proves the next state of all
7,870 registers and all 77 outputs equal to the synthesized netlist with
``scan_en`` and ``test_mode`` at 0. ``ports`` of the frozen table passes
with no change.

- ``frozen: logic`` compares the final netlist with revision A's synthesized
  netlist, which has no scan. The scan stage swaps every register for its
  scan twin after the floorplan, in both revisions, and the check counts a
  swap to another cell as a change of logic. The five names that the failure
  prints are registers, and its count is under the 7,870 twins that the
  netlist holds. We kept the start and ``keep = ["logic", "ports"]`` and put
  the item on ``signoff/pending`` with its figure, and a run of ``--only
  frozen`` then reports it as ``OPEN``. An ``except`` list of the swapped
  registers with that reason would close it, but we have not written one,
  because it would take the registers out of the check altogether.
- ``record`` fails until ``runs/signoff.csv`` holds a row for revision B.
  A second whole run of the same layout with ``--record`` wrote its 16
  figures and ended ``SIGNOFF OPEN`` with 29 checks passed and ``frozen``
  open, DRC, LVS and every timing check passing again.

Hand-off views
--------------

``make REVISION=b views`` writes revision B's views to ``build/views_revb``
in about 12 seconds, and the timer's check of them passes::

  views: PASS angle_engine.lef has the netlist's 287 ports and directions
  views: slow clk to output early 1.989 late 2.607 ns
  views: PASS each model's clk to output is faster than the one before
  views: PASS

Not checked
-----------

- The flow's own timing is ``func`` only. Shift is timed by sign-off.
- Supply pins are left out of the pin comparison, because they follow the
  grid's stripes, which end at the new east edge.
- IR drop is fed over the TopMetal1 pin shapes, as in revision A.
- Density rules were not run (``note: density was not checked``).
- The recorded figures of revision B were written, not compared, by the
  run that wrote them.

Rebuild after the overflow stop
-------------------------------

The route stage now stops before detailed routing when the global route
overflows at all. Revision B's layout above was built before that rule, and
the committed flow no longer takes revision B to GDS::

  [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
  route: the global route overflows in 9 places

Eight of the nine edges lay beside the east ends of SRAM rows 0 and 1, where
revision B's east column is 43 um wide against revision A's 167, and one at
the west column's mouth. We tried three placement fixes, each on revision B
alone, at global route:

=========================================================  ===========================
Change                                                     Overflow after repair
=========================================================  ===========================
None (flow of a25de1d)                                     9 tracks on 9 edges
Logic at 40% beside both ends of every SRAM row            953 tracks on 680 edges
Logic at 40% beside the east ends only                     5 tracks on 5 edges
... and the bank channel's mouth 45 um into the bands      2 tracks on 2 edges
=========================================================  ===========================

Holding the west column too pushed the hit port and register logic into
the bands and was dropped. The last two changes are kept as revision B
settings (``flow/settings/place.tcl``), and revision A's layout is unchanged
by them (its final DEF rebuilds byte for byte). The remaining two edges, one
track each, lie in the bank channel's mouth just below SRAM row 1
(x = 886 to 922 um, y = 648 to 677 um). Revision B therefore stops at global
route in the current flow, and its sign-off figures above belong to the
layout of commit d5a7c7e.

We also tried to stitch revision B's chains in revision A's order, so that
its final netlist would differ from revision A's only by buffers and sizes.
Revision B places its registers afresh, so revision A's order strung chains
across the die, and the global route ended 5,993 tracks over capacity on
2,256 edges. That change was not kept.
