Seventh pass (pass7): the 1.1 candidate, not signed off
=======================================================

pass7 is `make signoff VARIANT=pass7 NUM_CORES=12 SIGNOFF_ARGS=--record`
on a clean clone of 2e253ea, run in one go from 21:19 UTC on 2026-12-23.
It carries the idle-power fixes of the run record "Idle power: where it
goes and what was changed" (delay cells below the gates, smaller buffers
above them, ICGx5 macro clock gates, a 45 ps register slew bound). The
flow reached GDS with no router marker, but sign-off failed on four
items, so pass7 is not a release.

Stages
------

=================  ==============================================================  ==========
stage              figures                                                         time
=================  ==============================================================  ==========
synthesis          71,361 cells                                                    3.3 min
floorplan, place   as pass6                                                        9.2 min
clock tree         as b4 (310 delay cells, 124 gates with their chain below)       8.1 min
global route       overflow 0, 626,762 um; setup -0.41 ps, hold +10.03 ps          4.8 min
detailed route     19,932, 2,020, 934, 12, 3, 3 and 0 markers after iterations     110 min
                   0 to 6; peak memory 30.3 GB
ECO (eco-vt)       3 registers to RVT for macro hold; worst setup -0.22 ps, hold   2 min
                   -1.03 ps in the ECO's own view
finishing          fill, final report, GDS merge                                   4 min
signoff --record   SIGNOFF FAIL: 26 checks passed, slack and clocks failed         15 min
=================  ==============================================================  ==========

Sign-off
--------

Excerpt: signoff_pass7_2e253ea.txt. Its `--record` wrote a copy of
signoff.csv in the clone, which is not carried over, since the run is not
signed off.

=====================  ===========  =============================================================
item                   figure       where
=====================  ===========  =============================================================
setup, func, SS        -0.22 ps     u_ctl.symbol_shift[1] to u_isi.difference_q[15] (1 endpoint)
hold, func, FF         -1.03 ps     u_energy.energy[5] to g_lane[6].u_lane.energy_q[5] (3)
port skew, SS          75.8 ps      u_in.g_chain[2].store[0][129] at 418.9 ps, mean 343.1 ps
                                    (13 of 228 port registers over 50 ps; func and mbist)
clock pin slew, TT     67.9 ps      u_isi.g_chain[3].slice[177] (2 pins over 60 ps)
=====================  ===========  =============================================================

Every other item passed: hold at SS and TT, setup at TT and FF, the
outputs, slew, IR drop, DRC, LVS, the bench on the netlist, equivalence
and crossings.

Causes
------

- Port skew. macro_clock.tcl hangs each macro's clock buffer on the
  ungated tree buffer whose arrival suits it. With the tree above the
  gates made smaller, the best match for five of them (u_ts1, u_cw0 to
  u_cw3) was clock_delay_clk_9, a BUFx2 delay cell ahead of the chain gate
  of u_in's chain 2, 93 to 195 um from them. It drove 29.6 fF with a
  197.6 ps edge, and the chain's registers, sample port registers among
  them, came 76 ps after the mean. At global route the same database had
  read the port registers from -21.4 to +80.0 ps of the mean at SS (make
  clock-tree on b4), which was missed before the run started.
- Clock pin slew. u_isi.g_chain[3].slice[177] stands 28.7 um from its leaf
  buffer, whose other seven registers are 3 to 11 um from it. The leaf
  spans 39.6 um, under the 40 um at which a leaf is cut, and its slew
  read under the 45 ps bound at SS with placement parasitics.
- Setup and hold. Both misses are under 1.1 ps and the ECO's view read
  them as sign-off did; the ECO mended macro hold only.

Fixes, after the run
--------------------

- macro_clock.tcl takes only BUFx12, BUFx16f and BUFx24 tree buffers as
  macro clock drivers, never a delay cell.
- clock_slew.tcl also mends a buffer with a register more than half the
  leaf span (20 um) away, whatever the estimated slew, by a copy of the
  buffer among the far registers.
- eco_vt_fix.tcl, in the eco-vt stage, gives cells on setup paths below
  5 ps their faster twin and cells on hold paths below 4 ps their slower
  twin, and puts a swap back where the opposite check falls below its
  margin. Run on a copy of pass7's routed database before the ECO
  (variant p7eco): 11 cells made faster and 26 slower, none put back;
  worst setup +13.20 ps and hold +4.20 ps in the ECO's view. It was not
  carried through finishing or sign-off.

The tree with the first two fixes (b6, from pass7's placement) met setup
with +2.11 ps and hold with +10.01 ps at global route, with no overflow,
its port registers -21.7 to +31.0 ps from the mean at SS and its worst
register clock pin at 27.9 ps at TT (`make clock-tree`, global routes).
Its idle power at the tree is 8.46% of 16.225 mW (two-chain 57.63%),
against b4's 8.03%. A release run of 1.1 with these fixes has not been
made.
