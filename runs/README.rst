====
Runs
====

Each row is one run of the flow that decided something. Slack is the flow's own
at the slow corner (setup) and the fast corner (hold), in ps, unless the row
says sign-off. Area is standard-cell area. The records beside this table give
the cause and the fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - lane-gp-0
     - cbd96ad (constraints then uncommitted)
     - frlt_lane
     - global placement
     - -581
     - -500,000
     - not run
     - not run
     - not run
     - 1,661 (synthesis)
   * - lane-place-1
     - cbd96ad
     - frlt_lane, 74 um
     - detailed placement
     - +185 core_clk, +472 rclk
     - 0
     - not run (ideal clocks)
     - 0 (trial)
     - not run
     - 1,601
   * - top-place-1
     - da3cb7e (8 matchers)
     - frlt_top
     - detailed placement
     - -2,033 core_clk (stand-in view), +129 register paths
     - -8,030
     - not run
     - 0 (trial)
     - not run
     - 39.9% utilization
   * - lane-route-1
     - b42bd66
     - frlt_lane, 62 um
     - final, GDS, views
     - +56 core_clk, +512 rclk
     - 0
     - +13
     - 0
     - 0 (router)
     - 1,768
   * - lane-route-2, lane-signoff-1
     - 5e99646
     - frlt_lane, 62 um
     - final, GDS, views, sign-off (SIGNOFF PASS)
     - +64 (sign-off, all modes)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 1,742
   * - top-place-2
     - 5b88fb6
     - frlt_top, 4 matchers
     - detailed placement
     - +7.6 core_clk (ideal clocks)
     - 0
     - -12.1 before the tree
     - not run
     - not run
     - 52.0% utilization
   * - top-cts-1
     - 5b88fb6
     - frlt_top
     - clock tree
     - -8.0 core_clk
     - -8 (2 endpoints)
     - -5.3 (FF session alone)
     - not run
     - not run
     - 
   * - top-grt-1
     - 5b88fb6
     - frlt_top
     - global route, detailed route stopped
     - -22.5 core_clk (scan_out[15])
     - -22.5
     - +15.0
     - 0
     - 1,408 router violations after iteration 2
     - 53.4% utilization
   * - top-grt-2, top-route-2
     - 734925a (partition views before b63ea5b)
     - frlt_top, partition 53.46 um tall
     - final, GDS; sign-off without bench, coverage and mutants (top-signoff-1)
     - +37.5 core_clk at global route; +45.4 (sign-off, func)
     - 0
     - +15.0 at global route; +8.3 func, -409 shift (sign-off)
     - 0
     - 1 (router), drc PASS on 73 windows
     - 3,128
   * - top-grt-3
     - 9401da1
     - frlt_top
     - global route; detailed route stopped for top-grt-4
     - +55.0 core_clk
     - 0
     - +15.0
     - 0
     - 1,413 router violations after iteration 1
     - 53.7% utilization
   * - top-grt-4
     - 3b677dd
     - frlt_top, scan pins tied in synthesis, hclk balanced in shift, 4 um mesh
     - global route
     - +54.8 core_clk
     - 0
     - +14.1
     - 0
     - not run
     - 3,137
   * - top-route-3, top-signoff-3
     - 3b677dd, ECO 7189333
     - frlt_top
     - final, GDS, ECO, views; whole sign-off (SIGNOFF PASS)
     - +70.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0 (router), drc PASS
     - 3,137
   * - lane-route-3, lane-signoff-3
     - e384c9d (built by make signoff from a clean checkout); sign-off at 40b225a
     - frlt_lane, pin skew of 30 ps stated in shift
     - final, GDS, views; whole sign-off (SIGNOFF PASS, 28 checks)
     - +63.3 (sign-off, all modes)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 1,744
   * - top-trial-1
     - 9fcf81e (partition views of d438b2d)
     - frlt_top, ten matchers, test_clk tree
     - global route; detailed route stopped, since its inputs matched top-route-4's
     - -23.8 core_clk (u_lane3/scan_in[3]) after repair
     - -23.8
     - -94.0 in the flow's own estimate (1,325 endpoints before repair); +0.7 FF in a fresh global route
     - 0
     - not run
     - 32,514 cells (without taps) at global route
   * - top-route-4
     - 5664766 (partition of lane-route-3), built by make signoff from a clean checkout
     - frlt_top, ten matchers, test_clk tree with leg delays
     - global route; detailed route not converged when the session ended
     - -23.8 core_clk at global route (flow's estimate)
     - -23.8
     - hold repair unfinished at global route (RSZ-0064)
     - 0
     - 20,058, 5,010, 4,324, 1,119, 498 router violations after passes 0 to 4
     - 32,514 cells (without taps) at global route
   * - top-trial-2
     - da926af (partition of lane-route-3)
     - frlt_top, placement density 0.40 and one site of padding
     - detailed route stopped in its second pass
     - +0.4 core_clk at global route (flow's estimate)
     - 0
     - +15.0 after repair (flow's estimate)
     - 0
     - 14,678 after pass 0
     - 32,226 placed cells at global route
   * - top-trial-3
     - 50108ed (partition of lane-route-3)
     - frlt_top, as top-trial-2 with clock gates split by region
     - detailed route stopped in its second pass
     - +12.9 core_clk at global route (flow's estimate)
     - 0
     - +14.5 after repair (flow's estimate)
     - 0
     - 13,563 after pass 0
     - 31,792 placed cells at global route
   * - top-route-5
     - 2f05c3c, final stage at 79563b5 (partition of lane-route-3), 14 threads
     - frlt_top, as top-trial-3 with global-route layer adjustments
     - final database, GDS and ECO stage; views not made; sign-off runs before and after the ECO, not recorded
     - sign-off: -666.1 setup func SS (35 endpoints)
     - -7,151 (sign-off, func SS)
     - sign-off: -123.9 (func and shift, SS)
     - 0
     - 12,337, 1,236, 603, 10, 2 after passes 0 to 4; 3 end-of-line keep-out markers at the end
     - 33,413 placed cells at global route
   * - top-route-6
     - b9ed7b4, ECO and sign-off at e3d52ac (partition of lane-route-3), 8 threads to global route, 14 after
     - frlt_top, as top-route-5 with placement density 0.28
     - final database, GDS, ECO stage, views, sign-off (top-signoff-4, SIGNOFF PASS) and hand-off
     - sign-off: +6.4 setup func SS
     - 0
     - sign-off: +6.3 (FF)
     - 0
     - 9,497, 967, 424, 15, 3, 3, 0 after passes 0 to 6
     - 34,272 cells at the final stage
   * - signoff-run-0
     - e8c17a2, 14 threads
     - frlt_lane, shift pin skew 85 ps
     - partition to views; its early sign-off run; stopped
     - sign-off: +64.8 setup
     - 0
     - sign-off: -33.6 shift hold at FF (161 endpoints behind clock gates)
     - 0
     - 0
     - 1,755.1 (cell area)
   * - signoff-run-1
     - a86516e to c40b61e (see its record), 14 threads
     - frlt_lane and frlt_top, release 1.0
     - make signoff, all 15 steps passed, not in one go; release runs
     - sign-off: +58.7 partition, +6.18 top (func SS)
     - 0
     - sign-off: +12.4 partition, +5.08 top (FF, estimate)
     - 0
     - 8,921, 1,003, 469, 9, 0 after passes 0 to 4
     - 1,790.9 partition, 5,045.4 top (cell area)
   * - signoff-run-2
     - cef680f, then 1d6e963 from the top's ECO stage (see its record), 14 threads
     - frlt_lane and frlt_top
     - make signoff from an empty folder, stopped at the top's sign-off step (shift hold -1.45 at FF); all 16 steps passed after the ECO stage's shift pass
     - sign-off: +37.2 partition, +9.46 top (func SS)
     - 0
     - sign-off: +13.6 partition, +5.01 top (shift FF)
     - 0
     - 9,559, 892, 415, 2, 0 after passes 0 to 4
     - 1,817.1 partition, 5,116.9 top (cell area)
   * - signoff-run-3
     - 6bad800, 14 threads; release runs at 7321151
     - frlt_lane and frlt_top
     - make signoff from an empty folder in one go, all 16 steps passed (2 h 59 min); release runs
     - sign-off: +37.2 partition, +9.46 top (func SS)
     - 0
     - sign-off: +13.6 partition, +5.01 top (shift FF)
     - 0
     - 9,559, 892, 415, 2, 0 after passes 0 to 4
     - 1,817.1 partition, 5,116.9 top (cell area)
   * - signoff-run-4
     - 6c454e8, 14 threads
     - frlt_lane and frlt_top
     - release 1.1 rebuilt by make signoff from a fresh clone, all 16 steps passed (3 h 19 min, sharing the machine); base of eco-run-1
     - sign-off: +37.2 partition, +9.46 top (func SS)
     - 0
     - sign-off: +13.6 partition, +5.01 top (shift FF)
     - 0
     - 9,559, 892, 415, 2, 0 after passes 0 to 4
     - 1,817.1 partition, 5,116.9 top (cell area)
   * - eco-run-1, first layout attempt
     - 1226955, 8 threads, on signoff-run-4's top
     - frlt_top, release 1.2 ECO
     - cones placed and repaired; detailed routing stopped after 20 min, since it was routing every net again
     - +23.7 at the ECO's endpoints (placement parasitics)
     - 0
     - +26.4 at the ECO's endpoints
     - not run
     - 2,100 at 30% of pass 0 (as a full route)
     - 247 cells added, 99 removed
   * - eco-run-1
     - 7ca6ac2, 12 threads, on signoff-run-4's top
     - frlt_top, release 1.2 ECO
     - cones placed and repaired, guides kept on the 360 rerouted nets only; detailed routing did not converge and was stopped, no final database
     - +23.7 at the ECO's endpoints (placement parasitics)
     - 0
     - +26.4 at the ECO's endpoints
     - not run
     - 5,840 and 3,034 after passes 0 and 1 (M1 and M2 spacing not falling); stopped in pass 2
     - 247 cells added, 99 removed
   * - signoff-run-5, partition
     - 48eb5f4 (RTL), 01cf80a (ECO stage), 12 threads
     - frlt_lane, release 1.2
     - routed, then the new ECO stage (4 Vt swaps) and views; SIGNOFF PASS with 28 checks
     - sign-off: -28.3 before the ECO stage, +15.2 after (func SS)
     - -39.5 before, 0 after
     - sign-off: +13.7
     - 0
     - 0
     - 1,802.7
   * - signoff-run-5, top
     - d3182ae, 12 threads
     - frlt_top, release 1.2
     - detailed routing left 4 markers (SRAM pins beside the keep-out); route repair stopped; fill, final, ECO stage and views from the router's database; sign-off 27 of 30
     - sign-off: +43.0 (func SS)
     - 0
     - sign-off: +5.45 (FF)
     - 0
     - 9,494, 846, 413, 13, then 4 from pass 4 to 64
     - 5,156.4
   * - signoff-run-6, top
     - 7f7339c to placement and routing, ECO stage and second sign-off at 6172b83, 14 threads, on signoff-run-5's partition
     - frlt_top, release 1.2
     - from placement to views; make signoff 15 of 16 steps (the top's clock tree fails); SIGNOFF PASS with 30 checks; release runs
     - sign-off: +6.9 (func SS)
     - 0
     - sign-off: +5.04 (FF)
     - 0
     - 9,060, 1,018, 370, 2, 0 after passes 0 to 4
     - 5,183.5
   * - eco-clock trial
     - 6172b83 (flow/top/eco_clock.tcl), 8 threads, on a copy of signoff-run-6's routed top
     - frlt_top
     - 3 clock nets split, touched nets routed again; the router took every net, stopped in pass 1
     - not measured
     - not measured
     - not measured
     - 0
     - 2,758 after pass 0 (42 min)
     - 3 cells added
   * - signoff-run-7, top
     - global routing on at a1110b9 (placement and tree of signoff-run-6), ECO stage and second sign-off at c0a32b3, 14 threads, on signoff-run-5's partition
     - frlt_top, release 1.2
     - from global routing to views, 7 clock nets given a second driver (49.2 ps estimated after); make signoff 16 of 16 steps; SIGNOFF PASS with 30 checks; release runs
     - sign-off: +7.0 (func SS)
     - 0
     - sign-off: +5.07 (FF)
     - 0
     - 8,963, 872, 346, 3, 0 after passes 0 to 4
     - 5,185.6
   * - eco-hold trial
     - c0a32b3 (flow/top/eco.tcl), 1 thread, on a copy of signoff-run-7's first routed top
     - frlt_top
     - ECO stage alone; 3 clock buffers above the capturing register of the one hold miss to SLVT
     - +7.0
     - 0
     - -0.7 before, +5.1 after
     - not run
     - not run (no wire moves)
     - 3 cells swapped
   * - empty-run-1
     - c1f8876, 14 threads, empty build folder
     - frlt_lane and frlt_top, release 1.2
     - partition to views, identical to signoff-run-5's; top through global routing, identical to signoff-run-6's and signoff-run-7's; stopped in detailed routing's second pass
     - partition +15.2 (ECO's own timing); top not measured
     - not measured
     - partition +14.0 (ECO's own timing)
     - 0
     - partition 4,600, 554, 384, 3, 1, 1, 0; top 8,963 after pass 0
     - as signoff-run-5 and signoff-run-7
   * - signoff-run-8
     - 9a5ecf5 (tag v1.2), clean clone, empty build folder, 14 threads; release runs from a second clean clone on its build
     - frlt_lane and frlt_top, release 1.2
     - make signoff from empty in one run (2 h 51 min): 16 of 16 steps; SIGNOFF PASS, 27 and 29 checks (lock not applicable there); release runs SIGNOFF PASS, 28 and 30; netlists, views and layout identical to signoff-run-5's and signoff-run-7's
     - sign-off: partition +15.2, top +7.0 (func SS)
     - 0
     - sign-off: partition +13.7, top +5.07 (FF)
     - 0
     - partition 4,600, 554, 384, 3, 1, 1, 0; top 8,963, 872, 346, 3, 0
     - partition 1,802.7; top 5,185.6
   * - signoff-run-9, first top build
     - f671fe1, 12 threads, empty build folder
     - frlt_lane and frlt_top, release 1.3 (the elastic buffer's hold)
     - partition to views; top through global routing, stopped in detailed routing's first pass: 105.0 ps estimated clock slew on a net that a split had loaded, 390.6 ps estimated data slew on a BUFx5_SL with 43 loads
     - not read
     - not measured
     - not measured
     - 0
     - not routed
     - not measured
   * - signoff-run-9
     - 478fdb3 (global-route stage redone from the clock tree), 12 threads; partition sign-off at 54e18f6
     - frlt_lane and frlt_top, release 1.3
     - partition finished and judged (see the record); top global route with 51.0 ps clock and 243.9 ps data slew estimated, detailed routing's second pass at 60% when the session landed
     - partition: see the record; top +2.4 (global-route repair, before the clock splits)
     - not measured
     - partition: see the record; top not measured
     - 0
     - top 8,884 after pass 0
     - not measured
