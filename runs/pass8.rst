Eighth pass (pass8): the second 1.1 candidate, not signed off
=============================================================

pass8 is `make signoff VARIANT=pass8 NUM_CORES=12 SIGNOFF_ARGS=--record`
on a clean clone of f672253, run in one go from 00:54 to 03:37 UTC on
2026-12-24 (2 h 43 min, flow and sign-off). It carries pass7's fixes:
macro clocks on BUFx12 and larger tree buffers only, leaf copies for
registers over 20 um from their leaf buffer (7dba397), and setup and hold
by threshold voltage in the eco-vt stage (de5569d). Its database up to
the clock tree is byte for byte b6's, and its placement pass7's. Sign-off
failed on one hold endpoint; every other check and every own check
passed.

Stages
------

=================  ==============================================================  ==========
stage              figures                                                         time
=================  ==============================================================  ==========
synthesis          71,361 cells                                                    3.4 min
floorplan, place   as pass7 (3_place.odb equal)                                    8.8 min
clock tree         as b6 (4_cts.odb equal)                                         7.8 min
global route       overflow 0, 625,754 um; setup +2.11 ps, hold +10.01 ps          3.9 min
detailed route     0 markers; peak memory 29.6 GB                                  92.6 min
ECO (eco-vt)       12 registers to RVT for macro hold; 32 cells one VT slower      2 min
                   for hold; worst setup +12.83 ps, hold -11.09 ps in the ECO's
                   own view
finishing          fill, final report, GDS merge                                   3.6 min
signoff --record   SIGNOFF FAIL: 27 checks passed, slack failed                    11 min
own checks, views  all passed                                                      30 min
=================  ==============================================================  ==========

Sign-off
--------

Excerpt: signoff_pass8_f672253.txt. Its `--record` wrote a copy of
signoff.csv in the clone, which is not carried over, since the run is not
signed off.

=====================  ==============  ============================================================
item                   figure          where
=====================  ==============  ============================================================
hold, SS / TT / FF     -4.76 / -5.87   scan_in[8] to u_isi.g_chain[2].slice[83]/SI, the head of
                       / -9.10 ps      scan chain 8; 1 endpoint, in every mode
setup, SS              +12.83 ps       u_ts0.u_ram/rd_out[9] to u_isi.difference_q[15]
port registers, SS     -22.2 to        0 of 228 over 50 ps (TT +19.9, FF +20.4)
                       +28.6 ps
register clock pin     35.2 ps (TT)    u_dft.store[0][247]
slew
static IR drop         1.82% VDD,
                       1.50% VSS
workload power         30.43 mW        of it 17.99 mW macro estimate
DRC, LVS, routing      clean           85 of 425 windows
=====================  ==============  ============================================================

The own checks passed on the same database: scan shift through all 16
chains, xcheck, MBIST on the netlist, clock-gated flops 97.85%, SLVT
share 12.32%, utilisation 55.83%, the loop latency, the clock tree, the
views and their read-back (worst setup 12.83 ps, equal to sign-off's).
`make clock-tree` read the worst register clock pin at 39.1 ps (SS) and
35.2 ps (TT), and the worst macro clock pin, u_cw0's, at 59.4 ps (SS) and
41.7 ps (TT).

Power
-----

`make power-ratios` on the final netlist with its extracted parasitics:
16.658 mW of standard cells at full load (1.0: 17.207), two-chain
57.94% (budget 59.7%), idle 1.525 mW, **9.15%** of full load (budget
10%). By group (power_groups_pass8.txt): the tree above the gates
587 uW, the ungated registers 329 uW, delay cells ahead of an ungated
gate 150 uW, clock gates' clock pins 43 uW, the port, root and trunk
buffers 71 uW, the ring 12 uW, leakage 318 uW (SLVT 267 uW).

The hold miss
-------------

The capture register is a port register of `clk`, clocked 28.6 ps after
the mean at SS and 33 ps after it at FF, 49 ps after the reference
register from which the scan inputs' delays count. Its data come from
scan_in[8] through two buffers (hold9524, BUFx2, and the port buffer
scan_in_8_buffer, BUFx4, which drives 14 fF of wire to the register). At
global route the flow's view read the path at or above its 10 ps hold
margin. eco-vt had already moved both buffers and the register to RVT,
the slowest threshold voltage, so it could not mend the path.

What was tried on pass8's routed database, in order:

- The ECO with cells (eco-run, variant pass8e, ECO_ROUTE=1): 8 hold
  buffers and 4 repair buffers brought the ECO's view to hold +0.74 ps,
  but the route's pass over every tile left 2,219 markers after 36
  minutes, as on pass5 (2,222), and was stopped. The router's own check
  (drt::check_drc) on pass8's untouched 5_2_route.odb, which the router
  had finished with 0 markers, finds 43 markers in a 60 um square
  (spacing, end-of-line and width shapes of 8 to 18 nm on single nets):
  the router reads markers on its own routes once they are read back
  from the database, and its pass over every tile starts from them. That
  is the likely cause of both counts.
- Other masters under the same routes, timed with the project's func
  constraints and the extracted parasitics one corner at a time, which
  reproduce sign-off's figures (-9.10, -4.76 and -5.87 ps):

  ===============================================================  ========  ========  ========
  change                                                            FF (ps)   TT (ps)   SS (ps)
  ===============================================================  ========  ========  ========
  none                                                              -9.10     -5.87     -4.76
  clock_delay_clk_175 and _127902_ (capture clock) LVT to SLVT      -4.39     +2.44     +9.96
  scan_in_8_buffer to BUFx2, hold9524 to HB1xp67                    -5.73     -1.17     +1.54
  both buffers to HB1xp67                                           +25.98    +44.83    +65.95
  all of the first three                                            -1.02     +7.13     +16.25
  ===============================================================  ========  ========  ========

  Both buffers as HB1xp67 would mend it, but the port buffer then drives
  the wire with 331 ps of slew at SS, over the 320 ps limit, and
  hold9524's via onto its output pin would overhang HB1xp67's pin by
  4 nm. The capture register as LVT or SLVT reads worse than RVT.
- eco_hold_resize.tcl, added to the eco-vt stage after this run, makes
  the one change that fits: on a copy of pass8's database before the ECO
  (variant pass8r) it gave scan_in_8_buffer a BUFx2 under the same vias
  (the router's check around it: 0 markers before, 0 after) and took the
  ECO's view of the endpoint from -11.09 to -9.13 ps. That does not close
  it. Its router check was seen to fail: moved by one site, the same
  buffer read 4 markers against 0 before.

Open
----

The miss needs a cell or a route: a hold buffer at the register's pin,
or more hold margin on the scan inputs before routing. The ECO route
cannot add one until the router's markers on read-back are dealt with,
and a change before routing needs a new run. No third candidate was
started, so 1.1 is not released.
