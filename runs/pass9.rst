Ninth pass (pass9): release 1.1
===============================

pass9 is `make signoff VARIANT=pass9 NUM_CORES=12 SIGNOFF_ARGS=--record`
on a clean clone of 8eb21b7, run in one go from 04:25 UTC on 2026-12-24,
with nothing resumed or run by hand. It carries pass8's flow with two
changes made after pass8's hold miss (run record "Eighth pass"): the
flow's constraints give the core scan inputs 20 ps more hold to repair
before routing, and the eco-vt stage resizes buffers under their own
vias (eco_hold_resize.tcl). Its placement is byte for byte pass8's.
Sign-off passed, and so did every own check.

Stages
------

=================  ==============================================================  ==========
stage              figures                                                         time
=================  ==============================================================  ==========
synthesis          71,361 cells                                                    2.7 min
floorplan, place   as pass8 (3_place.odb equal)                                    7.7 min
clock tree         b6's tree cells; 819 hold buffers in its repair (pass8: 801)     6.8 min
global route       overflow 0, 625,989 um; setup +1.45 ps, hold +10.01 ps          3.9 min
detailed route     19,619, 1,953, 846, 9 and 0 markers after iterations 0 to 4;    98.1 min
                   peak memory 29.9 GB
ECO (eco-vt)       15 registers to RVT for macro hold; 54 cells one VT slower for  2.7 min
                   hold; scan_in_8_buffer BUFx4 to HB1xp67 under the same vias
                   (the router's check: 0 markers before and after); worst setup
                   +14.04 ps, hold +4.62 ps in the ECO's own view
finishing          fill, final report, GDS merge                                   4.9 min
signoff --record   SIGNOFF PASS, 28 checks passed, 6 not applicable                14 min
own checks, views  all passed                                                      35 min
=================  ==============================================================  ==========

Sign-off
--------

Excerpt: signoff_pass9_8eb21b7.txt; figures in signoff.csv (this run's
`--record`).

=====================  ==============  ============================================================
item                   figure          where
=====================  ==============  ============================================================
setup, SS              +14.04 ps       u_ts0.u_ram/rd_out[9] to u_isi.difference_q[15] (func,
                                       mbist)
setup, TT / FF         +134.6 /        dec_ready to a gate enable
                       +186.4 ps
hold, FF               +4.62 ps        u_isi.broadcast_q[13] to g_lane[6].u_lane.y_q[13]
hold, TT / SS          +14.30 /        scan data pins
                       +24.98 ps
port registers from    21.8 ps (SS),   0 of 228 over 50 ps
the mean               23.7 (TT),
                       26.5 (FF)
register clock pin     33.1 ps (TT)    u_cof.notch_data[40]
slew
static IR drop         1.81% VDD,      VDD at a register of lane 0 (175.6, 45.1 um), VSS at u_cw3
                       1.50% VSS
workload power         30.42 mW        of it 17.99 mW macro estimate
DRC, LVS, routing      clean           85 of 425 windows
=====================  ==============  ============================================================

The hold path that pass8 missed, from scan_in[8] to the head of chain 8,
is no longer among the worst.

Own checks
----------

`make signoff` then ran every own check on the same database, and all
passed: scan shift through all 16 chains (12,520 flops), xcheck, MBIST on
the netlist with and without an injected fault, clock-gated flops
97.85%, SLVT share 12.31%, utilisation 55.83%, the loop latency (9
cycles, decision interval 650 cycles), the clock tree, the project's
check suite on the placed database, the self-test, and the views with
their read-back (LEF 171 signal pins, 6 models, worst setup 14.04 ps
against sign-off's 14.04 ps). The LEF's pin table (scripts/lef_pins.py)
equals pass7's.

`make clock-tree` with the extracted parasitics: mean `clk` arrival
348.6 ps (SS), 268.7 (TT), 225.4 (FF); port registers -21.8 to +20.8 ps
from the mean at SS, -26.5 to +19.7 at FF; worst register clock pin
38.1 ps (SS), 33.1 ps (TT); worst macro clock pin, u_cw0's, 59.5 ps (SS),
42.2 ps (TT).

Power
-----

`make power-ratios` on the final netlist with its extracted parasitics:
16.645 mW of standard cells at full load (1.0: 17.207, 3.3% less),
two-chain 9.644 mW, **57.94%** (budget 59.7%), idle 1.524 mW, **9.16%**
(budget 10%). By group (power_groups_pass9.txt): the tree above the gates
588 uW, the ungated registers 329 uW, delay cells ahead of an ungated
gate 150 uW, the gates' clock pins 43 uW, the port, root and trunk
buffers 69 uW, the ring 12 uW, leakage 318 uW (SLVT 267 uW).

Release check and DRC draws
---------------------------

- `signoff run signoff/cckd.toml --release -D variant=pass9` on a clean
  clone of 1c04c6d, the commit that adds pass9's record to 8eb21b7, with
  pass9's build: SIGNOFF PASS, 29 checks passed, the record within its
  bounds (signoff_release_pass9_1c04c6d.txt).
- Four further DRC draws, `signoff run signoff/cckd.toml -D
  variant=pass9 --only drc --seed N --out build/drc-seedN` for N = 1 to
  4: each ran the deck on 85 of the 425 windows and found no marker
  (drc_draws_pass9.txt). Which windows the draws share was not read.
