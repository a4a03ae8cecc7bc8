Twelfth pass (pass12): release 1.1.1
====================================

pass12 is `make signoff VARIANT=pass12 NUM_CORES=12 SIGNOFF_ARGS=--record`
on a clean clone of 3654752, run in one go from 05:56 UTC on 2026-12-25,
with nothing resumed or run by hand. It carries the mended RTL of
8094303 (run record "Eleventh pass") and one flow change after pass11's
miss: the clock tree stage's slew repair gives each group of far
registers its own buffer copy. Its placement is byte for byte pass11's
(3_5_place_dp.odb equal). Sign-off passed, and so did every own check.

Stages
------

=================  ==============================================================  ==========
stage              figures                                                         time
=================  ==============================================================  ==========
synthesis          71,310 cells                                                    2.2 min
floorplan, place   as pass11                                                       5.9 min
clock tree         farthest register 20.7 um from its clock driver (pass11: 71.4)  5.4 min
global route       setup -0.07 ps, hold +10.02 ps                                  3.5 min
detailed route     20,677, 2,022, 938, 12, 2, 2 and 0 markers after iterations     71.2 min
                   0 to 6; peak memory 29.2 GB
ECO (eco-vt)       35 cells one VT slower for hold; worst setup +26.37 ps, hold    about 1 min
                   +4.48 ps in the ECO's own view
finishing          fill, final report, GDS merge                                   3.5 min
signoff --record   SIGNOFF PASS, 28 checks passed, 6 not applicable                14 min
own checks, views  all passed                                                      27 min
=================  ==============================================================  ==========

Sign-off
--------

Excerpt: signoff_pass12_3654752.txt; figures in signoff.csv (this run's
`--record`).

=====================  ==============  ============================================================
item                   figure          where
=====================  ==============  ============================================================
setup, SS              +26.4 ps        func and mbist
setup, TT / FF         +120.9 /        func
                       +173.9 ps
hold, FF               +4.48 ps        func
hold, TT / SS          +12.1 /         func
                       +20.6 ps
port registers from    35.3 ps (SS),   0 of 226 over 50 ps
the mean               24.7 (TT),
                       25.3 (FF)
register clock pin     35.3 ps (TT)    u_cof.notch_addr[5] (pass11: 100.5 ps)
slew
static IR drop         2.08% VDD,      VDD and VSS near (187.8, 45.1 um)
                       1.74% VSS
workload power         30.22 mW        of it 17.97 mW macro estimate
mutants                29 of 30,       survivors 8 and 110, as before
                       19 of 20
DRC, LVS, routing      clean           85 of 425 windows
=====================  ==============  ============================================================

Own checks
----------

`make signoff` then ran every own check on the same database, and all
passed: scan shift through all 16 chains (12,522 flops), xcheck, MBIST on
the netlist with and without an injected fault, clock-gated flops
97.84%, SLVT share 8.98%, utilisation 55.84%, the loop latency (9
cycles), the project's check suite on the placed database, the self-test,
and the views with their read-back (LEF 171 signal pins for 171 ports, 6 models, worst setup 26.37 ps against
sign-off's 26.36 ps). `make clock-tree` gave a
mean `clk` arrival of 352.3 ps (SS), 273.2 (TT), 230.1 (FF), and the
worst register clock pin slew 35.3 ps at TT on a leaf 6.7 um from its
driver.

`make power-ratios` on the final netlist with its extracted parasitics:
16.432 mW of standard cells at full load (pass9: 16.645), two-chain
9.490 mW, **57.75%** (budget 59.7%), idle 1.418 mW, **8.63%** (budget
10%).

Release check
-------------

`signoff run signoff/cckd.toml --release -D variant=pass12` on a clean
clone of 59dcd21, the commit that adds pass12's record to 3654752, with
pass12's build: SIGNOFF PASS, 29 checks passed, the record within its
bounds (signoff_release_pass12_59dcd21.txt). It ran beside the last own
checks. No further DRC draw was made.
