Fourth pass (pass4, variant p4a): gated macro clocks, south floorplan, gate trunk
=================================================================================

pass4 is the RTL of commit 186f79d (the frozen RTL with the macro clocks
gated in their wrappers) through the flow of commit e0ac3bf, run stage by
stage with the ORFS targets on a copy of the committed flow folder: 6
threads to placement, 8 for the clock tree and global routing, 12 for the
detailed route and 4 for finishing. It is the first pass whose detailed
route ran as one ORFS stage, without resume steps.

Changes from pass3's flow
-------------------------

=======================================  ===============================================  ===============================
report line or review row                change                                           seen on pass4
=======================================  ===============================================  ===============================
power and IR: 41.2 of 54.5 mW in the     macro clocks gated by the applied access         ten gates kept by synthesis
macros' clock-pin energy, drop at        enable (186f79d)                                 (71,370 cells); bench figures
u_yb's supply point                                                                       unchanged
routing: markers and the global-route    codeword macros on the south edge, grid          router: 19,992, 1,942, 1,043,
hot spot where codeword data crossed     without the second M5 set, cell padding,         18, then 2 markers from the
the block (runs, routability)            density from the padded utilisation (53c6069)    fourth iteration on
clocks: 655 ps mean insertion at SS,     gate trunk with SLVT trees below and an own      port registers' mean 348 ps at
14 delay buffers ahead of a gate         balance (e0ac3bf)                                SS after the tree, 521 delay
                                                                                          cells
electrical: test_mode's inverter and     repair with test_mode's case analysis lifted;    no slew, capacitance or
nets of up to 118 loads                  fanout limit 32 (468edef)                        fanout violator at global
                                                                                          routing
review R27: ring registers in the        ring pins between tail and codeword macros       MBIST gate enable +15.1 ps at
south-east corner                                                                         global routing
=======================================  ===============================================  ===============================

Stages
------

====================  =======================================================================  ==========
stage                 figures                                                                  time
====================  =======================================================================  ==========
synthesis             71,370 cells, 15,436 um2                                                 2 min
floorplan, placement  target density 0.684; 16 chains of 825 or 826 flops and 133 (ring_clk)   6.5 min
clock tree            333 register groups balanced to 347.7 ps with 521 delay cells; hold      5.4 min
                      repair from -75.5 ps at 374 endpoints to +10.0 ps (668 cells)
global route          overflow 0; setup +0.78 ps after repair, hold +10.06 ps after 74         3.2 min
                      delay cells; no slew, capacitance or fanout violator
detailed route        one ORFS stage at 12 threads: iterations 0 to 3 took 19,992, 1,942,      105 min
                      1,043 and 18 markers to 2 in about 80 minutes; the last two stayed to
                      iteration 64 (M4 spacing of rd_ts2[0] and rd_ts3[0] at the lower tail
                      macro's edge)
finishing             fill, final report, GDS, no ECO                                          9 min
====================  =======================================================================  ==========

The detailed route's peak memory was 30.5 GB. The first iteration ran beside
CI at 4 threads and took 23 minutes.

The two remaining markers lie where the upper tail macros abut the lower
ones: the lowest pin of u_ts2 and u_ts3 (rd_out[0]) is 0.048 um above the
macro's edge, and its M4 wire cannot keep its spacing to the macro below.
No router setting moves it, so the flow now stacks the tail macros 0.54 um
apart (1141bd0), which pass4 predates.

The gate-level checks ran on pass4's global-route netlist while the route
ran: scan-shift passed (16 chains, 12,520 flops, 4,024 bits), xcheck
passed (0 unknown samples of 5 control outputs) and mbist-netlist passed
and found the stuck cell in u_ts2 (fail flags 040).

ECO on a copy (p4e)
-------------------

`make eco-run VARIANT=p4e` on a copy of pass4's routed database measured,
with parasitics extracted from the routes: setup +32.6 ps and hold -1.2 ps
(flow view, both corners) and 4 slew violations. It added 4 buffers for
slew and 73 hold buffers, 77 cells in all, and routed 152 nets again.

Sign-off (recorded run)
-----------------------

`signoff run signoff/cckd.toml -D variant=p4a --record -j 6` at commit
446c8aa (26 min, beside the ECO on p4e): SIGNOFF FAIL, 21 checks passed,
routing and electrical open. slack, clocks, ir, drc and lvs failed only on
their pending rows, which had nothing left under them and are removed.
Excerpt: signoff_pass4_446c8aa.txt.

=====================================  =====================  ==========================
figure                                 pass3                  pass4
=====================================  =====================  ==========================
setup, every mode and corner           -33.6 ps (24)          +32.6 ps (SS, func/mbist)
hold, every mode and corner            -0.9 ps (1)            +0.2 ps (FF, scan_in[0])
port registers from the mean, SS       73.9 ps (22 over)      24.1 ps (0 of 226 over)
clock mean at the port registers, SS   655 ps                 338 ps (TT 261, FF 218)
clock pin slew, TT                     62.1 ps (13 over)      32.5 ps (0 over)
slew over 320 ps                       59 pins                1 pin, 321 ps
router violations                      198                    2
DRC markers judged (85 windows)        21                     0
LVS                                    11 shorts              pass
static drop VDD / VSS                  3.67% / 4.32%          2.12% / 1.83%
workload power (macros)                54.5 mW (41.2)         30.9 mW (18.0)
=====================================  =====================  ==========================

The slew miss is the spectrum buffer's write clock gate (u_yb.u_write_gate,
an ICGx1 driving the macro's wclk), 1 ps over. electrical also lists
scan_in[10], which meets logic with no buffer between; its cause is not
found yet. The worst VDD drop is now at a placement buffer beside the
codeword macros (178.8, 45.1) and the worst VSS drop at a clock buffer
beside u_yb (53.2, 30.8).

Own checks on pass4's routed database, every one passed: scan-shift (16
chains, 12,520 flops), xcheck, mbist-netlist (stuck cell in u_ts2 found,
flags 040), cg-share 97.85%, vt-share 12.18% SLVT, utilisation 55.77%,
loop-latency 9 cycles, clock-tree, ci-checks, views and views-check (171
signal pins, 6 models, worst setup from the views 32.61 ps against
sign-off's 32.61 ps). power-ratios with extracted parasitics and the
testbench's activity: full load 17.135 mW of standard cells, two-chain
10.129 mW (59.11%), idle 2.010 mW (11.73%, over our 10% budget). Of the
idle power 1.171 mW is internal, 0.528 mW switching and 0.312 mW leakage.
With no frame the block and lane gates are closed, so the switching part
is mostly the clock trunk, the trees below it to the gates and the 543
always-on delay cells, and the ungated registers (269 of 12,528); we have
not split it by net class.

What was not done
-----------------

- The ECO (make eco-run) has not been part of pass4. On its copy p4e it
  found hold -1.2 ps at 73 endpoints in the flow's two-corner view, where
  sign-off, one corner at a time, found +0.2 ps; its route made 2,463
  markers in its first pass over every tile (34 min).
- make signoff has not run from a clean checkout.
- The tail macros' 0.54 um gap (1141bd0) and with it the last two router
  markers have not been routed.
