Sixth pass (pass6): make signoff in one go
==========================================

pass6 is `make signoff VARIANT=pass6 NUM_CORES=12 SIGNOFF_ARGS=--record`
on a clean clone of commit 7fc1290 (RTL 186f79d, flow of f92cc83 with the
threshold-voltage ECO of 9f6c997), run in one go from 11:19 to 15:17 UTC on
2026-12-23 (3 h 58 min): synthesis to GDS, the ECO stage (`make eco`, which now runs
eco-vt), the whole `signoff` run with `--record`, then the own checks and
the views. Nothing was resumed or run by hand. Every flow stage ran at 12
threads.

Stages
------

====================  =======================================================================  ==========
stage                 figures                                                                  time
====================  =======================================================================  ==========
synthesis             71,361 cells                                                             3.6 min
floorplan, placement  as pass5                                                                 9.3 min
clock tree            as pass5                                                                 8.3 min
global route          overflow 0, 626,440 um; setup +0.74 ps, hold +10.01 ps after repair      5.7 min
detailed route        one ORFS stage: 19,688, 1,827, 946, 14, 2, 2 and 0 markers after         127 min
                      iterations 0 to 6, as pass5; peak memory 30.9 GB
ECO (eco-vt)          54 launching registers of hold paths into macro pins below 8 ps to       3 min
                      RVT (53 of u_dft.yb_wdata, 1 of u_dft.yb_waddr), none put back; the
                      worst before was -2.20 ps at u_yb.u_ram/wdata_in[54]
finishing             fill, final report with extracted parasitics, GDS merge                  6 min
signoff --record      SIGNOFF PASS, 28 checks passed, 6 not applicable (-j 8)                  19 min
own checks, views     all passed (below)                                                       55 min
====================  =======================================================================  ==========

The stages took about 0.8 times pass5's on this machine (detailed route
127 min against 156).

The result is pass5v's layout. The final database 6_final.odb and the
final netlist 6_final.v are byte for byte those of pass5v, the SPEF differs
only in its date line, and `signoff --record` wrote runs/signoff.csv
unchanged. Excerpt: signoff_pass6_7fc1290.txt; its figures equal those of
signoff_pass5v_355e4bf.txt and only the checks' run times differ.

=====================================  ==========================
figure                                 pass6
=====================================  ==========================
setup, every mode and corner           +14.7 ps (SS)
hold, every mode and corner            +2.1 ps (FF)
port registers from the mean, SS       33.6 ps
clock mean at the registers, SS        339 ps
register clock pin slew, TT            59.3 ps
worst slew (320 ps)                    264.5 ps
router violations                      0
DRC, LVS                               clean
static drop VDD / VSS                  1.79% / 1.50%
workload power (macros)                30.9 mW (18.0)
=====================================  ==========================

Own checks of make signoff on pass6 (scripts of 7fc1290)
--------------------------------------------------------

Every own check that make signoff runs passed; their summary lines are in
own_pass6_7fc1290.txt, and each figure equals pass5v's:

- scan-shift: 16 chains of 12,520 flops, 4,024 bits compared. xcheck: no
  unknown sample of the 5 control outputs. mbist-netlist: no fault
  without one, the stuck cell in u_ts2 found (flags 040). All three on the
  final netlist.
- cg-share 97.85% (at least 92), vt-share 12.14% SLVT (at most 28),
  utilisation 55.78% (at most 70), loop-latency 9 cycles (at most 11).
- power-ratios with extracted parasitics: full load 17.207 mW of standard
  cells, two-chain 59.24%, idle 11.97% (below).
- clock-tree with the extracted parasitics: clk mean 339.0 ps at SS, 261.6
  at TT, 218.8 at FF; port registers -18.2 to +33.6 ps from the mean at
  SS; ring_clk mean 183.0 ps at SS.
- ci-checks; selftest, in which every own check failed on its faulty copy
  of the placed database.
- views and views-check: LEF 171 signal pins for 171 ports, 6 Liberty
  models of 173 pins, each written in an openroad run of its own with one
  corner's libraries loaded (clock to output up to 687.4 ps at SS and
  413.8 ps at FF in func); the netlist with the resolved func SDC and
  the SPEF at SS gave setup 14.67 ps against sign-off's 14.68, and the
  port-path slacks equal to those of the reference-pin constraints.

Idle power
----------

`make power-ratios` in pass6's make signoff replays the testbench's idle
window (658 to 10,658 ns, no decision) on the final netlist with the
extracted parasitics at TT. The standard cells take 2.059 mW there, 11.97%
of full load: within the specification's 15%, over our own budget of 10%.
By the groups of its power report (idle.power.txt, equal to pass5v's):

================================  =========  ======================================
group                             idle       of it
================================  =========  ======================================
clock network (tree buffers,      1.564 mW   internal 0.870, switching 0.543,
delay cells, clock gates)         (76.0%)    leakage 0.151
registers                         0.366 mW   internal 0.331, leakage 0.035
                                  (17.8%)
combinational cells               0.129 mW   leakage 0.124, the rest switching
                                  (6.3%)     and internal
================================  =========  ======================================

Leakage of all standard cells is 0.310 mW (15% of idle). Three quarters of
idle power is the clock network that still toggles while the gates hold
their registers: the trunk, those of the balance's 590 delay cells that
stand ahead of a gate, and the 354 clock gates themselves. The registers' 0.33 mW of
internal power comes from the clock pins of those that no gate holds
(2.15% of the flops, cg-share 97.85%). We did not split the clock
group further by cell, and a shorter balance, which would lower it, was
not tried.

The ECO's view of the scan inputs
---------------------------------

pass5's routed ECO had read hold -14.47 ps at SS on scan data pins, where
sign-off, one mode and corner at a time, saw no miss there. The port
delays count from the clock pin of the register whose arrival is nearest
the mean (cckd_ports.sdc), and that register is chosen when the
constraints are read. `make reference-pin` (scripts/reference_pin.tcl, at
1205d31) read pass5's routed database with its extracted parasitics at
both corners and the constraints in three ways:

==========================================  ================  ===============  ===================
constraints                                 reference at SS   scan input hold  worst hold, setup
==========================================  ================  ===============  ===================
the SDC that the flow wrote (5_route.sdc)   301.53 ps         -6.28 ps (SS)    -6.28, +21.19 ps
flow SDC read before the parasitics (as     293.35 ps         -14.47 ps (SS)   -14.47, +21.19 ps
eco_vt_hold.tcl, and eco.tcl before
1205d31, read it)
flow SDC read after the parasitics          311.72 ps         +3.90 ps (SS)    -2.20, +14.81 ps
==========================================  ================  ===============  ===================

Read before the extracted parasitics, the chosen register
(u_energy.store[24][10]) arrives 18 ps earlier than the one chosen after
them, and the scan inputs' minimum delay of 0 then reads 18 ps of hold
too little; their maximum delays read the same amount of setup too much.
Read after them, the view agrees with sign-off on pass5n: worst hold
-2.20 ps at the spectrum buffer's write data (sign-off: -2.2 ps at FF),
setup +14.81 ps (sign-off: +14.7 ps at SS). eco.tcl (make eco-run, ECO_ROUTE=1) now reads its constraints after
the parasitics (1205d31); run again on a copy of pass5's database up to
its placement (variant pass5r), it inserts 15 hold and 4 slew buffers
(19 cells, 38 nets to route) in place of pass5's 24 and 4. Its route was
not run. eco_vt_hold.tcl, which make signoff runs,
still reads them first; it selects by hold paths into macro pins, which
start at registers and do not depend on the reference, so pass6 chose the
same 54 registers, but its printed before and after figures carry the
same -14.47 ps at the scan inputs. The SDC that the flow writes keeps the
reference chosen when cts_repair.tcl read the constraints after the tree,
with placement estimates; with the routed parasitics it reads the scan
inputs 10 ps worse than when read after them.

The register clock pin slew
---------------------------

`make clock-tree` now names the leaf net of the worst clock pin (4d86294,
run on pass5v's database, which pass6's equals). The worst register clock
pin, u_isi.g_chain[2].slice[97] (58.3 ps at FF, 59.3 ps at TT in
sign-off), lies 31.3 um from its leaf buffer clkbuf_3_4_0__069132_, whose
other five loads (four registers and the tree's dummy load clkload389)
lie closer: the four registers 9 to 15 um from it, the dummy load 31 um,
towards slice[97] (report_net's coordinates, rounded to the micron). The
leaf's long wire, not the buffer, sets that slew; the tree stage's slew
repair (cts_repair.tcl) sees it with placement estimates only. The worst clock pin of all is
u_cw0.u_ram's (61.8 ps at TT), 10 um from its wrapper gate, which
sign-off's register bound does not cover.

What was not done
-----------------

- eco_vt_hold.tcl still reads the constraints before the parasitics; its
  choice does not depend on it, and it was left so that make signoff at
  the recorded commit and at the head run the same ECO.
- The routed ECO's 2,222 markers on pass5 are not explained. With the
  order fixed the ECO changes 19 cells in place of 28; its route was not
  tried again.
- The clock pin slew margin (0.7 ps at TT) is not widened: a leaf of
  registers within a bounded distance would need the tree stage again.
- Idle power is over our own 10% budget (above).
