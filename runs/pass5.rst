Fifth pass (pass5): make signoff from a clean checkout
======================================================

pass5 is `make signoff VARIANT=pass5 NUM_CORES=12 SIGNOFF_ARGS=--record`
on a clean clone of commit f92cc83 (RTL 186f79d), in one go: synthesis to
GDS, the ECO stage, the whole `signoff` run with `--record`, then the own
checks and the views. Every stage ran at 12 threads.

Changes from pass4's flow
-------------------------

=======================================  ===============================================  ===============================
report line or review row                change                                           seen on pass5
=======================================  ===============================================  ===============================
routing: 2 M4 spacing markers where the  tail macros stacked 0.54 um apart (1141bd0)      see the detailed route below
upper tail macros abut the lower ones
electrical: u_yb.u_write_gate GCLK at    the ten wrapper clock gates in front of the      10 gates resized in the clock
321 ps against 320 at SS                 macros take ICGx3 (f92cc83)                      tree stage
electrical: scan_in[10] meets its first  a BUFx4 at every scan_in port when the chains    32 port buffers added by the
flop without a buffer; the RTL leaves    are stitched, as at scan_out (f92cc83)           stitch (16 in, 16 out)
scan_in unread
ECO: hold -1.2 ps in the flow's two-     the ECO mends hold below 0 ps (was 10), and a
corner view where sign-off read +0.2;    routed database without a miss goes on
its route's pass over every tile took    unchanged (f92cc83)
34 min
=======================================  ===============================================  ===============================

Stages of make signoff (variant pass5)
--------------------------------------

====================  =======================================================================  ==========
stage                 figures                                                                  time
====================  =======================================================================  ==========
synthesis             71,370 cells, 15,436 um2                                                 4.6 min
floorplan, placement  target density 0.684; 16 chains of 825 or 826 flops and 133 (ring_clk),  11 min
                      32 scan port buffers added by the stitch
clock tree            563 delay cells in the balance, latest group 402.9 ps (SS, placement     11.4 min
                      estimate); port registers within -24.5 to +11.8 ps of a 352.2 ps mean
                      (SS); 10 wrapper gates at ICGx3; hold repair 681 cells for 387
                      endpoints
global route          overflow 0, 626,440 um; setup +0.74 ps after repair, hold +10.01 ps      6.6 min
                      after 137 delay cells
detailed route        one ORFS stage at 12 threads: 19,688, 1,827, 946, 14, 2, 2 and 0         156 min
                      markers after iterations 0 to 6 (the last two: an M3 spacing of VSS to
                      a clock leaf net at (34.9, 91.8) and an M2 recheck at (16.8, 143.6))
ECO (eco-run)         flow view, both corners, extracted: setup +21.2 ps, hold -14.5 ps at     stopped
                      24 endpoints (scan data pins), test_mode counted as unbuffered; 24
                      hold and 4 slew buffers, 56 nets routed again. The route's first
                      pass over every tile took 41 min and left 2,222 markers; the first
                      step over the marked tiles had 705 left at 90% after 44 min, and
                      the run was stopped there
====================  =======================================================================  ==========

This machine ran the stages about 1.5 times slower than the one of pass4
(clock tree 11.4 min against 5.4, detailed route 156 against 105).

pass5n: the routed database without the ECO
-------------------------------------------

pass5's routed database (5_route.odb before the ECO, 0 router markers)
was finished by the ORFS stages `do-finish do-gds` at 3 threads (5 min)
as variant pass5n, and judged by `signoff run -D variant=pass5n --record
-j 4` from the clean clone of f92cc83 (38 min). SIGNOFF FAIL:

- slack: hold -2.9 ps at TT, -2.2 ps at FF and -0.6 ps at SS, in func
  and shift, at up to 16 write data pins of the spectrum buffer
  (`u_yb.u_ram/wdata_in[*]`), each launched by an LVT flop of
  `u_dft.yb_wdata`. The macro asks for 50 ps of hold; its write clock,
  behind the wrapper gate now at ICGx3, arrives 21 ps after those flops'
  clock at TT.
- routing and electrical: nothing failed under their pending rows, which
  are removed (355e4bf).
- Every other check passed: setup, clocks, IR, DRC, LVS, gatesim and the
  function checks.

The ECO's two-corner view had read hold -14.5 ps at scan data pins, which
sign-off, one mode and corner at a time, does not see: its worst hold
misses were these macro pins alone.

pass5v: threshold-voltage ECO on pass5n
---------------------------------------

`flow/scripts/eco_vt_hold.tcl` (make eco-vt, commit 9f6c997) read pass5n's
extracted parasitics at both corners, took the registers that launch hold
paths into macro pins below 8 ps, and gave each its regular-threshold twin
(same footprint and pins, so no route changes): 54 flops, 53 of
`u_dft.yb_wdata` and one of `u_dft.yb_waddr`, with 324 ps or more of
setup through each afterwards. The database was finished again
(`do-finish do-gds`, 7 min) as variant pass5v.

Sign-off of pass5v (recorded run)
---------------------------------

`signoff run signoff/cckd.toml -D variant=pass5v --record -j 8` on a clean
clone of 355e4bf (31 min): **SIGNOFF PASS**, 28 checks passed, 6 not
applicable. Excerpt: signoff_pass5v_355e4bf.txt; pass5n's:
signoff_pass5n_f92cc83.txt.

=====================================  ==========================  ==========================  ==========================
figure                                 pass4                       pass5n (no ECO)             pass5v
=====================================  ==========================  ==========================  ==========================
setup, every mode and corner           +32.6 ps (SS)               +14.7 ps (SS)               +14.7 ps (SS)
hold, every mode and corner            +0.2 ps (FF)                -2.9 ps (TT, 16 pins)       +2.1 ps (FF)
port registers from the mean, SS       24.1 ps                     33.6 ps                     33.6 ps (TT 19.7, FF 13.4)
clock mean at the registers, SS        338 ps                      339 ps                      339 ps (TT 262, FF 219)
register clock pin slew, TT            32.5 ps                     59.3 ps                     59.3 ps
worst slew (320 ps)                    321 ps                      264.5 ps                    264.5 ps
router violations                      2                           0                           0
DRC, LVS                               clean                       clean                       clean
static drop VDD / VSS                  2.12% / 1.83%               1.79% / 1.50%               1.79% / 1.50%
workload power (macros)                30.9 mW (18.0)              30.9 mW (18.0)              30.9 mW (18.0)
=====================================  ==========================  ==========================  ==========================

The swap took the 16 hold misses at u_yb's write data from -2.9 ps to at
least +2.1 ps worst over the block, which now lies at a scan data pin at FF
(scan_in[7] to u_dft.store[1][1004]); setup did not move. The register
clock pin slew rose from pass4's 32.5 ps to 59.3 ps at TT, at
u_isi.g_chain[2].slice[97], 0.7 ps inside the bound; we have not found
why (the tree scripts are pass4's but for the wrapper gates' size).

Own checks on pass5v (the scripts of 355e4bf), every one passed:
scan-shift (16 chains, 12,520 flops, 4,024 bits), xcheck, mbist-netlist
(stuck cell in u_ts2 found, flags 040), cg-share 97.85%, vt-share 12.14%
SLVT, utilisation 55.78%, loop-latency 9 cycles, clock-tree, ci-checks.
power-ratios with extracted parasitics and the testbench's activity: full
load 17.207 mW of standard cells, two-chain 10.193 mW (59.24%), idle
2.059 mW (11.97%, over our 10% budget; 1.202 internal, 0.546 switching,
0.310 leakage). `make clock-tree` now times the routed database with its
extracted parasitics: clk mean 339.0 ps at SS, 261.6 at TT, 218.8 at FF,
port registers -18.2 to +33.6 ps from the mean at SS; its worst clock pin
slew, macros included, is 61.8 ps at TT at u_cw0.u_ram's clock pin.
selftest passed: each own check failed on its faulty copy of the placed
database. views and views-check passed with the scripts of caa05af (the SDC's
port delays as numbers): LEF 171 signal pins for 171
ports, 6 Liberty models of 173 pins, and the netlist with the resolved
func SDC and the SPEF at SS gave a worst setup slack of 14.67 ps against
sign-off's 14.68, and the worst setup and hold slack from the inputs and
to the outputs equal to those of the reference-pin constraints (944.950,
3.955, 73.378 and 111.770 ps). The port check failed twice on the way, on
output delays resolved with the wrong arrival (-659.2 and then 18.9 ps
against 73.4), and on a file that kept a reference pin.

Release run
-----------

`signoff run signoff/cckd.toml --release -D variant=pass5v -j 8` on a
clean clone of 98cab42 (the record and an empty pending list), 31 min:
SIGNOFF PASS, 29 checks passed (record: 27 of 27 figures within bounds),
5 not applicable. Excerpt: signoff_release_pass5v_98cab42.txt. v1.0 is
tagged on the commit whose README gives these figures.

What was not done
-----------------

- make signoff in one go: the routed ECO was stopped (above), and the
  threshold-voltage ECO and the finishing stages of pass5v ran as
  separate commands on pass5's database. `make eco` now runs eco-vt in
  place of the routed ECO, but that sequence has not run end to end.
- The cause of the routed ECO's 2,222 markers after a 28-cell change has
  not been found; p4e showed the same (2,463).
