Runs
====

Each row is one run of the flow on the full design. Timing is at SS with 5% derates and 27 ps of setup uncertainty, ideal clocks and placement parasitics until a clock tree is built. Hold is at FF. Figures that rest on SRAM timing are estimates, because the SRAMs have a typical view only. The records beside this page give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - 3d713e2
     - synthesis
     -
     -
     -
     -
     -
     - 15,152
     - column_count.rst
   * - trial 1
     - 3d713e2 and later RTL
     - global placement
     - -370.6
     - -2,576
     - -12.3
     - not routed
     - not routed
     - 16,492
     - trial_placement.rst
   * - trial 2
     - uncommitted RTL between d449a71 and a831c0f
     - detailed placement
     - -187.9
     - -356.4
     - -13.5
     - not routed
     - not routed
     - 16,086
     - trial_placement.rst
   * - trial 3
     - adde664
     - detailed placement
     - -138.8
     - -24.05
     - -12.5
     - not routed
     - not routed
     - 16,086
     - placement_timing.rst
   * - trial 4
     - 10106d8
     - detailed placement
     - -41.2
     - -3.61
     - -7.8
     - not routed
     - not routed
     - 16,778
     - placement_timing.rst
   * - cts1, clock tree on the trial 3 placement
     - adde664 placement, tree settings of 341cb7f
     - clock tree, repaired
     - -63.4
     - -0.19
     - -20.7 (both corners)
     - not routed
     - not routed
     - 17,332
     - clock_tree.rst
   * - cts1, global route
     - as above
     - global route, repaired
     - -64.9
     - -0.25
     - 7.0
     - 0
     - not routed
     - 17,417
     - global_route.rst
   * - base, designed clock tree
     - RTL of 10106d8, scripts of 5d36a9a
     - clock tree, repaired
     - -1.3
     - -0.002
     - -23.2 (both corners)
     - not routed
     - not routed
     - 53.7% of the core with the SRAMs (116,400 cells)
     - clock_tree.rst
   * - base, global route
     - as above
     - global route, repaired
     - -19.0
     - -0.03
     - 10.0
     - 0
     - not routed
     - 53.3% of the core with the SRAMs (116,966 cells)
     - global_route.rst
   * - base2, tree with a second leaf pass
     - RTL of 10106d8, scripts not kept
     - clock tree, repaired
     - 0.6
     - 0
     - 10.0
     - not routed
     - not routed
     -
     - clock_tree.rst (skew 176 ps, dropped)
   * - base, detailed route and ECO
     - RTL of 10106d8, scripts of 20ec08c
     - final database and GDS
     - +8.7 (flow's extraction)
     - 0
     - -2.5
     - 0
     - 2 router markers
     - 53.3% of the core with the SRAMs
     - route.rst
   * - base, full sign-off
     - as above
     - SIGNOFF FAIL
     - +16.8
     - 0
     - -7.5 (SS), -5.5 (FF)
     - 0
     - about 33,850 deck markers
     - 116,966 cells
     - signoff.rst
   * - leaf, leaf-level clock tree
     - RTL of 10106d8, scripts of 3260ca6
     - clock tree, repaired
     - -13.1
     - -0.11
     - 7.3 (both corners)
     - not routed
     - not routed
     -
     - clock_tree.rst
   * - leaf, global route
     - as above
     - global route, repaired
     - +0.2
     - 0
     - 10.0
     - 0
     - not routed
     - 54.8% of the core with the SRAMs (124,809 cells)
     - global_route.rst
   * - leaf, detailed route and ECO
     - RTL of 10106d8, scripts of ab87e7b
     - final database and GDS
     - +5.3 (flow's extraction)
     - 0
     - +2.3
     - 0
     - 2 router markers
     - 118,337 placed cells
     - route.rst
   * - leaf, full sign-off
     - as above
     - SIGNOFF FAIL
     - +5.3
     - 0
     - -0.024 (FF)
     - 0
     - 2 router markers, no deck marker
     - 118,337 placed cells
     - signoff.rst
   * - pins, first attempt
     - RTL of 10106d8, scripts of 262b41d
     - clock tree, repaired; stopped in global route
     - -52.7
     - -1.66
     - not recorded
     - not routed
     - not routed
     -
     - clock_tree.rst
   * - pins, clock tree
     - RTL of 10106d8, scripts of b25b808
     - clock tree, repaired
     - +0.5
     - 0
     - 9.7 (both corners)
     - not routed
     - not routed
     -
     - clock_tree.rst
   * - pins, global route
     - as above
     - global route, repaired
     - +0.1
     - 0
     - 10.0
     - 0
     - not routed
     -
     - global_route.rst
   * - pins, detailed route and ECO
     - as above
     - final database and GDS
     - +20.9 (flow's extraction)
     - 0
     - +4.9
     - 0
     - 0 router markers
     - 283,491 cells with fill
     - route.rst
   * - pins, full sign-off
     - flow of b25b808, views and pending of d002d0b
     - SIGNOFF OPEN (first verdict SIGNOFF FAIL, see the record)
     - +20.9
     - 0
     - +4.9 (FF)
     - 0
     - 0 router markers, 1 deck marker
     - 117,977 placed cells
     - signoff.rst
   * - slew, clock tree
     - 37cfc9e
     - clock tree, repaired
     - +1.1
     - 0
     - 9.3 (both corners)
     - not routed
     - not routed
     -
     - signoff.rst
   * - slew, global route
     - as above
     - global route, repaired
     - +0.1
     - 0
     - 10.0
     - 0
     - not routed
     -
     - signoff.rst
   * - slew, detailed route and ECO
     - as above
     - final database and GDS
     - +20.0 (flow's extraction)
     - 0
     - +5.3
     - 0
     - 0 router markers
     - 16,780 (cells)
     - signoff.rst
   * - slew, full sign-off
     - flow of 37cfc9e, views and pending of 9ff5d15
     - SIGNOFF OPEN (first verdict SIGNOFF FAIL, see the record)
     - +20.0
     - 0
     - +5.3 (FF)
     - 0
     - 0 router markers, 2 deck markers
     - 117,991 placed cells
     - signoff.rst
   * - cuts, ECO and full sign-off
     - flow of 0aacd4f on run slew's routed database, views and pending of b7d12d2
     - SIGNOFF PASS (first verdict SIGNOFF FAIL, see the record)
     - +20.0
     - 0
     - +5.3 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 117,991 placed cells
     - signoff.rst
   * - order, clock tree
     - b4bc5eb
     - clock tree, repaired
     - +0.2
     - 0
     - 10.0 (both corners)
     - not routed
     - not routed
     -
     - signoff.rst
   * - order, global route
     - as above
     - global route, repaired
     - +0.4
     - 0
     - 10.0
     - 0
     - not routed
     -
     - signoff.rst
   * - order, detailed route and ECO
     - as above
     - final database and GDS
     - +21.0 (flow's extraction)
     - 0
     - +5.3
     - 0
     - 0 router markers
     - 16,864 (cells)
     - signoff.rst
   * - order, full sign-off
     - flow of b4bc5eb, views of e68771e
     - SIGNOFF PASS (first verdict not taken: the run was stopped in its sign-off command to commit the views, see the record)
     - +21.0
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 119,005 placed cells
     - signoff.rst
   * - repeat
     - d516d3d (flow of b4bc5eb, views of e68771e)
     - SIGNOFF PASS at the first verdict, every stage database equal to run order's
     - +21.0
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 119,005 placed cells
     - signoff.rst
   * - gating, clock tree
     - e11eb72 RTL, SRAM gates as ICGx5 (clean synthesis to clock tree)
     - clock tree, repaired; 63.3 mW estimated
     - +0.9
     - 0
     - -0.6
     - not routed
     - not routed
     - 116,065 cells at synthesis
     - power.rst
   * - gating, global route
     - as above
     - global route, repaired
     - +0.1
     - 0
     - +10.0
     - 0
     - not routed
     -
     - power.rst
   * - uniform, clock tree
     - gating's placement, every gate ICGx5
     - stopped in the repair after the tree, at -46 ps and not converging
     - -46
     -
     -
     - not routed
     - not routed
     -
     - power.rst
   * - dcsram, clock tree
     - e11eb72 (gating's placement)
     - clock tree, repaired; 63.4 mW estimated; clk largest insertion 341.8 ps, skew 62.7 ps
     - +0.04
     - 0
     - +9.1
     - not routed
     - not routed
     -
     - power.rst
   * - dcsram, global route
     - as above
     - global route, repaired; detailed route started
     - -0.8
     -
     - +10.0
     - 0
     - not routed
     -
     - power.rst
   * - dcsram, detailed route and ECO
     - as above
     - detailed route with 0 markers; ECO stage's analysis (stopped in its incremental route with the session)
     - +21.5 (flow's extraction, after 488 VT swaps)
     - 0
     - +6.1
     - 0
     - 0 router markers
     -
     - power.rst
   * - dcsram, ECO and final database
     - as above (the ECO stage and final database run again from its routed database)
     - final database and GDS; 63.12 mW in the sign-off command's power check
     - +21.5 (flow's final report)
     - 0
     - +6.1
     - 0
     - 0 router markers
     -
     - power.rst
   * - gated
     - 12fae1b (clean ``make signoff --record``)
     - final database, views and SIGNOFF PASS (29 checks), block and hand-off checks passed; 63.12 mW
     - +21.5 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0 router markers; no deck marker outside the stock rules
     - 16,071
     - signoff.rst
   * - sat1
     - ec94bfa (ECO stages on run ``gated``'s final database)
     - release 1.2 ECO: final database, views, SIGNOFF FAIL (28 checks passed; clock-pin slew 82.4 ps, frozen exceptions fixed after); block and hand-off checks passed; 63.19 mW
     - +21.8 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 router markers after 4,013 at the ECO route's first pass; no deck marker outside the stock rules
     - 16,168
     - eco_saturation.rst
   * - sat2
     - 7b8d521 (ECO stage on run ``gated``'s final database), c257930 (repair, final database, views and sign-off)
     - release 1.2 ECO: final database, views, SIGNOFF PASS (30 checks) after a first verdict that asked for the clock-slew pending row to go; block and hand-off checks passed; clock-pin slew 37.7 ps; 63.18 mW
     - +21.8 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 router markers after 4,335 at the ECO route's first pass and 290 at the repair route's; no deck marker outside the stock rules
     - 16,166
     - eco_saturation.rst
   * - release12
     - c257930 to 8f04b9b (clean clone, empty build folder, five parts)
     - release 1.2's clean ``make signoff --record``: release 1.1 rebuilt to its final database, the ECO, repair, final database, views, SIGNOFF PASS (29 checks; ``lock`` not applicable in the clone), block and hand-off checks passed; every stage database with the SHA-1 of runs ``gated`` and ``sat2``, the views and the record equal to run ``sat2``'s
     - +21.8 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 router markers; no deck marker outside the stock rules
     - 16,166
     - signoff.rst
   * - release13a
     - 70b29ef
     - clock tree, stopped: repair after the tree stalled on the size-change block's marker path
     - -90 (clock tree, SS)
     -
     -
     - not routed
     - not routed
     -
     - release13.rst
   * - release13b
     - 6006433
     - detailed route, lost when the machine was shut down
     - +0.1 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - not finished
     -
     - release13.rst
   * - release13c
     - e4968be
     - ECO route, lost when the machine was shut down
     - -21.7 before the ECO, +20.8 after its edits (flow's own timing)
     -
     - -5.2, +5.1
     - 0
     - 0 violations after detailed route
     -
     - release13.rst
   * - release13
     - b318411 (layout), 80970ac (views), c397cf4 (sign-off); clean clone, empty build folder
     - release 1.3: final database, views, SIGNOFF PASS (29 checks), block and hand-off checks passed; 64.58 mW
     - +20.8 (sign-off, SS)
     - 0
     - +4.9 (sign-off, FF)
     - 0
     - 0 router markers; no deck marker outside the stock rules
     - 16,453
     - release13.rst

The drc check's further runs on release 1.0.1's and release 1.1's GDS, each with its own
seed, and the windows that they judged are recorded in deck_coverage.rst.
