Sign-off of revision A
======================

After the fixes of the first sign-off we ran the whole sign-off twice with
``--record``: once on the layout of commit 40d2fb1, and once on the layout
of commit e0c3898, whose global route at Metal2 0.45 has no overflow. Both
gave ``SIGNOFF PASS``, with 29 checks passed and frozen, rebuilt, levels,
faults and record not applicable. The second run is revision A's sign-off,
and its figures stand in ``runs/signoff.csv``. Each run took 33 minutes,
25 of them in DRC.

Lines of the second run::

  PASS  slack        39 of 39 items passed, 147 s
  PASS  clocks       16 of 16 items passed, 275 s
  PASS  electrical   19 of 19 items passed, 144 s
  PASS  routing      6 of 6 items passed, 300 s
  PASS  antenna      1 of 1 items passed, 72 s
  PASS  ir           2 of 2 items passed, 346 s
          note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal1; VSS over its 24 pin shapes on TopMetal1
  PASS  lvs          10 of 10 items passed, 459 s
  PASS  drc          3 of 3 items passed, 1508 s
          note: density was not checked
  SIGNOFF PASS angle_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off, f4b7bef
     - 40d2fb1
     - e0c3898 (signed off)
   * - Setup WNS, slow, func (ns)
     - +0.696
     - +0.726
     - +0.689
   * - Setup WNS, slow, shift (ns)
     - +2.500
     - +1.901
     - +1.479
   * - Hold WNS, fast, func and shift (ns)
     - +0.062
     - +0.033
     - +0.042
   * - Hold WNS, slow (ns)
     - +0.234
     - +0.243
     - +0.253
   * - TNS, every mode and corner (ns)
     - 0
     - 0
     - 0
   * - Clock skew at port registers, port skew (ns)
     - 0.209, 0.069
     - 0.246, 0.073
     - 0.160, 0.089
   * - Worst clock slew (ps)
     - 61
     - 63
     - 83
   * - IR drop, worst rail
     - 0.14% (VDD)
     - 0.08%
     - 0.11% (VDD), 0.08% (VSS)
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - Placed cells, cell area (um2)
     - 45,177, 849,787
     - 43,698, 835,849
     - 43,943, 839,539
   * - Power (mW)
     - 62.1
     - 61.0
     - 61.6

The worst hold end at the fast corner is ``track_data[6]`` into
``u_track_input.track_beat[6]``, a port path with a minimum input delay of
0 ns against the mean clock arrival, at +0.042 ns. The worst hold between
registers is +0.070 ns, at the AXI address registers.

Findings
--------

- The flow's own timing of both corners in one session reads hold at the
  fast corner about 30 ps better than sign-off, which times one corner at a
  time: +0.077 ns against +0.042 ns on the same database and the same
  rules. A session with the fast corner alone gives +0.048 ns. The hold
  margin of the repairs (0.05 ns) covered the gap here, with little to
  spare.
- A trial with a hold margin of 0.08 ns in the tree and global-route
  repairs put in 644 hold buffers (585 at 0.05 ns), moved the flow's fast
  hold from +0.077 to only +0.081 ns, since the worst ends are port paths
  that already met 0.05, and left one track of global-route overflow. We
  kept 0.05 ns.
- Setup in ``shift`` is bound by ``rst_n`` into the reset pins in test mode,
  so it moves with the reset tree's place from run to run (+2.50 to
  +1.48 ns of 7.142 ns).

Not checked
-----------

- IR drop is fed over every TopMetal1 pin shape of the block, as the
  chip's TopMetal2 grid is not known. The drop above the pins is the
  chip's share.
- Density rules are not run, since no metal fill is drawn.
- The SRAM macros are black boxes in DRC and LVS.
