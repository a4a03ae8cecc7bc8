Runs
====

One row a run, in the order they were made. Timing is at the slow corner
(SS) in func mode unless noted; placement rows have ideal clocks. "Hold"
is the worst hold slack the flow reported, "DRC" the router's count.
Area is standard-cell area from the stage's own report.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-counts
     - 11b6d51
     - synthesis, LANES 7, 8, 10
     - 
     - 
     - 
     - 
     - 
     - 15,977 / 16,360 / 17,456
     - lane_count.rst
   * - base, LANES 8
     - 11b6d51
     - detailed placement
     - -156.6
     - -1,337.9
     - 
     - 
     - 
     - 
     - place_decision_loop.rst
   * - lanes7
     - b62c013
     - detailed placement
     - -4.2
     - -4.2
     - 
     - 
     - 
     - 15,431 (synthesis)
     - place_decision_loop.rst
   * - base, LANES 7, pins on tracks, tail channel 34 um
     - b62c013
     - detailed placement
     - -37.5
     - -268.4
     - 
     - 
     - 
     - 
     - route_trial.rst
   * - freeze, clock tree
     - bd2e819
     - clock tree and its repair
     - -31.1
     - -104.9
     - -211.6
     - 
     - 
     - 15,333 (synthesis), +4.4% after hold repair
     - route_trial.rst
   * - freeze, global route
     - bd2e819
     - global route, repair not finished
     - -123.2
     - -2,086.7
     - -270.0
     - 0
     - 
     - 
     - route_trial.rst
   * - CI, clean clone
     - 0937915
     - detailed placement, checks, early sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - README (CI time)
   * - base, clock tree
     - 8db8aad
     - clock tree and its repair
     - +0.1
     - 0.0
     - +10.0 (margin met)
     - 
     - 
     - 1,241 hold buffers
     - first_pass.rst
   * - base, global route
     - 8db8aad
     - global route and setup repair
     - -3.3
     - -6.2
     - -73.8
     - 0
     - 
     - 
     - first_pass.rst
   * - base, detailed route
     - 8db8aad
     - first iteration of detailed routing
     - 
     - 
     - 
     - 
     - 30,558
     - 
     - first_pass.rst
   * - freeze, clock tree
     - c411862
     - clock tree and its repair
     - +0.0
     - 0.0
     - +10.0 (margin met)
     - 
     - 
     - 1,106 hold buffers
     - first_pass.rst
   * - freeze, global route
     - c411862
     - global route, overflow
     - 
     - 
     - 
     - 10
     - 
     - 
     - first_pass.rst
   * - tree trials cA, cB, cC, cD, cE (clustering limits)
     - c411862
     - clock tree and its repair
     - 
     - 
     - 
     - 
     - 
     - 241 to 245 clock pins over 60 ps (typical)
     - route_freeze.rst
   * - freeze, clock tree, leaves moved
     - c411862
     - clock tree and its repair
     - +0.2
     - 0.0
     - +10.0 (margin met)
     - 
     - 
     - 781 hold buffers, 4 clock pins over 60 ps (typical)
     - route_freeze.rst
   * - freeze, global route, stock capacity (fz0)
     - c411862
     - global route, overflow not removed
     - 
     - 
     - 
     - not removed in 30 extra iterations
     - 
     - 
     - route_freeze.rst
   * - freeze, global route
     - c411862
     - global route and setup repair
     - -12.4
     - -56.8
     - -101.9
     - 0
     - 
     - 
     - route_freeze.rst
   * - freeze, detailed route
     - c411862
     - first iteration of detailed routing (12 threads)
     - 
     - 
     - 
     - 
     - 27,046
     - 
     - route_freeze.rst
   * - route windows, freeze global route
     - c411862
     - first iteration of detailed routing on a 40 x 35 um window
     - 
     - 
     - 
     - 
     - 2,255 (as built), 1,974 (sparser grid), 2,022 (padding)
     - 
     - route_freeze.rst
   * - freeze, detailed route, first part
     - c411862
     - two iterations of detailed routing (15 threads, 2 h 12 min)
     - 
     - 
     - 
     - 
     - 3,859
     - 
     - route_freeze.rst
   * - pass1: freeze route, first part, finished
     - c411862
     - fill, GDS and the whole signoff run (flow f834d15), no ECO
     - -29.3
     - -470.1 (signoff, 47 endpoints)
     - -84.3 (FF)
     - 
     - 2,919 (signoff's count)
     - 11,223 (signoff)
     - first_pass_route.rst
   * - pass2, clock tree
     - 1747ade
     - clock tree and its repair (flow 9bc155b)
     - +1.4
     - 0.0
     - +10.0 (margin met)
     - 
     - 
     - 2,335 hold buffers (+1.0%)
     - pass2.rst
   * - pass2, global route
     - 1747ade
     - global route and setup repair
     - -13.9
     - -255.8
     - -96.2
     - 0
     - 
     - 
     - pass2.rst
   * - rtlprobe, rtlnoname
     - 1747ade
     - synthesis, signoff --only rtl
     - 
     - 
     - 
     - 
     - 
     - rtl fails with the flop renaming, passes without it
     - pass2.rst
   * - rtlp3
     - 1747ade
     - synthesis without FSM extraction, signoff --only rtl
     - 
     - 
     - 
     - 
     - 
     - rtl passes (38,907 points, 5 on random cycles)
     - pass3.rst
   * - pass3, clock tree
     - 1747ade
     - clock tree, slew and port balance, repair (flow 4efaea2)
     - 
     - 
     - -98.3 (RSZ-0064)
     - 
     - 
     - 43 leaf copies; port registers within 25 ps
     - pass3.rst
   * - pass3, global route
     - 1747ade
     - global route, setup repair, hold cells (flow 292948c)
     - -3.5
     - -4.5
     - +10.0
     - 0
     - 
     - 1,096 delay cells
     - pass3.rst
   * - pass3, routed
     - 1747ade
     - two router iterations, one repair step, finish, signoff --record (9fee678)
     - -33.6
     - -246
     - -0.9 (FF)
     - 
     - 198
     - 11,402
     - pass3.rst, signoff_pass3_9fee678.txt
   * - rta
     - 1747ade
     - pass3's netlist: grid without the second M5 set, cell padding, density 0.684, global route, router iteration 0 stopped at half its tiles (flow 53c6069 less the codeword move)
     - -111.8
     - -667
     - 
     - 0
     - 5,195 at half
     - global-route wire 716,341 um
     - routability.rst
   * - rtb
     - 1747ade
     - rta with the codeword macros on the south edge: global route, router iteration 0 alone (8 threads, 27 min)
     - -78.6
     - -78.6
     - +10.0
     - 0
     - 20,360
     - global-route wire 620,602 um
     - routability.rst
   * - p4a (pass4), global route
     - 186f79d
     - macro clock gates, south floorplan, gate trunk tree, fanout limit (flow e0ac3bf): synthesis to global routing
     - +0.8
     - 0
     - +10.1
     - 0
     - 
     - 15,436 at synthesis; clock mean 348 ps (SS)
     - pass4.rst
   * - pass4 (p4a), routed
     - 186f79d
     - one detailed-route stage (105 min at 12 threads), finish, signoff --record (446c8aa), no ECO
     - +32.6
     - 0
     - +0.2 (FF)
     - 
     - 2
     - 11,212
     - pass4.rst, signoff_pass4_446c8aa.txt
   * - pass5, make signoff
     - 186f79d
     - make signoff on a clean clone of f92cc83 at 12 threads: tail macros 0.54 um apart, wrapper gates ICGx3, scan_in port buffers; synthesis to detailed route (156 min, 0 markers at iteration 6); routed ECO stopped after 85 min (2,222 then 705 markers)
     - +0.7 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 0
     - 15,436 at synthesis
     - pass5.rst
   * - pass5n
     - 186f79d
     - pass5's routed database without the ECO, finish, signoff --record at f92cc83: hold misses at u_yb's write data
     - +14.7
     - 0
     - -2.9 (TT)
     - 
     - 0
     - 11,217
     - pass5.rst, signoff_pass5n_f92cc83.txt
   * - pass5v
     - 186f79d
     - pass5n with the threshold-voltage ECO (54 flops to RVT, 9f6c997), finish, signoff --record at 355e4bf: SIGNOFF PASS
     - +14.7
     - 0
     - +2.1 (FF)
     - 
     - 0
     - 11,217
     - pass5.rst, signoff_pass5v_355e4bf.txt
   * - pass6, make signoff
     - 186f79d
     - make signoff in one go on a clean clone of 7fc1290 at 12 threads (3 h 58 min): detailed route 127 min to 0 markers, eco-vt (54 flops to RVT), finish, signoff --record (SIGNOFF PASS), every own check and the views passed; final database equal to pass5v's
     - +14.7
     - 0
     - +2.1 (FF)
     - 
     - 0
     - 11,217
     - pass6.rst, signoff_pass6_7fc1290.txt, own_pass6_7fc1290.txt
   * - pass6 tree, rebuilt
     - 186f79d
     - make cts VARIANT=pass6 on d7cb64a (7fc1290's flow to the tree), tree at 8 threads: 590 balance delay cells as pass6; idle 1.897 of 16.774 mW (11.31%) with placement parasitics
     - +2.2 (tree)
     - 0
     - +10.0 (tree)
     - 
     - 
     - 
     - idle_power.rst
   * - b1, clock tree
     - 186f79d
     - pass6's placement; a gate's delay cells below it where its enable has 60 ps; idle 1.515 of 16.343 mW (9.27%)
     - +0.6 (tree)
     - 0
     - +10.0 (tree)
     - 
     - 
     - 
     - idle_power.rst
   * - b2, clock tree
     - 186f79d
     - b1 and smaller buffers above the gates; idle 1.292 of 16.113 mW (8.02%)
     - +0.3 (tree)
     - 0
     - +10.0 (tree)
     - 
     - 
     - 
     - idle_power.rst
   * - b3, clock tree
     - 186f79d
     - b2 with an LVT tree and trunk; idle 1.171 of 15.566 mW (7.52%); dropped for setup
     - -29.7 (tree)
     - -44.6
     - +10.0 (tree)
     - 
     - 
     - 
     - idle_power.rst
   * - b4, global route
     - 186f79d
     - b2, macro gates ICGx5, register slew bound 45 ps; idle 1.294 of 16.116 mW (8.03%) at the tree; 626,762 um of global routes
     - -0.4
     - 
     - +10.0
     - 0
     - 
     - 
     - idle_power.rst
   * - b5, global route
     - 186f79d
     - b4 with leaves cut at 30 um; register clock pin 56.2 ps (TT, global routes) against 46.8 on b4; dropped
     - +0.1
     - 
     - +10.0
     - 0
     - 
     - 
     - idle_power.rst
   * - pass7, make signoff
     - 186f79d
     - make signoff in one go on a clean clone of 2e253ea at 12 threads (b4's flow): detailed route 110 min to 0 markers, eco-vt (3 flops to RVT), finish, signoff --record: SIGNOFF FAIL on port skew (75.8 ps SS), clock pin slew (67.9 ps TT), setup and hold; idle 8.74%, two-chain 57.75% routed
     - -0.2
     - -0.2
     - -1.0 (FF)
     - 0
     - 0
     - 11,206
     - pass7.rst, signoff_pass7_2e253ea.txt
   * - b6, global route
     - 186f79d
     - pass7's placement; macro clocks on BUFx12 and larger only, copies for registers over 20 um from their leaf buffer: port registers -21.7 to +31.0 ps of the mean (SS), register clock pin 27.9 ps (TT); idle 1.372 of 16.225 mW (8.46%) at the tree
     - +2.1
     - 
     - +10.0
     - 0
     - 
     - 
     - pass7.rst
   * - p7vt, leakage recovery
     - 186f79d
     - vt_recover.tcl (steps 100, 50, 25 ps) on a copy of pass7's final database with its extracted parasitics: 7,780 cells one threshold voltage up in 139 s, worst setup -0.22 to +0.89 ps in the ECO's view; make power-ratios: idle 1.348 of 16.248 mW (8.29%, pass7 8.74%), two-chain 57.65%; not taken through sign-off
     - +0.9 (ECO view)
     - 
     - -1.1 (ECO view)
     - 
     - 
     - 
     - idle_power.rst
   * - pass8, make signoff
     - 186f79d
     - make signoff in one go on a clean clone of f672253 at 12 threads (b6's flow): detailed route 93 min to 0 markers, eco-vt, finish, signoff --record: SIGNOFF FAIL on hold alone (-9.10 ps FF, scan_in[8] to the head of chain 8); every own check passed; idle 9.15%, two-chain 57.94% of 16.658 mW routed
     - +12.8
     - 0
     - -9.1 (FF)
     - 0
     - 0
     - 11,231
     - pass8.rst, signoff_pass8_f672253.txt, power_groups_pass8.txt
   * - pass8e, ECO with route
     - 186f79d
     - make eco-run on pass8's routed database: 8 hold and 4 repair buffers (hold +0.74 ps in the ECO's view); the route's pass over every tile left 2,219 markers after 36 min and was stopped
     - +12.8 (ECO view)
     - 
     - +0.7 (ECO view)
     - 
     - 2,219
     - 
     - pass8.rst
   * - pass8r, eco-vt with resize
     - 186f79d
     - make eco-vt on pass8's routed database with eco_hold_resize.tcl as in 8eb21b7: scan_in_8_buffer BUFx4 to BUFx2 under the same vias (router check 0 markers before and after); the endpoint from -11.09 to -9.13 ps in the ECO's view
     - +12.8 (ECO view)
     - 
     - -9.1 (ECO view)
     - 
     - 
     - 
     - pass8.rst
   * - pass9, make signoff (release 1.1)
     - 186f79d
     - make signoff in one go on a clean clone of 8eb21b7 at 12 threads: scan inputs with 20 ps more hold repair in the flow, detailed route 98 min to 0 markers, eco-vt (15 flops and 54 cells one VT slower, scan_in_8_buffer to HB1xp67 under the same vias), finish, signoff --record: SIGNOFF PASS, 28 checks; every own check passed; idle 9.16%, two-chain 57.94% of 16.645 mW routed
     - +14.0
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 11,232
     - pass9.rst, signoff_pass9_8eb21b7.txt
   * - pass9-eco, release 1.2 ECO (not signed off)
     - 186f79d with eco/rtl.patch
     - make eco-function, eco-route, eco-finish, eco-signoff on pass9's cached database with e6eded9's scripts: 20 cells added, 9 swept, 56 nets in the held route (4 attempts, 0 router markers), eco-vt 7 cells one VT faster; signoff cckd_eco.toml 28 checks passed, FAIL on the nets_rerouted goal (65 against 47); own checks passed
     - +14.3 (every mode and corner)
     - 0
     - +4.5 (FF)
     - 
     - 0
     - 11,234
     - eco_route.rst, signoff_pass9eco_e6eded9.txt, eco_paths_pass9eco.txt
   * - pass11, reset mends
     - 8094303
     - make final on a clean clone of 8094303, then make signoff in the same clone pulled to 37b3593 (no file of rtl/ or flow/ changed): detailed route 74 min to 0 markers, eco-vt 35 cells one VT slower; signoff --record FAIL on clocks alone (register clock pin slew 100.5 ps at TT, 16 pins on one leaf); own checks and views passed
     - +18.6
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 11,230
     - pass11.rst, signoff_pass11_37b3593.txt
   * - pass12, make signoff (release 1.1.1)
     - 8094303
     - make signoff in one go on a clean clone of 3654752 at 12 threads: slew repair with a copy for each group of far registers, detailed route 71 min to 0 markers, eco-vt 35 cells one VT slower, finish, signoff --record: SIGNOFF PASS, 28 checks; every own check passed; idle 8.63%, two-chain 57.75% of 16.432 mW routed; release check on 59dcd21 SIGNOFF PASS, 29 checks
     - +26.4
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 11,235
     - pass12.rst, signoff_pass12_3654752.txt, signoff_release_pass12_59dcd21.txt
