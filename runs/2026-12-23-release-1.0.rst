Release 1.0
===========

Release 1.0 is the layout of both revisions that the closing run built from commit f0cdac2 (run record "Closure of both revisions"). After that run we ran the sign-off command with its release bars on each revision, on the same clean clone and build::

  signoff run signoff/angle_engine.toml --release --out build/signoff_release/angle_engine
  signoff run signoff/angle_engine_revb.toml --release --out build/signoff_release/angle_engine_revb

Both gave ``SIGNOFF PASS``. The release runs also judged ``record`` against the figures that the closing run had written, and both revisions' figures were within its bounds::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS angle_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed, 130 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS angle_engine_revb: 31 passed; not applicable: rebuilt, levels, faults

We then ran ``make signoff`` once more, without ``--record``, on a clean clone of commit d30ed91, which adds only documents, records, the small pictures and fault cases to f0cdac2. It took 74 minutes, gave ``SIGNOFF PASS`` on both revisions with ``record`` passing, and every one of its 16 steps passed, the floorplan check's cut-chain case on revision B among them. All 93 figures of revision A's report and all 98 of revision B's equal those of the closing run::

  SIGNOFF PASS angle_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS angle_engine_revb: 31 passed; not applicable: rebuilt, levels, faults
  signoff: 16 passed, 0 failed

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Closing run (``make signoff``)
     - Release run (``--release``)
     - Not applicable, and why
   * - ``angle_engine`` (revision A)
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
     - ``frozen``: revision A freezes nothing. ``rebuilt``: no committed view. ``levels``: no hardened block inside. ``faults``: no ``[[fault]]`` entry
   * - ``angle_engine_revb`` (revision B)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed
     - ``rebuilt``, ``levels`` and ``faults`` as for revision A

No release bar held either revision beyond the whole run. The configurations list no ``[[fault]]``, so the release bar on project faults had nothing to judge. The project's own checks are shown failing on bad inputs by its ``make *-fault`` targets instead, which the closing run ran for the views of both revisions and for the pin comparison.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Revision A
     - Revision B
   * - ``views`` and ``views-fault``
     - PASS, 9 of 9 fault cases caught
     - PASS, 9 of 9 fault cases caught
   * - ``scan-sim``
     - PASS, 8 chains over 4931 shift edges
     - PASS, 8 chains over 4931 shift edges
   * - ``reset-sim``, netlist and RTL
     - PASS in the runs both, core and axi
     - PASS in the runs both, core and axi
   * - ``bench-4state``
     - PASS, 12 bench runs
     - same RTL
   * - ``check-axi-clock``
     - PASS, 166 paths
     - PASS, 166 paths
   * - ``compare-pins`` and ``compare-pins-fault``
     -
     - PASS, 287 pins; the moved west pin caught
   * - ``check-floorplan-fault``
     - PASS at 7cbacb6, outside the closing run
     - PASS at 7cbacb6, and in the run at d30ed91

Hand-off views
--------------

``make views`` and ``make REVISION=b views`` wrote each revision's views in the closing run, into ``build/views`` and ``build/views_revb``: the GDS, the LEF abstract with antenna figures on its 287 signal pins, Liberty at the slow, typical and fast corners, the final netlist, SPEF at each corner, a stand-alone SDC for ``func`` and for ``shift``, the pin order and the clock insertion of each model. Both view checks ended in ``views: PASS``. The views are built, never committed.

Failed or unchecked
-------------------

- Nothing failed in the closing run or in the release runs.
- Metal density was not checked, since no fill is drawn, and the SRAMs are black boxes in DRC and LVS.
- IR drop is judged with the TopMetal1 pins as ideal supplies. The chip's grid above them is not modelled.
- The views were not read into a chip top.
- Hold at the fast corner has 42 ps of margin in revision A and 32 ps in revision B.
