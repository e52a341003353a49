First sign-off of the routed layout
===================================

We ran the whole sign-off (``signoff run signoff/angle_engine.toml``) on
the first routed layout of revision A (commit f4b7bef). It took 29 minutes,
of which DRC with the extra rules took 26.

Verdict
-------

``SIGNOFF FAIL``: 24 checks passed, and bench, coverage, mutants,
structure, electrical and record failed. Every layout, timing and deck
check that the layout decides passed::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed, 349 s
  PASS  drc          3 of 3 items passed, 1571 s
  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 8 ports meet logic with no buffer or pad between:
          scan_out[0], scan_out[1], ...
  FAIL  structure    5 of 7 items passed
          fail constant_output: 4 constant outputs not listed ...: s_axi_bresp[0], ...
          fail unread_input: 10 unread inputs not listed ...: s_axi_araddr[0], ...

Figures
-------

==============================  ===========  ===========
Figure                          func         shift
==============================  ===========  ===========
Setup WNS, slow corner (ns)     +0.696       +2.500
Hold WNS, fast corner (ns)      +0.062       +0.062
Hold WNS, slow corner (ns)      +0.234       +0.234
==============================  ===========  ===========

TNS is 0 in every mode and corner. Clock skew at the port registers is
0.209 ns, port skew 0.069 ns and the worst clock slew 61 ps. Static IR drop
is 0.14% on VDD and 0.07% on VSS at 62 mW, fed over the TopMetal1 pin
shapes. DRC finds 0 markers in the main, extra and well decks, and the
router's checker finds 0 violations. The layout holds 45,177 placed cells
with 849,787 um2 of cell area, 65.5% of the core with the SRAMs.

Causes and fixes
----------------

- ``port_buffers``: the scan stitch gates each ``scan_out`` with
  ``scan_en``, so in ``func`` the port is constant and ``buffer_ports``
  passes it by. The clock stage now puts a buffer on every output whose
  driver is not one (commit f4cd340). A partial run on the rebuilt layout
  then passed electrical, 19 of 19.
- ``structure``: the AXI responses are always OKAY, and address bits 1:0
  and the PROT inputs are ignored, as the interface specification states.
  They are listed under ``[[allow]]`` with that reason (commit 605d214).
  structure then passed, 7 of 7.
- ``bench`` failed on seven rows of the bench's pending list under which
  nothing failed any more, ``mutants`` could not run its first draw
  (``BENCH FAIL window 0 lane 0 beat 0`` on the RTL as the mutant simulator
  read it), and ``coverage`` reached 89.5% of lines and 89.8% of branches
  against 90%. These belong to the RTL and the testbench, which changed
  after this run.
- ``record`` fails until ``runs/signoff.csv`` holds a row, which the next
  whole run writes with ``--record``.

Not checked
-----------

- IR drop is fed over every TopMetal1 pin shape of the block, because the
  chip's TopMetal2 grid is not known yet. The drop that the chip adds above
  the pins is not counted.
- Density rules were not run (``note: density was not checked``), since no
  fill is drawn in the GDS.
