Releases
========

Every release of the angle engine can be built again from its own commit. ``make release RELEASE=N`` takes that commit from the repository's history into ``build/release-N/tree``, builds both revisions there with the release's own scripts (and, from release 4.0 on, the four-lane derivative, from release 4.1 on in both outlines, and from release 5.0 on the fine-angle derivative), and compares the final layouts and views with the checksums of the release's closing run in ``release/N.sha256`` where they were recorded. No change of the current tree reaches an earlier release, and the checkout must hold the repository's history.

Release 5.0
-----------

Release 5.0 adds the fine-angle derivative ``angle_engine_fine``, built from commit 4540dd7: the three-lane block with 128 angle bins by 16 residual bins a lane, six ``RM_IHPSG13_2P_512x32_c2_bm_bist`` SRAMs and an outline of its own at 140 MHz (1899.84 x 1357.02 um). Release 4.1's six layouts are built again by the same scripts and are byte for byte release 4.1's, and the three-lane and four-lane synthesized netlists are the released ones. Against release 4.1 it has:

- the bin count from the design file's define ``ANGLE_ENGINE_BINS`` (64 unless given), the 512-word wrapper ``sram_2p_512x32``, and ``STATUS`` bit 16, which reads 1 on the derivative (the interface specification, section Fine-angle derivative),
- the level ``angle_engine_fine`` (``make BINS=128``) with its sign-off configuration and locked limits, and its settings in ``flow/settings/fine.tcl`` (the plan, section Fine-angle derivative, reviewed in rows 88 to 100 of the design review), among them a tree-stage rule that delays early clock gates (``gate_early_limit``), off for the other configurations,
- the model, the case generator, the bench and the register access bench taking the bin count, the derivative's own case files and runs, among them ``near_miss``, and ``make forward-compare-fault``,
- ``make check-netlists``, which compares the three-lane and four-lane netlists with ``release/netlists.sha256``, in CI and in ``make release`` from release 4.0 on,
- a clock skew step in the ECO stage (``eco_skew_limit``), set for the derivative alone, which narrows the spread of the register clock arrivals on the routed tree,
- ``make signoff`` with five sequences, whose whole sign-off runs take three slots by weight, a four-lane run two of them.

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 4540dd7 beside the lock folder, took 141 minutes and gave ``SIGNOFF PASS`` on all seven configurations. Of the project's 122 steps, 121 passed, and the one that failed is the four-lane revision A's skew of 0.253 ns, a listed miss. The derivative's register skew is 0.177 ns by sign-off after the ECO stage's skew step, against 0.25 ns. Its figures and every try are in the run record "Fine-angle derivative". The release runs (``--release``) passed on all seven configurations. ``make release RELEASE=5.0`` builds it again from its commit and compares with ``release/5.0.sha256``, which it matched (20 of 20, and both released netlists), and ``make release RELEASE=4.1`` still matched all of ``release/4.1.sha256``. Commit 341822a later made the ECO stage's skew step measure and undo its rounds, and the five layouts built by it match ``release/5.0.sha256`` (run record "Fine-angle derivative", section After the release).

Release 4.1
-----------

Release 4.1 adds revision B of the four-lane derivative, ``angle_engine_4lane_revb``, built from commit 29c97f9 with release 4.0's RTL and four-lane netlist. It is the derivative without an east strip of 141.12 um, derived from its revision A's detailed placement as the base block's revision B is. Release 4.0's five layouts are built again by the same scripts and are byte for byte release 4.0's. Against release 4.0 it has:

- the level ``angle_engine_4lane_revb`` (``make LANES=4 REVISION=b``) with its sign-off configuration and locked limits, its settings in ``flow/settings/4lane_revb.tcl`` (the plan, section Four-lane revision B, reviewed in rows 78 to 87 of the design review),
- three settings of the derivation whose base values leave the base block's revision B as it was: a corner-only east column (``column_keep``) with a density limit beside the rows (``column_density``), and the cells on the SRAM pins held in place (``hold_sram_cells``),
- the pin comparison for either lane count, on the final or the placed databases, and CI taking the derivative's revision B through derivation, floorplan check, pin comparison, early sign-off and the proof of its placed netlist,
- ``make signoff`` with four sequences, whose whole sign-off runs take turns in three slots.

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 29c97f9 beside the lock folder, took 102 minutes and gave ``SIGNOFF PASS`` on all six configurations. Of the project's 100 steps, 99 passed, and the one that failed is the four-lane revision A's skew of 0.253 ns, a listed miss; revision B meets the target at 0.221 ns. Its figures and every try are in the run record "Four-lane revision B". The release runs (``--release``) passed on all six configurations. ``make release RELEASE=4.1`` builds it again from its commit and compares with ``release/4.1.sha256``, which it matched (16 of 16) once after the closing run, and ``make release RELEASE=4.0`` still matched all of ``release/4.0.sha256``.

Release 4.0
-----------

Release 4.0 adds the four-lane derivative ``angle_engine_4lane`` beside release 3.1, built from commit a16fe1d. Release 3.1's two revisions are built again by the same scripts with the same netlist, and their final DEF, GDS, abstracts and pin orders are byte for byte release 3.1's. Against release 3.1 it has:

- the derivative: the same RTL with four lanes from its design file's define, eight SRAMs in an outline of its own at 140 MHz (2027.04 x 1447.74 um), laid out by the same stage scripts with the settings of ``flow/settings/4lane.tcl`` (the plan, section Four-lane derivative, reviewed in rows 66 to 77 of the design review),
- the bench's ``cases`` run reading the model's stream for the lane count that ``STATUS`` reports, with a stream for three and for four lanes,
- a tree stage that refuses an SRAM clock chain whose planned wire from one driver is over the wire limit (``make sram-chain-fault``), and that can place clock gates beside their registers and build the trees of buffers alone, which only the derivative does,
- a skew limit that ``make clock-skew`` judges where a level sets one, 0.25 ns for the derivative,
- ``make signoff`` and ``make ci`` running their sequences side by side.

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit a16fe1d beside the lock folder, took 75 minutes and gave ``SIGNOFF PASS`` on all five configurations. Of the project's 75 steps, 74 passed, and the one that failed is the derivative's skew of 0.253 ns against its target of 0.25 ns, a listed miss. Its figures and every try are in the run record "Four-lane derivative". The release runs (``--release``) passed on all five configurations. ``make release RELEASE=4.0`` builds it again from its commit and compares with ``release/4.0.sha256``, which it matched once after the closing run, and ``make release RELEASE=3.1`` still matched all of ``release/3.1.sha256``. ``.ci/run`` passed from a clean clone of commit ed61f5e with an empty HOME. The later commits change the Makefile and one view fault case alone (run record "Four-lane derivative", section After the release), and a second ``make signoff`` on a clean clone of commit 2126637 gave the same twelve outputs and ``SIGNOFF PASS`` on all five configurations.

Release 3.1
-----------

Release 3.1 is a layout release of both revisions, built from commit a884947, with release 3.0's RTL, synthesized netlist, registers, outline, pins and pin order. One mask set of each revision serves both speed grades: the final DEF and GDS sign off at 160 MHz as ``angle_engine_160`` and ``angle_engine_revb_160``, and at 140 MHz with the requirements' port budgets as ``angle_engine`` and ``angle_engine_revb``. Against release 3.0 it has:

- a new SRAM clock distribution in the tree stage: each macro's lead runs through a chain of ``sg13g2_buf_4`` repeaters at most 200 um of path apart, from the pin of a ``buf_8`` or ``buf_16`` tree net nearest the macro to a last repeater beside its clock pins, with twice the spacing on its wires (the plan, section SRAM clock distribution, reviewed in rows 57 to 65 of the design review before the layout changed),
- hold repaired in ``shift`` as well as in ``func`` at the tree, global-route and ECO stages, which time both modes together,
- constraints that read both grades' periods and budgets from one table, the 140 MHz configurations, design file, hand-off SDC and timing models, and a model check that drives the clock ports with the edge that the integration notes ask of the chip's tree,
- new project checks and reports: the SRAM clock pins' slew, wire and spread (``make sram-clocks``, with a fault case on release 3.0's layouts), each macro's read, write and request slack (``make sram-timing``), the pins that make the clock skew (``make clock-skew``), the SRAM clock lines in the tree report, and timing by path class at 140 MHz.

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit a884947 beside the lock folder, took 134 minutes, passed all 57 steps and gave ``SIGNOFF PASS`` on all four configurations, and the release runs (``--release``) passed on all four. Its figures and every try are in the run record "Release 3.1". ``make release RELEASE=3.1`` builds it again from its commit and compares with ``release/3.1.sha256``, which it matched once after the closing run. ``.ci/run`` passed from a clean clone of commit c7aa558 with an empty HOME (14 passed).

Release 3.0
-----------

Release 3.0 is the 160 MHz grade of both revisions, built from commit e44aae8, and signs off as ``angle_engine_160`` and ``angle_engine_revb_160`` (``signoff/angle_engine_160.toml`` and ``signoff/angle_engine_revb_160.toml``). ``clk`` runs at 6.25 ns and ``aclk`` at 12.5 ns, and the port budgets keep their shares of the period. The function, registers, outline, pins and pin order are release 2.0's, and no RTL line changed. Against release 2.0 it has:

- the constraints and the design's clocks at the new periods, and the locked limits of the grade in ``signoff/``,
- an SRAM clock schedule in the tree stage, which hangs both clock pins of each macro 0.30 ns ahead of its read-word registers (the plan, section Speed grade, reviewed in rows 47 to 56 of ``doc/design_review.rst`` before the layout changed),
- repair to 0.10 ns of setup margin and more hold margin, a repair of far register clock pins at ECO, and sharper ``scan_en`` and ``test_mode`` trees,
- new project reports: timing by path class at each stage (``make timing-classes``), each SRAM's clock pins against its read-word registers and the worst clock-pin slew in the tree report, the far-pin check (``make clock-wires`` and its fault case), and comparisons of the views and clock trees against release 2.0's, kept in ``release/2.0``.

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit e44aae8 beside the lock folder, took 66 minutes, passed all 47 steps and gave ``SIGNOFF PASS`` on both revisions. Its figures, the baseline at 6.25 ns by path class and every try are in the run record "Release 3.0". A second clean build of the same commit gave the same final DEF and GDS of both revisions byte for byte. ``make release RELEASE=3.0`` builds it again from commit e44aae8 and compares with ``release/3.0.sha256``, which it matched once after the closing run. ``make views`` and ``make REVISION=b views`` write the hand-off views, and ``doc/integration.rst`` (section Release 3.0) gives what the chip needs.

Release 2.0
-----------

Release 2.0 is the layout of both revisions that the closing run of commit 14664e6 built from the RTL. Against release 1.2 it has:

- three power changes in the RTL, each with its reason from release 1.2's measured power (the plan, section Power, with the power by class, unit and clock gate that ``scripts/power_table.py`` wrote into ``runs/power``), reviewed in rows 32 to 46 of ``doc/design_review.rst`` before the RTL was written,
- a floorplan that takes its outline from the freeze's synthesized area, so that the smaller netlist keeps release 1.2's die, columns and pins,
- assertion modules bound into the register file, the result output and each bank update (``tb/power_checks.sv``), with fault cases and one-line mutants of every changed line (``make power-checks``, ``make power-checks-fault``, ``make power-mutants``), an assertion in the bank update's RTL, and a second bench of the top that writes every counter with every strobe pattern (``tb/register_access_tb.sv``, an extra bench of both sign-off configurations),
- new project reports: power by class, unit and gate (``make power-table``), the low-occupancy power (``make power-low``), the clock trees and each gate's sinks against release 1.2 (``make clock-tree``), and the abstract and pin order against release 1.2's (``make compare-views``).

It signs off as ``angle_engine`` and ``angle_engine_revb`` (``signoff/angle_engine.toml`` and ``signoff/angle_engine_revb.toml`` at its commit). The command that builds both revisions from the sources and signs them off is::

    make signoff

It took 69 minutes in the closing run. ``make release RELEASE=2.0`` builds release 2.0 again from commit 14664e6 in its own tree and compares its final DEF and GDS, abstracts and pin order with the closing run's checksums (``release/2.0.sha256``). ``make views`` and ``make REVISION=b views`` write the hand-off views, and ``doc/integration.rst`` (section Release 2.0) gives what the chip needs.

Release 2.0 lowers the block's power on the bench workload by 27%, from 62.4 mW to 45.3 mW in revision A and to 45.4 mW in revision B, at the same function, clock, outline and pins, as a full mask set. Three changes make it (the plan, section Power): a peak-finder scan clears only the histogram words that are not zero already, the event counters and the AXI read register load through clock gates of their own, with each counter in two parts, and the result FIFO's slots and the result register load through gates too. What software sees at the ports and registers does not change, and ``REVISION`` still reads 1. The closing run of release 2.0, ``make signoff`` on a clean clone of commit 14664e6 standing beside the lock folder (run record "Release 2.0"), built both revisions from the RTL and gave ``SIGNOFF PASS`` on revision A (``angle_engine``, the full outline) and on revision B (``angle_engine_revb``, the same design without an east strip of 123.84 um), with all 45 steps of the run passing. The figures below come from that run.

Three lanes synthesize to 35,245 standard cells with 7,870 registers. The layouts hold 43,575 (A) and 43,727 (B) placed cells, 858 of them spares, none used. The block was planned for about 32,000 placed cells on an estimate of about 7,000 cells a lane. A lane came out at 11,084 cells with its share of the ports, counters and result FIFO (run record "Synthesis by unit", commit 02d7a69), and three lanes are still the count nearest the planned size (the plan, section Size). The synthesized standard-cell area with scan registers at the RTL freeze was 765,880 um2, and 50% utilization of the free area at 1.4:1 gives revision A's die of 1772.64 x 1266.30 um, which every release keeps.

Release 1.2
-----------

Release 1.2 is the layout of both revisions that the closing run of commit 98f758f built: release 1.1's layouts changed in metal alone, with nine spare cells, to add ``STATUS`` bit 2 (``RESULTS_PENDING``) and the ``REVISION`` field (run record "Release 1.2"). It is built from its own commit, with its own scripts and sign-off configurations, by::

    make release RELEASE=1.2

which takes commit 98f758f from the repository's history into ``build/release-1.2/tree``, builds both revisions' final layouts and views there, and compares their final DEF and GDS and their abstracts and pin order with the checksums of release 1.2's closing run (``release/1.2.sha256``). Release 1.2 in turn builds release 1.1 from its commit, so the command needs the repository's history in the checkout (a shallow clone will not do), and it passes that history to the sub-makes through ``GIT_DIR``. It took about 5 minutes at eight threads on this machine, and every checksum matched. ``make release RELEASE=1.2 RELEASE_GOAL=signoff`` runs release 1.2's own ``make signoff`` there, with its configurations ``angle_engine_eco`` and ``angle_engine_revb_eco``; that was not run for release 2.0, and release 1.2's own closing run stands for it. Release 1.2's power check alone was run again on its layouts for the low-occupancy figure (``make power-low POWER_ROOT=TREE``). Up to release 2.0, ``release/1.2`` kept release 1.2's abstracts, pin order and clock reports for ``make compare-views`` and ``make clock-tree``; from release 3.0 on, ``release/2.0`` keeps release 2.0's.

Release 1.1
-----------

Release 1.1 is the layout of both revisions that the closing run of commit f1eb89a built, the base of release 1.2: release 1.0 with 39 groups of spare cells, less global-route reserve on Metal4 and Metal5, and a GDS without dates (run record "Release 1.1"). ``make release RELEASE=1.1`` builds it from that commit and compares it with ``release/1.1.sha256``. That target was not run for release 2.0, but release 1.2's build above builds release 1.1 from the same commit inside its tree and matched those checksums.

Release 1.0
-----------

Release 1.0 is the layout of both revisions that the closing run at commit f0cdac2 built, without spare cells (run records "Closure of both revisions" and "Release 1.0"). ``make release RELEASE=1.0`` builds it from that commit. No checksums were recorded for it, so that build is not compared. It built both revisions to GDS from that commit in a few minutes, alongside release 2.0's closing run.
