Runs
====

One row for each run that decided something. Timing is setup in ``func`` at
the slow corner with 5% derates and the locked uncertainties, from the flow's
own OpenROAD session (ideal clocks before the tree). Overflow is the global
router's total. Cells are the synthesized netlist's instances, macros
included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (cells, core mm2)
   * - r01 trial synthesis and placement
     - 2153b26 (flow), RTL before 97cf822
     - global route
     - -3.25 (placed), -8.93 (global route)
     - -1161 (placed)
     - not run
     - 10,324
     - not run
     - 25,287, 3.43
   * - r03 placement closure
     - 1f7fbf5
     - global route
     - +0.311 (placed)
     - 0.0 (placed)
     - not run
     - 8
     - not run
     - 25,287, 3.43
   * - r04 clock tree and routing
     - 1f7fbf5
     - detailed route, not finished
     - -1.12 (global route after the tree)
     - -15.3
     - +0.050 (after the tree)
     - 0
     - 1,626 router violations at iteration 5
     - 25,287 synthesized, 56.5% after the tree

   * - r05 first routed run (run D)
     - 7f64080 (RTL), c23ad53 (flow)
     - GDS and the whole sign-off
     - +0.320 (placed); -0.733 (global route, repaired); -1.683 (sign-off, extracted)
     - -55.1 (sign-off, 169 endpoints)
     - func met; shift -2.553 (slow)
     - 0
     - 808 router violations after the ECO
     - 25,263 synthesized, 56.6% routed, 3.438

   * - r06 run E, one ``make signoff`` from a clean checkout
     - a8c84f4
     - GDS and the whole sign-off
     - +0.322 (placed); -0.115 (global route, repaired); -3.485 (sign-off, extracted)
     - -1,098 (sign-off, 891 endpoints)
     - func met; shift -0.008 (fast, one port)
     - 0
     - 75 markers (1,064 router violations after the ECO)
     - 25,263 synthesized, 56.8% routed, 3.438

   * - r06 run F, run E's route with the ECO of cc22d94
     - cc22d94
     - GDS and the whole sign-off
     - -0.040 (final report); -0.695 (sign-off, extracted)
     - -27.3 (sign-off, 114 endpoints)
     - func met; shift -0.0015 (fast, one port)
     - 0
     - 12 markers (29 router violations after the ECO)
     - 25,263 synthesized, 56.7% routed, 3.438

   * - r07 trial 7a, calibrated estimates, no exit buffers
     - d58ea3e scripts, RTL 7f64080
     - placement, then global route of the placement
     - -0.616 (repair_design), -1.223 (repair_timing, u_pass.first4)
     - -13.3
     - not run
     - 0 (placement)
     - not run
     - 25,263 synthesized

   * - r07 trial 7b, exit buffers at the column edges
     - d58ea3e scripts, RTL 7f64080
     - global route after the tree
     - +0.199 (placed); -3.204 (global route)
     - 0.0 (placed)
     - +0.050 (after the tree)
     - 18,606
     - not run
     - 25,263 synthesized

   * - r07 trial 7c, clock gates moved to their registers
     - d58ea3e scripts on 7a's placement
     - global route after the tree
     - -0.106 (after the tree)
     - not run
     - +0.047 (after the tree)
     - 5,642 congestion markers
     - not run
     - 25,263 synthesized

   * - r07 trial 7d, the tree of 78f7f36 on 7a's placement
     - 78f7f36 scripts on 7a's placement
     - global route after the tree
     - +0.045 (after the tree)
     - 0.0
     - +0.042 (after the tree)
     - congested (the router's count was not kept)
     - not run
     - 25,263 synthesized

   * - r07 run G, ``make signoff`` from a clean checkout
     - 78f7f36
     - global route (stopped)
     - +0.061 (after the tree); -3.183 (global route)
     - 0.0 (after the tree)
     - +0.045 (after the tree)
     - 3,357
     - not run
     - 25,290 synthesized

   * - r07 run H, ``make signoff`` from a clean checkout
     - a3568a8
     - global route repair (stopped)
     - +0.051 (after the tree); -4.203 (global route)
     - 0.0 (after the tree)
     - +0.049 (after the tree)
     - 3,311
     - not run
     - 25,290 synthesized

   * - r07 run I, ``make signoff`` from a clean checkout
     - d74a56f
     - global route repair (stopped)
     - +0.083 (after the tree); -3.431 (global route)
     - 0.0 (after the tree)
     - +0.050 (after the tree)
     - 4,622 (269 congestion markers on its placement alone)
     - not run
     - 25,290 synthesized

   * - r07 trial 7e, run I's placement, the tree without repair_design
     - d74a56f scripts, less repair_design after the tree
     - global route after the tree
     - -1.737 (after the tree, one lockup latch path); -3.61 (global route)
     - -1.7
     - not run
     - 447 congestion markers
     - not run
     - 25,290 synthesized

   * - r07 run J, ``make signoff`` from a clean checkout
     - 5297d75
     - global route repair (stopped)
     - -0.082 (placed); +0.050 (after the tree); -3.651 (global route)
     - -67.7 (global route)
     - +0.050 (after the tree)
     - 575 (6.48 m of wire)
     - not run
     - 25,290 synthesized

   * - r07 trial 7f, run J's commit with the stock wire figures at placement
     - 5297d75 scripts, placement on setRC.tcl
     - global route after the tree
     - +0.337 (placed); +0.054 (after the tree)
     - 0.0
     - not run
     - none (no congestion marker)
     - not run
     - 25,290 synthesized

   * - r07 run K, ``make signoff`` from a clean checkout
     - 5f87a10
     - GDS, views and the whole sign-off
     - +0.337 (placed); +0.077 (global route, repaired); -0.1103 (sign-off, extracted)
     - -0.110 (sign-off, 1 endpoint)
     - met in func and shift
     - 0 (4.93 m of wire)
     - 0 markers (0 router violations after the ECO)
     - 25,290 synthesized, 57.0% routed, 3.438

   * - r08 trial 8a, run K's tree routed globally with clock nets on Metal2-5, Metal3-5, Metal4-5
     - 5f87a10 scripts, clock layers set by hand
     - global route of run K's 4_cts.odb
     - clk_core latest sink 3.620, 2.821, 2.493 ns (skew 1.176, 0.480, 0.369) on the routed estimate
     - not read
     - not run
     - 0, 0, 0
     - not run
     - 25,290 synthesized

   * - r08 trial 8b (P1), drivers strengthened at placement, gate branches by group
     - working tree before e337f35 (clock nets on Metal2-5)
     - global route after the tree
     - +0.369 (placed); +0.053 (after the tree); -1.566, +0.029 repaired (global route)
     - 0.0 (global route, repaired)
     - not run
     - 0
     - not run
     - 25,290 synthesized; 145 slew, 70 capacitance pins over at global route

   * - r08 trial 8c (P2), 8b with clock nets on Metal4-5 and the tree on their figures
     - working tree before e337f35
     - global route after the tree
     - +0.061 (after the tree); -0.986, -0.173 repaired (global route)
     - -0.9 (global route, repaired)
     - not run
     - 0
     - not run
     - 156 slew, 72 capacitance pins over at global route

   * - r08 trial 8d (P3), 8c with drivers after global route, the tree's fanout split
     - e337f35 scripts
     - global route after the tree
     - +0.061 (after the tree); -1.985, -0.115 repaired (global route)
     - -0.1
     - not run
     - 0
     - not run
     - 36 slew, 5 capacitance pins over at global route

   * - r08 trial 8e (P4), 8d with 15% more capacitance for the pass after global route
     - d7151fb scripts, 2 threads
     - global route after the tree
     - -1.985, -0.048 repaired (global route)
     - -0.0
     - not run
     - 0
     - not run
     - 8 slew, 3 capacitance pins over at global route

   * - r08 trial 8f (E1), the ECO with drivers strengthened, on run K's routed database
     - e337f35 eco.tcl
     - ECO and extraction
     - -0.277 before; -0.218 after (extracted, slow)
     - not read
     - -0.002 after (extracted, slow)
     - not run
     - 338 router markers after 10 passes, 197 after 10 more
     - 436 drivers changed, 919 nets touched; 147 slew, 41 capacitance pins over after

   * - r08 trial 8g, a second ECO round on run L's ECO result
     - 7cb4b8f eco.tcl, 6 threads
     - ECO and extraction
     - +0.129 before (extracted, slow)
     - 0.0
     - +0.023 before
     - not run
     - 0 router markers
     - 1 resized, 1 buffered, 8 nets touched; 0 slew, 0 capacitance pins over after

   * - r08 run L, ``make signoff`` from a clean checkout (sign-off L1)
     - d7151fb
     - GDS, views and the whole sign-off
     - +0.369 (placed); +0.061 (after the tree); -0.244 (global route, repaired); +0.0949 (sign-off)
     - 0.0
     - met in func and shift (+0.0235 fast)
     - 0 (4.93 m of wire)
     - 0 markers; 0 antenna nets
     - 25,282 synthesized; 2 capacitance pins over (305.7, 304.2 fF); SIGNOFF FAIL on stale pending rows and views

   * - r08 run L, ECO in two rounds, sign-off L2
     - 7cb4b8f (ECO onwards), 461112b (views, sign-off)
     - ECO, GDS, views and the whole sign-off
     - +0.1013 (sign-off)
     - 0.0
     - met in func and shift (+0.0244 fast)
     - not rerun
     - 0 markers; DRC and LVS clean; 0 antenna nets
     - 38,920 routed without fill, 57.1%; no electrical miss; SIGNOFF PASS

   * - r09 trials 9a to 9d, flat trees for wide clock gates, half-strip buffers, root by the west strip, on run L's placement
     - bc97304 scripts (cts.tcl, trunk.tcl, clock_rc.tcl)
     - the tree; global route for 9b to 9d
     - +0.060 (9a), +0.059 (9c) after the tree
     - not read
     - +0.040 (9a), +0.044 (9c) after the tree
     - not read
     - not run
     - clk_core latest sink on the calibrated estimate: 2.354, 2.381, 2.304, 2.166 ns after the tree (run L's tree 2.489); 2.303 at global route (9d)

   * - r09 run N, ``make signoff`` from a clean checkout
     - bc97304
     - routing, the ECO's two rounds, final report
     - +0.059 (after the tree); -1.867, +0.108 repaired (global route); +0.255 before the second ECO round (extracted, slow)
     - 0.0
     - +0.012 before the ECO (extracted)
     - 0 (4.93 m of wire)
     - 55 markers after the route stage, 12 after the ECO (Metal5 shorts between bank read buses in the channel between banks 5 and 6)
     - clk_core insertion 2.391 ns, skew 0.437 ns at slow on the final layout (2.403, 0.497 before the ECO); final report setup +0.2525, hold +0.0152 (fast); not signed off, commit reverted

   * - r09 trial 9e, run N's tree with global route's Metal5 capacity lowered 60% in the two 9 um channels
     - bc97304 scripts and the adjustment in route.tcl (not committed), on run N's ``4_cts.odb``
     - detailed route (antenna rounds not finished)
     - -2.537, +0.055 repaired (global route)
     - 0.0
     - not read
     - 0 (4,954,744 um of wire)
     - 1 marker after 10 passes (a Metal4 short to VSS by bank 5's lower west corner)
     - no Metal5 marker in the channels

   * - r09 run M, ``make signoff`` from a clean checkout (the release run)
     - 75db60b (the release commit's flow, constraints, RTL and views)
     - GDS, views and the whole sign-off
     - +0.369 (placed); +0.061 (after the tree); -0.244 (global route, repaired); +0.1013 (sign-off)
     - 0.0
     - met in func and shift (+0.0244 fast)
     - 0 (4,928,580 um of wire)
     - 0 markers; DRC and LVS clean; 0 antenna nets
     - as run L: 38,920 routed without fill, 57.1%; no electrical miss; SIGNOFF PASS

   * - r10 run P, ``make signoff`` from a clean clone beside the project
     - 446ad69 (bc97304's tree, Metal5 channel adjustment); ECO of c102a88
     - the ECO (see r10, section 3)
     - +0.369 (placed); +0.059 (after the tree); -2.537, +0.055 repaired (global route); -0.577 (routed, extracted)
     - 0.0 (placed)
     - +0.048 (after the tree), +0.035 (routed, extracted)
     - 0 (4,954,744 um of wire)
     - 1 marker after 10 passes; 153, 220 and 287 after the three antenna rounds, all at the mouth of the channel of banks 4 and 5 (x 300 to 350, y 1,475 to 1,525 um); ECO: see r10
     - clk_core insertion 2.345 ns, skew 0.411 ns at slow on the routed layout before the ECO (CLOCK REPORT PASS); not signed off

   * - r10 trial W, address fence clear of the channel mouths
     - 446ad69 with floorplan.tcl's address fence from bank 3 to bank 4, 175.2 um wide (not committed)
     - global route; the repair after it stopped (EST-0104)
     - +0.225 (placed); +0.053 (after the tree); -1.355 (global route)
     - not read
     - +0.044 (after the tree)
     - 0 (5,098,903 um of wire)
     - not run
     - mouth bins at placement at most 101% (run P 117%)

   * - r11 run Q, 18fd8fc's RTL (per-head readout), release flow
     - 9a733b5
     - detailed route, second antenna round (stopped)
     - +0.182 (placed); +0.053 (after the tree); -1.271, +0.058 repaired (global route)
     - 0.0 (placed)
     - +0.042 (after the tree)
     - 0 (5,188,406 um of wire)
     - 20 markers after 10 passes, 106 after the first antenna round, all at x 300 to 335, y 1,450 to 1,530 um
     - 25,729 cells

   * - r11 runs R and S, address fence over banks 3 and 4
     - 3d24c0c with floorplan.tcl's fence change and two route.tcl variants (not on main)
     - global route; the repair after it stopped (EST-0104 in R, EST-0005 then GRT-0116 in S)
     - +0.190 (placed); +0.055 (after the tree); -1.596 (global route)
     - 0.0 (placed)
     - +0.018 (after the tree)
     - 58 (5,457,016 um of wire), in the mouth of the channel of banks 4 and 5
     - not run
     - 26,144 cells

   * - r11 run T, mouth held to 50% in global placement
     - 3d5bf68
     - detailed route, first antenna round (stopped)
     - +0.220 (placed); +0.062 (after the tree); -5.578, -1.137 repaired (global route)
     - 0.0 (placed)
     - +0.046 (after the tree)
     - 0 (5,140,569 um of wire)
     - 4 markers after 10 passes
     - 26,144 cells

   * - r11 run U, mouth held to 35% in global placement (6 threads)
     - 5b996bb (flow of 13ea5d1), ECO of b7eb677
     - sign-off (see r11)
     - +0.255 (placed); +0.053 (after the tree); -1.276, -0.449 repaired (global route); -0.095 (routed, extracted); +0.0838 (final, sign-off); setup -0.095 and +0.118 at the ECO's two rounds
     - 0.0 (placed)
     - +0.035 (after the tree), -0.034 (routed, extracted)
     - 0 (5,095,915 um of wire)
     - 0 markers after 10 passes and after each of three antenna rounds (87, 15, 5 nets over); 2 nets over the ratio after the route stage; ECO: 0 markers, 0 antenna nets
     - 26,136 cells after synthesis, 57.6% routed; SIGNOFF PASS (30 checks); clock report fails on clk_core 2.883 ns

   * - r12 run X, run P's tree on 34e2218's RTL (8 threads)
     - d4aa16e, sign-off at 3ee93b4
     - sign-off (see r12)
     - +0.333 (placed); +0.073 (after the tree); -2.890, +0.079 repaired (global route); -0.044 (routed, extracted); +0.2045 (final, sign-off); setup +0.204 at the ECO's second round
     - 0.0 (placed)
     - +0.047 (after the tree), +0.0222 (final, fast)
     - 0 (5,127,436 um of wire)
     - 0 markers after 10 passes and after each of three antenna rounds (86, 11, 1 nets over); ECO: 0 markers, 2 nets over the antenna ratio
     - 25,944 cells after synthesis, 57.5% routed; SIGNOFF FAIL (antenna, electrical); clock report passes (clk_core 2.411 ns)

   * - r12 run X2, run X's routed database through the ECO of 0f19444 (8 threads)
     - 0f19444, sign-off at 5534ecb
     - sign-off (see r12)
     - +0.204 and +0.205 at the ECO's second and third rounds; +0.2049 (final, sign-off)
     - 0.0
     - +0.0252 (final, fast)
     - as run X
     - ECO: 0 markers, 0 nets over the antenna ratio
     - 39,914 placed instances, 57.5% routed; SIGNOFF PASS (30 checks); clock report passes (clk_core 2.409 ns)

   * - r12 run Y, 34e2218's RTL with run U's tree (6 threads)
     - 34e2218
     - sign-off (stopped)
     - +0.333 (placed); -3.197, +0.080 repaired (global route)
     - 0.0 (placed)
     - not read
     - 0 (5,109,084 um of wire)
     - 0 markers after 10 passes and after each of three antenna rounds (94, 15, 4 nets over)
     - stopped once run X had routed clean

Records: r01_trial_placement.rst, r02_function.rst, r03_placement_closure.rst,
r04_clock_tree_and_route.rst, r05_first_routed.rst, r06_trunk_and_fixes.rst,
r07_closure.rst, r08_closure.rst, r09_insertion_and_clean_run.rst, r10_insertion_routing.rst, r11_port_faults.rst, r12_core_reset_and_tree.rst; sign-off excerpts of run D: r05_signoff.txt,
of run F: r06_signoff.txt, of run K: r07_signoff.txt, of run L (L2):
r08_signoff.txt, of the release run on run L: r08_release.txt, of run M: r09_signoff.txt,
of run U: r11_signoff.txt, of runs X and X2: r12_signoff.txt, and of the release run on run M: r09_release.txt; runs/signoff.csv is
written by run X2's ``signoff run --record``.
