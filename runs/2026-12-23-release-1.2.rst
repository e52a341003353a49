Release 1.2
===========

Release 1.2 adds ``STATUS`` bit 2 (``RESULTS_PENDING``) and the ``REVISION`` field (bits 15:12, reading 1), as the interface specification gives them under Status. The change is made in metal alone on release 1.1's final layout of each revision, with nine spare cells of release 1.1's groups, so the base masks of release 1.1 stand. The plan gives the logic and the placement in its section Results pending in metal, and review rows 20 to 31 the cases that were tried against it.

The release layouts are built from commit 98f758f. The closing run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of that commit with an empty build folder, standing beside the lock folder so that ``lock`` was judged. It took 65 minutes, gave ``SIGNOFF PASS`` on both changed revisions, and all 38 of its steps passed::

  SIGNOFF PASS angle_engine-eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS angle_engine_revb-eco: 30 passed; not applicable: rebuilt, levels, faults, record
  signoff: 38 passed, 0 failed

``runs/signoff.csv`` was written by this run. Release 1.1's own configurations were run on release 1.1's layouts by ``make signoff-base`` and ``make REVISION=b signoff-base`` in a first closing clone of commit 96f67ea, whose base build is the same (the checksums of ``make base`` matched in both clones). Release 1.1's tree lies in ``build/base/tree``, where no lock folder stands beside it, so ``lock`` had nothing to compare there::

  SIGNOFF PASS angle_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS angle_engine_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

That first clone's own ``make signoff`` was stopped after these two runs, because its sign-off run of the changed layouts would have found no synthesized netlist of the changed RTL: no target of that commit built it. Commit 98f758f has ``make gds``, ``signoff-run`` and ``equiv`` build it, and moved release 1.1's configurations out of ``make signoff``.

Release runs
------------

After the closing run, from the same clone and build, the sign-off command ran with its release bars on each changed revision::

  signoff run signoff/angle_engine_eco.toml --release --out build/signoff_release/angle_engine-eco
  signoff run signoff/angle_engine_revb_eco.toml --release --out build/signoff_release/angle_engine_revb-eco

Both gave ``SIGNOFF PASS``, with ``lock`` comparing the project's copies with the locked limits, and ``record`` finding every figure within its bounds of the ``runs/signoff.csv`` that the closing run had written::

  SIGNOFF PASS angle_engine-eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS angle_engine_revb-eco: 31 passed; not applicable: rebuilt, levels, faults

No view is listed for ``rebuilt``, the block holds no hardened block for ``levels``, and the configurations list no ``[[fault]]``. The release runs did not run the kit's extra DRC rules (``the kit's extra rules were not run: this is a release of over 10,000 cells``); the closing run's DRC did run them on the same GDS and found nothing. No ``[[allow]]`` or ``except`` entry was needed for the change: ``equiv``, ``rtl``, ``structure`` and ``frozen`` passed with the used spares in.

The change
----------

The RTL change is in ``register_file.sv`` and in the top, which now passes ``window_accepted`` and ``windows_outstanding`` to the register file. ``STATUS`` reads ``{16'd0, REVISION, LANES, 5'd0, results_pending, window_open, clearing}`` with ``results_pending = windows_outstanding + window_accepted > window_open``. Synthesis of the changed RTL gives 36,182 cells, 252 more than release 1.1's 35,930, which is what the sign-off's ``equiv`` and ``synth`` figures read.

The registers whose next-state function changed are ``u_register_file.read_data[2]`` and ``u_register_file.read_data[12]``, and no other. This was found by one run of the equivalence tool on release 1.1's final netlist of revision A against the changed RTL, with the job of ``make equiv``, which is not a make target::

  Found difference for PO: s_axi_rdata[12] (index 0)
  diagnosis: points that differ, with registers paired by name or behaviour (2): _3236_[2]:data, _3236_[12]:data
  Verdict: NOT-EQUIVALENT (exit 1)

(``_3236_`` is the reference's name of the ``read_data`` register.) The patch ``flow/patch/results_pending.txt`` is written by hand against release 1.1's netlist. It forms ``pending = outstanding[1] OR majority(outstanding[0], accepted, NOT open)`` from the three registers and adds it, with the existing STATUS decode, at the last gate of each read tree:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Type
     - Inputs
     - Output
   * - ``open_low``
     - ``inv_1``
     - ``window_open``
     - NOT open
   * - ``pending_equal``
     - ``xnor2_1``
     - ``windows_outstanding[0]``, ``window_accepted``
     - the two equal
   * - ``pending_vote``
     - ``mux2_1``
     - NOT open, ``windows_outstanding[0]``, select the XNOR
     - majority
   * - ``pending_low``
     - ``nor2_1``
     - ``windows_outstanding[1]``, majority
     - NOT pending
   * - ``pending_high``
     - ``inv_1``
     - NOT pending
     - pending
   * - ``read2_low``
     - ``a21oi_1``
     - STATUS decode (``_31828_/Y``), pending, bit 2's tree (``_31926_/Y``, moved off its net)
     - NOT new bit 2 value
   * - ``read2_value``
     - ``inv_1``
     - NOT new bit 2 value
     - bit 2's tree net, to its buffers and the read register
   * - ``read12_low``
     - ``nor2_1``
     - bit 12's tree (``_32087_/Y``, moved off its net), STATUS decode
     - NOT new bit 12 value
   * - ``read12_value``
     - ``inv_1``
     - NOT new bit 12 value
     - bit 12's tree net

The sign-off's ``equiv`` proved each changed layout equal to the changed RTL's synthesized netlist, and ``make equiv`` proved each changed netlist equal to the changed RTL (``equivalent``).

Spares used and left
--------------------

``flow/metal.tcl`` takes the free spares by query of the ``spare_`` prefix and maps each patch cell to one of its type, choosing by the half-perimeter of the nets it joins (the plan, section Results pending in metal). Both revisions used nine spares in two groups:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Revision A spare
     - Revision B spare
   * - ``open_low``
     - ``spare_g29_inv_1_1`` at (238.80, 625.59)
     - ``spare_g24_inv_1_1`` at (29.52, 500.85)
   * - ``pending_equal``
     - ``spare_g29_xnor2_1_0`` at (221.28, 633.15)
     - ``spare_g24_xnor2_1_0`` at (12.00, 508.41)
   * - ``pending_vote``
     - ``spare_g29_mux2_1_0`` at (221.76, 629.37)
     - ``spare_g24_mux2_1_0`` at (12.48, 504.63)
   * - ``pending_low``
     - ``spare_g29_nor2_1_1`` at (234.72, 629.37)
     - ``spare_g24_nor2_1_1`` at (25.44, 504.63)
   * - ``pending_high``
     - ``spare_g29_inv_1_0`` at (238.80, 621.81)
     - ``spare_g24_inv_1_0`` at (29.52, 497.07)
   * - ``read2_low``
     - ``spare_g16_a21oi_1_0`` at (447.12, 258.93)
     - ``spare_g16_a21oi_1_0`` at (447.12, 258.93)
   * - ``read2_value``
     - ``spare_g16_inv_1_1`` at (457.68, 251.37)
     - ``spare_g16_inv_1_1`` at (457.68, 251.37)
   * - ``read12_low``
     - ``spare_g16_nor2_1_0`` at (451.68, 258.93)
     - ``spare_g16_nor2_1_0`` at (451.68, 258.93)
   * - ``read12_value``
     - ``spare_g16_inv_1_0`` at (457.68, 247.59)
     - ``spare_g16_inv_1_0`` at (457.68, 247.59)


``make spare-inventory`` on each changed layout: ``inventory: 615 free and 9 used spares in 39 groups, 6 regions`` (A and B). The spare check passes on the changed layouts with the used spares listed (``spares: PASS 39 groups, 615 free and 9 used spare cells``).

Nets rerouted and masks
-----------------------

The stage cuts the used inputs from their ties, connects the patch, takes the wiring off every net that lost a pin (the tie nets and the two tree nets) and routes it again with the new nets on Metal1 to Metal4, incrementally and then in detail. Nets that only gained a pin keep their wiring, and the router adds the branch. The sign-off's ``frozen`` figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 23
     - 21


The router moved two neighbouring nets besides the patch's (``net2675`` and ``net576`` in revision A). ``make compare-masks`` compared each changed GDS with release 1.1's layer by layer:

Revision A::

  masks: 27 of 34 layers alike, compared in 21.3 s
  masks: 7 masks to reorder
  masks: MASK Metal1: Metal1.drawing 8/0
  masks: MASK Via1: Via1.drawing 19/0
  masks: MASK Metal2: Metal2.drawing 10/0
  masks: MASK Via2: Via2.drawing 29/0
  masks: MASK Metal3: Metal3.drawing 30/0
  masks: MASK Via3: Via3.drawing 49/0
  masks: MASK Metal4: Metal4.drawing 50/0
  masks: PASS

Revision B::

  masks: 27 of 34 layers alike, compared in 23.7 s
  masks: 7 masks to reorder
  masks: MASK Metal1: Metal1.drawing 8/0
  masks: MASK Via1: Via1.drawing 19/0
  masks: MASK Metal2: Metal2.drawing 10/0
  masks: MASK Via2: Via2.drawing 29/0
  masks: MASK Metal3: Metal3.drawing 30/0
  masks: MASK Via3: Via3.drawing 49/0
  masks: MASK Metal4: Metal4.drawing 50/0
  masks: PASS


The masks to order again are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 in both revisions. Every base layer, and Via4, Metal5, TopVia1 and TopMetal1, are release 1.1's. ``make compare-views`` found the LEF abstract and the pin order of both revisions byte for byte equal to release 1.1's.

New paths and nets against the reach
------------------------------------

``make patch-report`` times each revision in one session per corner with that corner's parasitics. Stage delay is from the driver's input to the load pin, driver and wire, on the worst path through the load. The net length is that of the whole net, so an existing net that gained a branch counts all its wire.

Revision A, slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - From
     - To
     - Net length (um)
     - Stage delay, slow (ns)
     - Slew, slow (ns)
   * - ``_03838_``
     - ``_31828_/Y``
     - ``spare_g16_a21oi_1_0/A1``
     - 152.9
     - 0.526
     - 0.375
   * - ``_03838_``
     - ``_31828_/Y``
     - ``spare_g16_nor2_1_0/B``
     - 152.9
     - 0.526
     - 0.375
   * - ``_03936_``
     - ``spare_g16_inv_1_1/Y``
     - ``rebuffer4599/A``
     - 129.4
     - 0.174
     - 0.140
   * - ``_04097_``
     - ``spare_g16_inv_1_0/Y``
     - ``rebuffer4606/A``
     - 126.5
     - 0.225
     - 0.210
   * - ``results_equal``
     - ``spare_g29_xnor2_1_0/Y``
     - ``spare_g29_mux2_1_0/S``
     - 6.6
     - 0.248
     - 0.160
   * - ``results_open_low``
     - ``spare_g29_inv_1_1/Y``
     - ``spare_g29_mux2_1_0/A0``
     - 21.0
     - 0.193
     - 0.140
   * - ``results_pending``
     - ``spare_g29_inv_1_0/Y``
     - ``spare_g16_a21oi_1_0/A2``
     - 573.3
     - 0.365
     - 0.361
   * - ``results_pending_low``
     - ``spare_g29_nor2_1_1/Y``
     - ``spare_g29_inv_1_0/A``
     - 9.7
     - 0.111
     - 0.109
   * - ``results_read12_low``
     - ``spare_g16_nor2_1_0/Y``
     - ``spare_g16_inv_1_0/A``
     - 15.8
     - 0.140
     - 0.101
   * - ``results_read2_low``
     - ``spare_g16_a21oi_1_0/Y``
     - ``spare_g16_inv_1_1/A``
     - 17.7
     - 0.130
     - 0.147
   * - ``results_value12``
     - ``_32087_/Y``
     - ``spare_g16_nor2_1_0/A``
     - 145.6
     - 0.205
     - 0.241
   * - ``results_value2``
     - ``_31926_/Y``
     - ``spare_g16_a21oi_1_0/B1``
     - 201.9
     - 0.242
     - 0.229
   * - ``results_vote``
     - ``spare_g29_mux2_1_0/X``
     - ``spare_g29_nor2_1_1/B``
     - 14.6
     - 0.234
     - 0.070
   * - ``u_hit_input.window_accepted``
     - ``u_hit_input.window_accepted$_DFF_PP0_/Q``
     - ``spare_g29_xnor2_1_0/B``
     - 208.4
     - 0.563
     - 0.315
   * - ``u_hit_input.window_open``
     - ``u_hit_input.window_open$_DFFE_PP0P_/Q``
     - ``spare_g29_inv_1_1/A``
     - 751.6
     - 0.827
     - 0.676
   * - ``u_result_output.windows_outstanding\[0\]``
     - ``u_result_output.windows_outstanding\[0\]$_DFF_PP0_/Q``
     - ``spare_g29_mux2_1_0/A1``
     - 180.3
     - 0.526
     - 0.266
   * - ``u_result_output.windows_outstanding\[0\]``
     - ``u_result_output.windows_outstanding\[0\]$_DFF_PP0_/Q``
     - ``spare_g29_xnor2_1_0/A``
     - 180.3
     - 0.526
     - 0.266
   * - ``u_result_output.windows_outstanding\[1\]``
     - ``u_result_output.windows_outstanding\[1\]$_DFF_PP0_/Q``
     - ``spare_g29_nor2_1_1/A``
     - 241.6
     - 0.562
     - 0.314

Revision B, slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - From
     - To
     - Net length (um)
     - Stage delay, slow (ns)
     - Slew, slow (ns)
   * - ``_03838_``
     - ``_31828_/Y``
     - ``spare_g16_a21oi_1_0/A1``
     - 143.1
     - 0.544
     - 0.389
   * - ``_03838_``
     - ``_31828_/Y``
     - ``spare_g16_nor2_1_0/B``
     - 143.1
     - 0.544
     - 0.389
   * - ``_03936_``
     - ``spare_g16_inv_1_1/Y``
     - ``rebuffer4599/A``
     - 64.0
     - 0.146
     - 0.110
   * - ``_04097_``
     - ``spare_g16_inv_1_0/Y``
     - ``rebuffer4606/A``
     - 238.4
     - 0.264
     - 0.259
   * - ``results_equal``
     - ``spare_g24_xnor2_1_0/Y``
     - ``spare_g24_mux2_1_0/S``
     - 5.1
     - 0.221
     - 0.104
   * - ``results_open_low``
     - ``spare_g24_inv_1_1/Y``
     - ``spare_g24_mux2_1_0/A0``
     - 22.8
     - 0.107
     - 0.075
   * - ``results_pending``
     - ``spare_g24_inv_1_0/Y``
     - ``spare_g16_a21oi_1_0/A2``
     - 663.2
     - 0.508
     - 0.600
   * - ``results_pending_low``
     - ``spare_g24_nor2_1_1/Y``
     - ``spare_g24_inv_1_0/A``
     - 12.2
     - 0.063
     - 0.084
   * - ``results_read12_low``
     - ``spare_g16_nor2_1_0/Y``
     - ``spare_g16_inv_1_0/A``
     - 15.8
     - 0.157
     - 0.104
   * - ``results_read2_low``
     - ``spare_g16_a21oi_1_0/Y``
     - ``spare_g16_inv_1_1/A``
     - 17.6
     - 0.112
     - 0.163
   * - ``results_value12``
     - ``_32087_/Y``
     - ``spare_g16_nor2_1_0/A``
     - 226.8
     - 0.252
     - 0.295
   * - ``results_value2``
     - ``_31926_/Y``
     - ``spare_g16_a21oi_1_0/B1``
     - 92.8
     - 0.175
     - 0.154
   * - ``results_vote``
     - ``spare_g24_mux2_1_0/X``
     - ``spare_g24_nor2_1_1/B``
     - 13.6
     - 0.253
     - 0.059
   * - ``u_hit_input.window_accepted``
     - ``u_hit_input.window_accepted$_DFF_PP0_/Q``
     - ``spare_g24_xnor2_1_0/B``
     - 311.4
     - 0.524
     - 0.186
   * - ``u_hit_input.window_open``
     - ``u_hit_input.window_open$_DFFE_PP0P_/Q``
     - ``spare_g24_inv_1_1/A``
     - 148.7
     - 0.463
     - 0.179
   * - ``u_result_output.windows_outstanding\[0\]``
     - ``u_result_output.windows_outstanding\[0\]$_DFF_PP0_/Q``
     - ``spare_g24_xnor2_1_0/A``
     - 186.2
     - 0.511
     - 0.267
   * - ``u_result_output.windows_outstanding\[0\]``
     - ``u_result_output.windows_outstanding\[0\]$_DFF_PP0_/Q``
     - ``spare_g24_mux2_1_0/A1``
     - 186.2
     - 0.511
     - 0.267
   * - ``u_result_output.windows_outstanding\[1\]``
     - ``u_result_output.windows_outstanding\[1\]$_DFF_PP0_/Q``
     - ``spare_g24_nor2_1_1/A``
     - 165.7
     - 0.511
     - 0.268


The plan's reach held for the nets that the patch made inside a group, and did not hold for the pending net: it runs 573.3 um (A) and 663.2 um (B) from an ``inv_1``, two to three times the 230 um reach, and takes 0.365 ns (A) and 0.508 ns (B) at slow against the plan's 0.247 ns for 230 um. The gained branches of ``window_open``, ``window_accepted`` and ``windows_outstanding`` carry up to 0.83 ns at slow with the existing wire. The paths have setup slack to spare, so no repeater was needed. Setup and hold slack of the worst path through each patch cell:

Revision A, slack in ns:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Output
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - read2_low
     - ``spare_g16_a21oi_1_0/Y``
     - 0.849
     - 3.342
     - 4.741
     - 1.934
     - 1.114
     - 0.659
   * - read2_value
     - ``spare_g16_inv_1_1/Y``
     - 0.849
     - 3.342
     - 4.741
     - 1.934
     - 1.114
     - 0.659
   * - read12_low
     - ``spare_g16_nor2_1_0/Y``
     - 1.162
     - 3.583
     - 4.889
     - 2.112
     - 1.222
     - 0.725
   * - read12_value
     - ``spare_g16_inv_1_0/Y``
     - 1.162
     - 3.583
     - 4.889
     - 2.112
     - 1.222
     - 0.725
   * - pending_high
     - ``spare_g29_inv_1_0/Y``
     - 3.517
     - 4.951
     - 5.732
     - 2.178
     - 1.238
     - 0.735
   * - pending_low
     - ``spare_g29_nor2_1_1/Y``
     - 3.517
     - 4.951
     - 5.732
     - 2.178
     - 1.238
     - 0.735
   * - pending_vote
     - ``spare_g29_mux2_1_0/X``
     - 3.517
     - 4.951
     - 5.732
     - 2.325
     - 1.333
     - 0.798
   * - pending_equal
     - ``spare_g29_xnor2_1_0/Y``
     - 3.646
     - 5.002
     - 5.746
     - 2.464
     - 1.418
     - 0.855
   * - open_low
     - ``spare_g29_inv_1_1/Y``
     - 3.517
     - 4.951
     - 5.732
     - 2.709
     - 1.545
     - 0.916

Revision B, slack in ns:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Output
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - open_low
     - ``spare_g24_inv_1_1/Y``
     - 3.848
     - 5.097
     - 5.789
     - 2.429
     - 1.420
     - 0.875
   * - pending_equal
     - ``spare_g24_xnor2_1_0/Y``
     - 3.596
     - 4.938
     - 5.681
     - 2.470
     - 1.431
     - 0.873
   * - pending_vote
     - ``spare_g24_mux2_1_0/X``
     - 3.596
     - 4.938
     - 5.681
     - 2.333
     - 1.348
     - 0.817
   * - pending_low
     - ``spare_g24_nor2_1_1/Y``
     - 3.596
     - 4.938
     - 5.681
     - 2.153
     - 1.235
     - 0.744
   * - pending_high
     - ``spare_g24_inv_1_0/Y``
     - 3.596
     - 4.938
     - 5.681
     - 2.153
     - 1.235
     - 0.744
   * - read2_low
     - ``spare_g16_a21oi_1_0/Y``
     - 1.125
     - 3.439
     - 4.726
     - 1.756
     - 1.017
     - 0.615
   * - read2_value
     - ``spare_g16_inv_1_1/Y``
     - 1.125
     - 3.439
     - 4.726
     - 1.756
     - 1.017
     - 0.615
   * - read12_low
     - ``spare_g16_nor2_1_0/Y``
     - 1.294
     - 3.603
     - 4.837
     - 2.167
     - 1.270
     - 0.767
   * - read12_value
     - ``spare_g16_inv_1_0/Y``
     - 1.294
     - 3.603
     - 4.837
     - 2.167
     - 1.270
     - 0.767


Timing against release 1.1
--------------------------

Release 1.1's figures are those of its own configurations on its layouts, from ``make signoff-base`` above. Setup is at the slow corner and hold at the fast one unless the row says otherwise.

Revision A:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Setup, func, slow (ns)
     - +0.715
     - +0.714
     - -0.002
   * - Setup, func, typical (ns)
     - +1.336
     - +1.334
     - -0.002
   * - Setup, func, fast (ns)
     - +1.679
     - +1.678
     - -0.001
   * - Setup, shift, slow (ns)
     - +1.710
     - +1.710
     - +0.000
   * - Hold, func, slow (ns)
     - +0.254
     - +0.254
     - +0.000
   * - Hold, func, typical (ns)
     - +0.133
     - +0.133
     - +0.000
   * - Hold, func, fast (ns)
     - +0.061
     - +0.061
     - +0.000
   * - Hold, shift, fast (ns)
     - +0.061
     - +0.061
     - +0.000
   * - Clock skew (ns)
     - 0.157
     - 0.157
     - +0.000
   * - Power, bench workload (mW)
     - 62.377
     - 62.380
     - +0.002
   * - IR drop, worst rail (%)
     - 0.101
     - 0.101
     - +0.000
   * - Placed cells
     - 44,751
     - 44,751
     - +0
   * - Synthesized cells
     - 35,930
     - 36,182
     - +252
   * - Wire length (um)
     - 2,327,137
     - 2,328,874
     - +1,738
   * - Setup of read_data[2], func, slow (ns)
     - +1.356
     - +0.952
     - -0.404
   * - Setup of read_data[12], func, slow (ns)
     - +1.683
     - +1.228
     - -0.456
   * - Hold of read_data[2], func, fast (ns)
     - +0.341
     - +0.341
     - +0.000
   * - Hold of read_data[12], func, fast (ns)
     - +0.259
     - +0.259
     - +0.000

Revision B:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Setup, func, slow (ns)
     - +0.526
     - +0.526
     - +0.000
   * - Setup, func, typical (ns)
     - +1.319
     - +1.318
     - -0.001
   * - Setup, func, fast (ns)
     - +1.666
     - +1.665
     - -0.001
   * - Setup, shift, slow (ns)
     - +1.448
     - +1.448
     - +0.000
   * - Hold, func, slow (ns)
     - +0.164
     - +0.164
     - +0.000
   * - Hold, func, typical (ns)
     - +0.101
     - +0.101
     - +0.000
   * - Hold, func, fast (ns)
     - +0.055
     - +0.055
     - +0.000
   * - Hold, shift, fast (ns)
     - +0.055
     - +0.055
     - +0.000
   * - Clock skew (ns)
     - 0.197
     - 0.197
     - -0.000
   * - Power, bench workload (mW)
     - 62.406
     - 62.407
     - +0.001
   * - IR drop, worst rail (%)
     - 0.114
     - 0.114
     - +0.000
   * - Placed cells
     - 44,480
     - 44,480
     - +0
   * - Synthesized cells
     - 35,930
     - 36,182
     - +252
   * - Wire length (um)
     - 2,374,493
     - 2,376,210
     - +1,717
   * - Setup of read_data[2], func, slow (ns)
     - +1.412
     - +1.168
     - -0.244
   * - Setup of read_data[12], func, slow (ns)
     - +1.926
     - +1.327
     - -0.599
   * - Hold of read_data[2], func, fast (ns)
     - +0.414
     - +0.414
     - +0.000
   * - Hold of read_data[12], func, fast (ns)
     - +0.280
     - +0.280
     - +0.000


The read registers of bits 2 and 12 lost slack to the two gates in their trees, and stay far from binding. The block's worst setup and hold endpoints are release 1.1's.

Worst endpoints
---------------

The five worst endpoints of each check, by unit, from the closing run's timing reports (``scripts/worst_endpoints.py``).

Revision A
^^^^^^^^^^

Setup, func, slow_1p08V_125C
""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_register_file.counter[415]$_DFF_PP0_``
     - register_file
     - clk
     - +0.714
   * - ``u_register_file.counter[255]$_DFF_PP0_``
     - register_file
     - clk
     - +0.724
   * - ``u_hit_input.hit_ready$_DFF_PP0_``
     - hit_input
     - clk
     - +0.729
   * - ``u_register_file.counter[383]$_DFF_PP0_``
     - register_file
     - clk
     - +0.734
   * - ``u_register_file.counter[159]$_DFF_PP0_``
     - register_file
     - clk
     - +0.739

Setup, shift, slow_1p08V_125C
"""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[6]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.710
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[1]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.710
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[2]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.710
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[3]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.710
   * - ``g_lane[0].u_lane.u_peak_finder.scan_address_q[4]$_DFFE_PP0P_``
     - lane 0 peak_finder
     - path delay
     - +1.711

Hold, func, fast_1p32V_m40C
"""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[60]$_DFF_P_``
     - track_input
     - clk
     - +0.061
   * - ``u_hit_input.lane_hit_data[56]$_DFF_P_``
     - hit_input
     - clk
     - +0.066
   * - ``u_hit_input.lane_hit_data[51]$_DFF_P_``
     - hit_input
     - clk
     - +0.067
   * - ``u_hit_input.lane_hit_data[117]$_DFF_P_``
     - hit_input
     - clk
     - +0.068
   * - ``u_track_input.track_beat[59]$_DFF_P_``
     - track_input
     - clk
     - +0.069

Hold, shift, fast_1p32V_m40C
""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_track_input.track_beat[60]$_DFF_P_``
     - track_input
     - clk
     - +0.061
   * - ``u_hit_input.lane_hit_data[56]$_DFF_P_``
     - hit_input
     - clk
     - +0.066
   * - ``u_hit_input.lane_hit_data[51]$_DFF_P_``
     - hit_input
     - clk
     - +0.067
   * - ``u_hit_input.lane_hit_data[117]$_DFF_P_``
     - hit_input
     - clk
     - +0.068
   * - ``u_track_input.track_beat[59]$_DFF_P_``
     - track_input
     - clk
     - +0.069

Revision B
^^^^^^^^^^

Setup, func, slow_1p08V_125C
""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``u_register_file.counter[383]$_DFF_PP0_``
     - register_file
     - clk
     - +0.526
   * - ``g_lane[0].u_lane.u_angle_pipeline.a10_high[22]$_DFF_P_``
     - lane 0 angle_pipeline
     - clk
     - +0.584
   * - ``g_lane[1].u_lane.u_time_gate.t1_high[22]$_DFF_P_``
     - lane 1 time_gate
     - clk
     - +0.591
   * - ``g_lane[0].u_lane.u_angle_pipeline.a10_low[22]$_DFF_P_``
     - lane 0 angle_pipeline
     - clk
     - +0.611
   * - ``u_register_file.counter[255]$_DFF_PP0_``
     - register_file
     - clk
     - +0.615

Setup, shift, slow_1p08V_125C
"""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[0].u_lane.u_result_queue.pairs[15]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.448
   * - ``g_lane[0].u_lane.u_result_queue.pairs[16]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.448
   * - ``g_lane[0].u_lane.u_result_queue.pairs[13]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.448
   * - ``g_lane[0].u_lane.u_result_queue.pairs[4]$_DFFE_PP0P_``
     - lane 0 result_queue
     - path delay
     - +1.448
   * - ``g_lane[0].u_lane.u_peak_finder.p2_first$_DFF_PP0_``
     - lane 0 peak_finder
     - path delay
     - +1.480

Hold, func, fast_1p32V_m40C
"""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[2].u_lane.u_track_sets.g_set[0].t0_q[18]$_DFF_P_``
     - lane 2 track_sets
     - clk
     - +0.055
   * - ``u_track_input.track_beat[7]$_DFF_P_``
     - track_input
     - clk
     - +0.057
   * - ``u_track_input.track_beat[4]$_DFF_P_``
     - track_input
     - clk
     - +0.061
   * - ``u_track_input.track_beat[25]$_DFF_P_``
     - track_input
     - clk
     - +0.062
   * - ``g_lane[2].u_lane.u_track_sets.g_set[0].t0_q[2]$_DFF_P_``
     - lane 2 track_sets
     - clk
     - +0.063

Hold, shift, fast_1p32V_m40C
""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Group
     - Slack (ns)
   * - ``g_lane[2].u_lane.u_track_sets.g_set[0].t0_q[18]$_DFF_P_``
     - lane 2 track_sets
     - clk
     - +0.055
   * - ``u_track_input.track_beat[7]$_DFF_P_``
     - track_input
     - clk
     - +0.057
   * - ``u_track_input.track_beat[4]$_DFF_P_``
     - track_input
     - clk
     - +0.061
   * - ``u_track_input.track_beat[25]$_DFF_P_``
     - track_input
     - clk
     - +0.062
   * - ``g_lane[2].u_lane.u_track_sets.g_set[0].t0_q[2]$_DFF_P_``
     - lane 2 track_sets
     - clk
     - +0.063


Tries
-----

The stage was judged after each try by the layer comparison of its DEF with release 1.1's and by its own timing report, in a second each. None but the last was kept.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - Patch at the read registers in the south band, greedy mapping by the centre of each cell's pins
     - The decode and the tree roots stand in the middle band, so the new nets crossed SRAM row 2 round its ends: 650 to 940 um, and the mapping pulled cells to group 16 away from their pins
   * - 2
     - Patch at the roots of the read trees in the middle band, so that the tree nets keep their buffers and wiring to the read registers
     - No new net crosses an SRAM row, but five patch nets took Metal5 and Via4
   * - 3
     - Router's top layer lowered to Metal4
     - 2,044 nets with Metal5 wire were routed anew, so not kept
   * - 4
     - New nets and nets that lost a pin held to Metal1 to Metal4 by the layout tool's own per-net layer range
     - Two nets that only gained a pin lost wire in the incremental global route and came back partly on Metal5
   * - 5
     - Nets that only gain a pin joined after the incremental global route
     - Only ``_03837_`` (the inverted decode) touched Metal5, tapping its Metal5 wire with a new Via4
   * - 6
     - Decode taken from ``_31828_`` (not inverted), with an ``a21oi_1`` in place of two ``nor2_1``
     - Metal5 and Via4 unchanged, the final patch
   * - 7
     - Mapping: each cell then moved to the spare of least half-perimeter, one at a time
     - Local minimum: the bit 2 gates went to group 20, 350 um from their tree, and the slow setup slack of ``read_data[2]`` in the layout tool fell from 0.629 to 0.533 ns
   * - 8
     - Moves of a group's patch cells together, and 40 random starts with a fixed seed, keeping the best
     - Gates beside their trees in group 16, and the layout tool's worst slack back to release 1.1's (0.628 ns slow)

Own checks
----------

The closing run ran these project checks on both changed revisions, and each passed (``signoff: 38 passed, 0 failed``):

- ``make base``: both revisions of release 1.1 rebuilt from commit f1eb89a, and ``build/flow/final/angle_engine.def: OK`` and the three other checksums of ``release/1.1.sha256``.
- ``make compare-masks`` as above, and ``make compare-masks-fault``, which fails on a copy with one ``sg13g2_inv_1`` moved a site east (``masks: FAIL on 6 base layers: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, pSD.drawing 14/0, NWell.drawing 31/0, prBoundary.boundary 189/4``) and passes a copy with one more Metal2 rectangle with Metal2 as its only mask.
- ``make compare-views``: ``views: SAME angle_engine.lef as release 1.1`` and ``views: SAME pin_order.txt as release 1.1`` in both revisions.
- ``make patch-report`` at the slow, typical and fast corners, ``patch: PASS 9 paths and 18 connections timed``.
- ``make equiv``: the changed netlist of each revision against the changed RTL, ``equivalent``.
- ``make check-spares`` with the used spares listed, ``make spare-inventory``, ``make scan-sim``, ``make reset-sim``, ``make check-axi-clock``, ``make views`` with its model check, and the fault targets of release 1.1's checks, on the changed layouts or, for the checks of placed databases, on release 1.1's databases in ``build/base``.

CI (``make ci``) also runs ``make status-mutants``, where eight one-line changes of the ``STATUS`` logic are each caught by the ``status`` run and the unchanged copy passes all twelve bench runs, ``make status-gap-fault``, where the acceptance pulse dropped from the pending term fails the cover assertion on edge 360 of the short run, and ``make status-limit-fault``, where a fourth window admitted fails the count assertion on edge 1114 of the stall run. The sign-off's ``bench``, ``coverage`` (lines 98.2%, branches 96.5%) and ``mutants`` (29 of 30, 19 of 20 in control logic) passed with the new runs; its two surviving mutants are outside the new logic and are release 1.1's.

Failed or unchecked
-------------------

- The pending net runs beyond the plan's 230 um reach from one ``inv_1`` in both revisions. It has slack to spare at every corner, but the plan's assumption that a change stays within the reach did not hold for this change.
- Release 1.1's own configurations ran in the first clone of commit 96f67ea, not in the closing run.
- No new test patterns were made, and the scan coverage of the nine new gates was not computed.
- The ``STATUS`` assertions run on the RTL only, in make targets, and not in the sign-off's bench or gate-level runs.
- The one-off equivalence run that named the changed registers is not a make target.
- The release runs did not run the kit's extra DRC rules for large designs; the closing run's DRC did, and found nothing.
- The items carried from release 1.1 stand as the README lists them: metal density, SRAM black boxes, IR drop from the TopMetal1 pins, 61 ps (A) and 55 ps (B) of hold margin at fast, and the views not read into a chip top.
