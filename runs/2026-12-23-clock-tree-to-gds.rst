Clock tree to GDS
=================

We took the detailed placement of revision A through the new stages
``cts``, ``groute``, ``route``, ``eco`` and ``final`` and merged the GDS,
with ``make gds``. Each stage starts from the database of the one before.
Timing in the stages is at the slow and fast corners together, and after
routing on parasitics extracted with the kit's IHP rules (capacitance
+12% at slow, -12% at fast). The whole flow from synthesis to GDS takes
about two minutes on eight threads.

Clock tree
----------

The tree builder took clusters of eight sinks (the library's fanout limit)
and a skew bound of 0.15 ns. We first gave it a buffer distance of 160 um,
and then none:

=====================  ==============  ============  =======  ===========
Buffer distance        clk latency     Tree cells    Depth    Tree skew
=====================  ==============  ============  =======  ===========
160 um                 2.75 to 2.92    3,399         29-36    173 ps
300 um                 1.99 to 2.11    1,962         20-24    118 ps
none                   1.63 to 1.83    1,410         8-10     201 ps
=====================  ==============  ============  =======  ===========

The distance made the builder repeat the trunk every 160 um, which doubled
the cells and the latency for no gain in skew, so we left it out. A long
latency costs twice: 5% OCV on a longer unshared path, and a wider gap to
the aclk tree.

Three fixes followed from the first tree:

- The aclk tree (101 registers) came out at 0.48 ns against 1.8 ns for clk.
  Both clocks come from one source with aligned edges and exchange data as
  single-cycle paths, so ``cts.tcl`` now adds ``sg13g2_buf_2`` cells at the
  aclk root while the gap between the registers' mean arrivals is over half
  of what the last cell added (9 to 14 cells).
- Each SRAM clock pin is brought to the mean arrival of the registers that
  drive or read its port, found through the timing graph. The builder left
  them 30 to 150 ps early, and one or two buffers each closed that. Hold
  into the SRAM inputs is then repaired against a hold uncertainty of
  0.1 ns on the SRAM clock pins, twice the SDC's.
- ``scan_en`` and ``test_mode`` are constant in both modes, so the repair
  left their nets whole. They are buffered with the case analysis lifted:
  ``scan_en`` now drives 7,940 pins through a tree of at most eight loads a
  net.

The layout tool also buffered nets against crosstalk, which no limit asks
for. That is turned off in every session.

The clock report of ``make gds`` reads every register, not only those on
port paths, on the final database and its SPEF (commit 33a99ab)::

  clk   slow  registers  7781  insertion min 1.708 mean 1.776 max 1.858 ns  skew 0.151 ns
  clk   fast  registers  7781  insertion min 0.701 mean 0.760 max 0.814 ns  skew 0.113 ns
  aclk  slow  registers   101  insertion min 1.714 mean 1.718 max 1.723 ns  skew 0.009 ns
  aclk  fast  registers   101  insertion min 0.711 mean 0.715 max 0.717 ns  skew 0.006 ns

The twelve SRAM clock pins lie from -68 to +79 ps of the clk mean at slow,
and from -35 to +54 ps at fast. Before the balance stopped at the nearest
buffer, aclk overshot clk by 100 ps after routing. Wire estimates that
follow the IHP extraction rules, rather than the platform's
``setRC.tcl``, keep the routed trees near what the tree stage balanced.

Global route
------------

With the layer adjustments of the first placement (Metal2 0.65), the first
global route left 817 tracks over the adjusted capacity on 350 gcell
edges, all vertical and all in the channel between the banks where it
crosses the wall of SRAM rows 0 and 1 (x 828 to 886 um, y 600 to
1000 um). Every edge still had free physical tracks. Metal2 at 0.5 cut it
to 35 tracks on 29 edges, all at the south mouth of that channel
(y 684 to 734 um). Metal4 at 0 or Metal3 at 0.4 helped less.

The placer filled the channel with logic right up to its mouths. The
place stage now holds logic to 30% density in each channel between banks
and 20 um beyond the rows into the bands. The global route then ended with
no overflow. Later placements left 2 to 3 tracks over at the west column's
mouth below row 1 (x 57 to 122 um, y 684 to 698 um), and Metal2 at 0.45
cleared them. The tightest gcell area is now at 96% of what detailed
routing can fill.

Detailed route and antennas
---------------------------

The router started at 16,495 violations and reached 0 after one
iteration, in 10 s. The route's own antenna check found 80 nets, cured by
81 jumpers and 5 diodes, and ``check_antennas`` is then clean. The router's
DRC report is empty. Fill uses ``sg13g2_fill_1`` to ``_8`` only.

Results
-------

The flow's own figures, on its extraction, at commit 33a99ab:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (detail)
     - Routed (final)
   * - Setup WNS, TNS at slow (ns), func
     - +0.79, 0
     - +0.633, 0
   * - Hold WNS at slow, fast (ns), func
     - ideal clocks
     - +0.264, +0.077
   * - Global-route overflow
     - 81 tracks on 72 edges (first placement)
     - 0
   * - Router DRC, antennas
     - 
     - 0, 0
   * - Cells without fill
     - 41,758
     - 43,944

The ECO stage found every corner within its margins (0.03 ns) and passed
the routed database on unchanged. Its repair path was tried once with a
hold margin of 0.12 ns: 1,490 hold buffers went in, were legalized around
the locked cells and routed to 0 violations in 2.4 s.

Not checked in this run
-----------------------

- The flow's own timing is func only. Shift is timed by sign-off.
- IR drop, DRC and LVS are left to sign-off (see the sign-off record).
