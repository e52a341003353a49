Runs
====

Each row is one run that decided something. Timing is sign-off's where the
stage reached it (setup at slow, hold at fast, the worse of ``func`` and
``shift``), and the flow's own estimate otherwise. Overflow counts tracks
over the adjusted global-route capacity. Area is standard-cell area without
fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - First placement
     - 46567a3
     - detailed placement
     - +0.72 (placed)
     - 0
     - -0.23 (ideal clocks)
     - 81 tracks on 72 edges
     - 
     - 654,536 (synthesis)
   * - Clock tree to GDS, Metal2 at 0.65
     - 379836c and the route stages
     - global route
     - +0.74 (global route)
     - 0
     - -0.03 (before repair)
     - 621 tracks on 338 edges
     - 
     - 
   * - First sign-off
     - f4b7bef
     - sign-off
     - +0.696
     - 0
     - +0.062
     - 0
     - 0
     - 849,787
   * - Revision B to GDS
     - d5a7c7e
     - sign-off
     - +0.697
     - 0
     - +0.054
     - 6 tracks on 6 edges
     - 0
     - 835,670
   * - Sign-off of revision A, Metal2 at 0.5
     - 40d2fb1
     - sign-off, pass
     - +0.726
     - 0
     - +0.033
     - not kept; 3 tracks on 3 edges one run before
     - 0
     - 835,849
   * - Sign-off of revision A, Metal2 at 0.45
     - e0c3898
     - sign-off, pass
     - +0.689
     - 0
     - +0.042
     - 0
     - 0
     - 839,539
   * - Revision B rebuild, revision A's chain order (not kept)
     - working tree on 0ca325a
     - global route
     -
     -
     -
     - 5,993 tracks on 2,256 edges
     -
     -
   * - Revision B rebuild after the overflow stop
     - 0771975
     - global route
     -
     -
     -
     - 9 tracks before, 2 tracks after the east and channel mouth settings
     -
     -
   * - Revision B derived from revision A, tries 1 to 8 (not kept)
     - working trees between de48e54 and c99ef9c
     - global route
     - +0.21 to +0.75 (global route)
     - 0
     -
     - 1 to 58 tracks, or the frozen check failing
     -
     -
   * - Closing run, revision A
     - f0cdac2
     - sign-off, pass
     - +0.689
     - 0
     - +0.042
     - 0
     - 0
     - 839,539
   * - Closing run, revision B
     - f0cdac2
     - sign-off, pass
     - +0.460
     - 0
     - +0.032
     - 0 in the route stage
     - 0
     - 833,388
   * - Spares, tries 1 to 5 (not kept)
     - working trees between 1ca14fb and 2de8275
     - route stage's global route
     - +0.63 (route stage, revision A)
     - 0
     -
     - 1 to 5 tracks in revision A, at SRAM corners and in the bank channel
     -
     -
   * - Spares, Metal4 and Metal5 reserve 0.10
     - 6f1e0d1
     - final
     - +0.629 (A), +0.413 (B), flow's own
     - 0
     - +0.078 (A), +0.065 (B), flow's own
     - 0 in the route stage
     -
     -
   * - Closing run of release 1.1, revision A
     - f1eb89a
     - sign-off, pass
     - +0.715
     - 0
     - +0.061
     - 0 in the route stage
     - 0
     - 850,925
   * - Closing run of release 1.1, revision B
     - f1eb89a
     - sign-off, pass
     - +0.526
     - 0
     - +0.055
     - 0 in the route stage
     - 0
     - 849,268
   * - Metal change, final patch and mapping, revision A
     - 96f67ea
     - final (metal stage)
     - +0.628, flow's own
     - 0
     - +0.078, flow's own
     - incremental, not reported
     - 0
     - 850,925
   * - Closing run of release 1.2, revision A
     - 98f758f
     - sign-off, pass
     - +0.714
     - 0
     - +0.061
     - incremental, not reported
     - 0
     - 850,925
   * - Closing run of release 1.2, revision B
     - 98f758f
     - sign-off, pass
     - +0.526
     - 0
     - +0.055
     - incremental, not reported
     - 0
     - 849,268
   * - First layout of release 2.0, revision A, die from the netlist's area
     - 2d5f86d with the changed RTL
     - sign-off, all but ``record``
     - +0.858
     - 0
     - +0.024
     - 0
     - 0
     - 836,840
   * - Closing run of release 2.0, revision A
     - 14664e6
     - sign-off, pass
     - +0.660
     - 0
     - +0.039
     - 0
     - 0
     - 841,664
   * - Closing run of release 2.0, revision B
     - 14664e6
     - sign-off, pass
     - +0.709
     - 0
     - +0.063
     - 0
     - 0
     - 842,780
   * - Baseline at 6.25 ns of release 2.0's design, revision A
     - dbe0896
     - sign-off timing only (``--only slack,clocks,electrical``)
     - +0.017
     - 0
     - +0.050
     - 0
     - not run
     - not measured
   * - Try 7 of release 3.0, revision A
     - aab3468
     - sign-off timing only
     - +0.302
     - 0
     - +0.077
     - 0
     - not run
     - not measured
   * - Try 7 of release 3.0, revision B
     - aab3468
     - sign-off timing only
     - +0.162
     - 0
     - +0.063
     - 0
     - not run
     - not measured
   * - Closing run of release 3.0, revision A
     - e44aae8
     - sign-off, pass
     - +0.302
     - 0
     - +0.077
     - 0
     - 0
     - 857,558
   * - Closing run of release 3.0, revision B
     - e44aae8
     - sign-off, pass
     - +0.162
     - 0
     - +0.063
     - 0
     - 0
     - 853,323
   * - Try 2 of release 3.1, revision A (SRAM clock repeaters)
     - a02459b and the working tree
     - sign-off timing only
     - +0.190
     - 0
     - +0.085
     - 0
     - not run
     - not measured
   * - Try 2 of release 3.1, revision B
     - a02459b and the working tree
     - sign-off timing only
     - +0.167
     - 0
     - +0.077
     - 0
     - not run
     - not measured
   * - Closing run of release 3.1, revision A, 160 MHz and 140 MHz
     - a884947
     - sign-off, pass at both grades
     - +0.190 and +0.556
     - 0
     - +0.085
     - 0
     - 0
     - 843,974
   * - Closing run of release 3.1, revision B, 160 MHz and 140 MHz
     - a884947
     - sign-off, pass at both grades
     - +0.167 and +0.479
     - 0
     - +0.077
     - 0
     - 0
     - 841,914
   * - Four-lane derivative, try 2 (tree of buffers alone)
     - 68bfcc6 and the working tree
     - global route of the route stage, refused
     - +0.569 (global route, flow)
     - 0
     - +0.081 (flow)
     - 3 gcells one to three tracks over
     - not run
     - not measured
   * - Four-lane derivative, try 13 (channel, bands, mouth, reserves, grid offset)
     - f8f796a
     - sign-off, all passed but ``record``
     - +0.786 (flow), +0.784
     - 0
     - +0.083 (flow)
     - 0
     - 0
     - not measured
   * - Four-lane derivative, try 20 (gates split at 1,200 um), not kept
     - 14ead6c and the working tree
     - final layout; equivalence proof undecided
     - +0.674 (flow)
     - 0
     - +0.084 (flow)
     - 0
     - 0 (router)
     - not measured
   * - Closing run of release 4.0, four-lane derivative
     - a16fe1d
     - sign-off, pass; register skew 0.254 ns misses 0.25 ns
     - +0.784
     - 0
     - +0.081
     - 0
     - 0
     - 1,113,200
   * - Closing run of release 4.0, revisions A and B
     - a16fe1d
     - sign-off, pass at both grades, layouts byte for byte release 3.1's
     - as release 3.1
     - 0
     - as release 3.1
     - 0
     - 0
     - 843,974 and 841,914
   * - Second sign-off run after release 4.0, all five configurations (base stage stamps without the grade file)
     - 2126637
     - sign-off, pass; no rebuild in the sequences; all twelve outputs match release 4.0's checksums; skew 0.253 ns still missed
     - as release 4.0
     - 0
     - as release 4.0
     - 0
     - 0
     - as release 4.0
   * - Four-lane revision B, try 1 (base block's derivation, whole east column kept free)
     - 39b0fa8 and the working tree
     - sign-off, all passed but ``record``; floorplan check FAIL at 58.6%
     - +0.821
     - 0
     - +0.058
     - 0
     - 0
     - 1,110,347
   * - Four-lane revision B, try 2 (only the corners kept free)
     - 39b0fa8 and the working tree
     - route stage refused
     - +0.536 (global-route stage)
     - 0
     - +0.084 (flow)
     - 1 track on 1 edge
     - 
     - not measured
   * - Four-lane revision B, tries 3 to 8 (column at 30%, density 0.68, ties held, Metal4 reserve)
     - 39b0fa8 and the working tree
     - route stage refused
     - +0.685 to +0.830 (global-route stage of tries 4 to 6)
     - 0
     - 
     - 1 or 2 tracks on 1 or 2 edges
     - 
     - not measured
   * - Four-lane revision B, tries 9 and 10 (cells on SRAM pins held)
     - 39b0fa8 and the working tree
     - route; try 10 to sign-off, all passed but ``record``
     - +0.677 and +0.726 (route stage); +0.742
     - 0
     - +0.057 and +0.075 (route stage); +0.071
     - 0
     - 0
     - 1,108,678
   * - Closing run of release 4.1, all six configurations
     - 29c97f9
     - sign-off, pass; the derivative's revision A skew 0.254 ns still missed; release 4.0's twelve outputs byte for byte
     - +0.742 (four-lane revision B)
     - 0
     - +0.071
     - 0
     - 0
     - 1,108,678
   * - Fine-angle derivative, try 1 (base floorplan on its own outline, lead 0.70 ns)
     - e53cb8e and the working tree
     - route; sign-off timing only
     - +0.153
     - 0
     - +0.081
     - 0
     - 
     - not measured
   * - Fine-angle derivative, tries 2 and 4 (tree builder's skew limit 0.10 ns; with a lead of 0.60 ns)
     - e53cb8e and the working tree
     - tree stage refused (2); route stage refused (4)
     - 
     - 
     - 
     - 2 tracks on 2 edges (4)
     - 
     - not measured
   * - Fine-angle derivative, try 3 (early clock gates delayed above 0.08 ns)
     - e53cb8e and the working tree
     - sign-off, all passed but ``record``
     - +0.151
     - 0
     - +0.080
     - 0
     - 0
     - 846,320
   * - Fine-angle derivative, try 5 (early gates above 0.04 ns)
     - e53cb8e in a clone
     - final; flow skew 0.267 ns
     - +0.120 (flow)
     - 0
     - +0.079 (flow)
     - 0
     - 
     - not measured
   * - Fine-angle derivative, try 6 (ECO stage narrows the register skew to 0.22 ns)
     - 4540dd7 and the working tree
     - sign-off, all passed but ``record``; skew 0.177 ns
     - +0.151
     - 0
     - +0.080
     - 0
     - 0
     - 846,439
   * - First closing run of release 5.0, stopped for try 6
     - aa4cec0
     - ``angle_engine_fine`` signed off, the rest stopped
     - +0.151 (fine-angle derivative)
     - 0
     - +0.080
     - 0
     - 0
     - 846,320
   * - Closing run of release 5.0, all seven configurations
     - 4540dd7
     - sign-off, ``SIGNOFF PASS`` on all seven
     - +0.151 (fine-angle derivative)
     - 0
     - +0.080
     - 0
     - 0
     - 846,439
