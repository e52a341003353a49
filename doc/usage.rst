Building and checking
=====================

The angle engine is built from its RTL to GDS, checked and signed off with make. Both revisions come from one synthesized netlist, and the layout targets take ``REVISION=a`` (the default) or ``REVISION=b``. ``LANES=4`` takes every layout, view, check and sign-off target to the four-lane derivative ``angle_engine_4lane`` instead, which is synthesized from ``designs/angle_engine_4lane.json`` and laid out at 140 MHz into ``build/flow_4lane`` with the settings of ``flow/settings/4lane.tcl``, and whose views go to ``build/views_4lane``. It has one grade, so it takes no ``GRADE``. ``LANES=4 REVISION=b`` builds its revision B, ``angle_engine_4lane_revb``, derived from its revision A's placement into ``build/flow_4lane_revb`` with the values of ``flow/settings/4lane_revb.tcl`` as well, and with its views in ``build/views_4lane_revb``. ``BINS=128`` takes the same targets to the fine-angle derivative ``angle_engine_fine``, the three-lane block with 128 angle bins and 512-word banks, synthesized from ``designs/angle_engine_fine.json`` and laid out at 140 MHz into ``build/flow_fine`` with the settings of ``flow/settings/fine.tcl``, with its views in ``build/views_fine``. It has one grade and one revision. Each layout of the base block is built once, at 160 MHz, and signed off at the 160 and 140 MHz speed grades. The views, sign-off and power targets take ``GRADE=160`` (the default) or ``GRADE=140``, and the layout targets ignore it.

Repository
----------

The RTL is in ``rtl/``, the testbench in ``tb/``, the reference model in ``model/`` and the constraints by mode in ``constraints/``, which read the periods and port budgets of both grades from one table. The interface specification, the plan with floorplan, clocking and power, and the notes for chip integration are in ``doc/``. Layout scripts are in ``flow/``, with their settings by stage in ``flow/settings/``. The project's own checks and reports are in ``scripts/``, the sign-off configurations in ``signoff/`` (with the 140 MHz grade's design file in ``designs/``), and the test and fault cases in ``tests/``. ``release/`` holds the checksums of every release from 1.1 on, and the reference views and clock reports of releases 2.0 and 3.0. The runs that decided something are recorded in ``runs/``, and the Runs note there tables them.

Make targets
------------

``make gds`` synthesizes, lays out and writes the final database, netlist, parasitics and GDS under ``build/flow`` (``REVISION=b``: ``build/flow_revb``, derived from revision A's placed database). ``make synth``, ``floorplan``, ``place``, ``cts``, ``groute`` and ``route`` stop at a stage. ``make picture`` draws the small picture of the final layout, and ``make views`` writes the hand-off views and checks them, with each corner's timing model against flat timing. ``make GRADE=140 views`` writes the 140 MHz grade's hand-off SDC and timing models, with copies of the other views, into ``build/views_140`` (``build/views_140_revb`` for revision B) and checks them in the same way.

Flat timing across a hierarchy does not apply, because the block is flat. Keep-outs are the bank channels in both revisions and the east column beside the SRAM rows in revision B (the plan, section Floorplan).

``make timing-classes`` reports setup at the slow corner and hold at the fast corner by path class on the placed, routed and final databases, with the worst path of each class split into cell and wire delay. ``make reports`` writes the placed timing of both modes, the SRAM read path, the update loop, band utilization, wall crossings, congestion and a picture. ``make power-table`` writes the power of the revision's sign-off run at its grade by class, unit and clock gate, and ``make power-low`` runs the power check alone on the short-window run and writes the same tables. ``make clock-tree`` compares the final clock trees with release 3.0's, each SRAM clock pin's slew, lead and wire and each macro's distribution included, or under ``CLOCK_RELEASE=2.0`` with release 2.0's. ``make clock-wires`` checks that no register clock pin sits far behind its leaf buffer (``make clock-wires-fault`` sees that check fail on release 2.0's revision A, after ``make release RELEASE=2.0``). ``scripts/compare_cells.py`` and ``scripts/compare_power.py`` set the placed cells by step and the power tables of two releases side by side. ``make check-spares`` checks the spare groups against their settings, ``make spare-inventory`` tables the free spares, ``make unit-sizes`` synthesizes every unit alone, ``make cell-mix`` counts the final netlist's logic cells by the registers that they feed, and ``make spare-reach REACH=D`` reports the delay of an ``sg13g2_inv_1`` over wires of D and other lengths.

The SRAM clock pins have targets of their own, each run on the final layout with its extracted parasitics:

- ``make sram-clocks`` checks the slew at every ``A_CLK`` and ``B_CLK`` at the slow corner, the routed wire of every buffer that the tree stage adds for them, and the spread between each macro's two pins, against the limits in the tree stage's settings. Each fault is a line of its own, and the last line gives the verdict.
- ``make sram-timing`` tables the worst setup slack at slow and hold slack at fast of each SRAM's read (from ``B_DOUT``), write side (into the ``A`` inputs) and read request (into the ``B`` inputs), beside the lead of its clock pins over its read-word registers.
- ``make clock-skew`` names the earliest and the latest register clock pin of ``clk`` at slow, with the buffers from the clock port down to each. It marks the tree nets that the SRAM clock buffers tap, and gives the spread of the registers below such a tap and of those on branches without one. Where the revision's sign-off report is at hand, its own earliest and latest sinks are placed on the same tree.

The clock tree report (``clocks.txt``) carries the same SRAM pin, macro and distribution lines. ``FINAL_LAYOUT=DIR`` runs these targets on another final folder, such as ``build/release-3.0/tree/build/flow/final``.

``make ci`` is the test command that CI runs. ``make ci-flow`` runs the constraint, layout and floorplan checks of a revision, and ``make early`` the early sign-off of its stitched layout. ``make equiv`` proves the final netlist equal to the RTL with scan held off, and ``make equiv-checked`` does the same for the stitched netlist before the clock tree. ``make signoff-run`` runs the whole sign-off on one revision, which takes about half an hour, with its report under ``build/signoff``. It runs ``angle_engine_160`` (``angle_engine_revb_160`` for revision B), and with ``GRADE=140`` the configuration ``angle_engine`` (``angle_engine_revb``), whose report goes to ``build/signoff/angle_engine``. ``make signoff`` rebuilds both revisions of the block and of the four-lane derivative and the fine-angle derivative from the sources, then runs five sequences side by side, each with its log in ``build/signoff-logs``: revision A at both grades (``make signoff-a``), revision B at both grades with the checks across both revisions (``make signoff-b``), the four-lane derivative with the RTL checks (``make signoff-4lane``), its revision B with the checks across its two revisions (``make signoff-4lane-b``) and the fine-angle derivative with the checks of the released netlists and of its forward compare (``make signoff-fine``), each with the project's own checks below. The whole sign-off runs take turns in three slots (``SIGNOFF_SLOTS``), since each takes up to about 12 GB. ``make ci`` runs the four-lane derivative's part (``make ci-4lane``) and the fine-angle derivative's (``make ci-fine``) beside the base block's (``make ci-base``), and then ``make check-netlists``, which compares the three-lane and four-lane synthesized netlists with the released ones in ``release/netlists.sha256``, and its fault case.

``make release RELEASE=N`` builds an earlier release from its own commit (Releases), and ``RELEASE_GOAL=signoff`` runs that release's own ``make signoff`` instead of its layouts and views.

Own checks
----------

The sign-off command does not make these checks, so ``make signoff`` runs them:

- ``scan-sim``: a shift of every scan chain in the final netlist,
- ``reset-sim``: a four-state simulation in which no control output is unknown after each reset,
- ``bench-4state``: every bench run in the four-state simulator,
- ``check-axi-clock``: every ``s_axi_`` path on ``aclk`` registers,
- ``compare-pins``: revision B's pins against revision A's, of the block or, with ``LANES=4``, of the derivative, on the final layouts or with ``PIN_STAGE=checked`` on the placed ones,
- ``compare-views``: the abstract and pin order against release 3.0's, for both revisions (the derivatives have no earlier release),
- ``ci-flow``: the constraint, layout and floorplan checks of each revision,
- ``check-spares`` and ``spare-inventory``: the spare groups of each revision and the table of free spares,
- ``equiv``: the final netlist proved equal to the RTL,
- ``power-table``, ``power-low`` and ``clock-tree``: the power and clock-tree reports, with ``power-table`` at both grades and ``power-low`` at 160 MHz and on the derivative,
- ``sram-clocks``: the slew, wire and spread of the SRAM clock pins of each revision and of the derivative,
- ``clock-skew``: the register clock skew of the derivatives against their limit of 0.25 ns, which the four-lane revision A misses by a few picoseconds (a listed miss in ``tb/pending``) and its revision B and the fine-angle derivative meet; sign-off's own figure for the fine-angle derivative is above it (``tb/pending``),
- ``check-netlists``: the three-lane and four-lane synthesized netlists against the released checksums, also in ``make release`` from release 4.0 on,
- ``status-mutants``, ``power-checks`` and ``power-mutants``: the bound checks and one-line mutants of the ``STATUS`` and power logic,
- ``views-fault``, ``compare-views-fault``, ``check-floorplan-fault``, ``check-constraints-fault``, ``check-spares-fault``, ``sram-clocks-fault``, ``sram-chain-fault``, ``clock-skew-fault``, ``status-gap-fault``, ``status-limit-fault``, ``power-checks-fault``, ``compare-pins-fault``, ``compare-builds-fault``, ``check-netlists-fault`` and ``forward-compare-fault``: each check on faulty copies. ``forward-compare-fault`` runs the fine-angle derivative's near-miss bench run on a copy of the RTL whose forward compares drop address bit 8, and ``check-netlists-fault`` the netlist check on a copy of the three-lane netlist with one instance renamed.

``scan-sim`` and ``reset-sim`` take the final netlist unless ``NETLIST`` names another, and check it and the chain list first (``netsim-inputs``). ``make compare-builds OTHER_BUILD=DIR`` compares the final DEF and GDS of both revisions in ``build/`` with those of another build folder, byte for byte.

``sram-clocks-fault`` takes release 3.0's final layout of the same revision as its faulty input, which ``make release RELEASE=3.0`` builds where it is missing. It passes only if the check fails there on both clock pins of lane 0 bank 0 in revision A, or of lane 2 bank 0 in revision B, whose edges reach 0.30 and 0.41 ns at slow.

``sram-chain-fault`` runs the tree stage on the placed database with the SRAM clock wire limit lowered to 100 um by ``tests/cases/sram_wire_limit_lowered.tcl``, and passes only if the stage refuses the chain of lane 0 bank 0 (lane 2 bank 0 at four lanes). ``clock-skew-fault`` judges the final layout against a limit of 0.10 ns and passes only if the check fails on it.

Each of the checks above was seen failing on a deliberate fault (the ``*-fault`` targets, with their cases in ``tests/cases`` and the Test cases note there). Six fault targets stand outside ``make signoff``:

- ``scan-sim-fault``: scan chain 3 cut,
- ``reset-sim-fault``: the reset of the ``result_last`` register tied off,
- ``check-axi-clock-fault``: a ``clk`` register at ``s_axi_rdata[0]``,
- ``model-fault``: a faulty copy of a corner's timing model,
- ``cell-mix-fault``: an AXI register renamed out of every unit,
- ``spare-reach-fault``: the SRAM halo widened to 40 um.
