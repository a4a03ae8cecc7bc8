# cckd

`cckd` is the four-chain frequency-domain CCK demapper of an access-point
baseband. It takes 10-bit I/Q samples of up to four receive chains,
transforms each 16-sample symbol, subtracts the previous word's ISI tail
and finds the most likely of 64 codewords in four quadrants by correlating
against channel-weighted codeword spectra in seven lanes. It is one flat
ASAP7 block at 1.0 GHz with nine SRAM macros, built from hand-written
SystemVerilog with OpenROAD-flow-scripts and the project's own hook
scripts.

![block after detailed routing, pass1](runs/cckd_routed_pass1.png)

**Status: not signed off.** The RTL is frozen (commit 1747ade). The
first whole `signoff` run is in: variant pass1, the freeze run's netlist
(c411862) after the router's first two iterations, with fill and GDS but
no ECO, judged at flow commit f834d15. It fails ten checks (crossings,
rtl, routing, ir, drc, lvs, slack, clocks, electrical and record) and
passes the other 19 (runs/first_pass_route.rst, excerpt in
runs/signoff_pass1_c411862.txt). With corrected entries crossings
passes. Every own check meets its limit on pass1; idle power, at 11.64%,
is over our 10% budget. The ECO on the routed database, now run in separate
extraction and repair runs of openroad, and the rest of the detailed route are
the open steps. Open items stand in `signoff/pending`.

pass2, the frozen RTL taken again through the flow of 9bc155b (scan_out port
buffers, slew repaired to 80% of the limit, more supply straps in the south
and over the memory macros), has reached global routing with no overflow
(setup -13.9 ps, hold -96.2 ps before the ECO); its detailed route is not
finished (runs/pass2.rst). The rtl check's failure is traced to the flop
names that the synthesis script gives: the same RTL synthesised without that
renaming passes rtl. A correct renaming and the layout of its netlist are
open.

## RTL freeze and outline

The RTL is frozen at commit 1747ade. From there an RTL change needs a
reason from a report, a review or a failing test. Commit 1747ade differs
from c411862, whose netlist the freeze run placed, only in simulation
checks, and synthesises to the same netlist (70,675 cells, equal apart
from line attributes). Both differ from 8db8aad, whose netlist the base run
placed and routed, only in assertions; synthesis maps that RTL to 71,038
cells because it reads the assertions' strobe vector in cckd_cof, and
with that wire restored the netlist is again equal to the base run's.

The outline is fixed. It was sized so that the cells after the scan swap
and the macros fill 54% of the L-shaped core (`make outline`).

| figure | value |
|---|---|
| die (width x height) | 240.192 x 160.110 um |
| bounding-box area | 38,457 um2 |
| notch, northeast corner | 96.066 x 63.990 um (6,147 um2), from x = 144.126, y = 96.120 |
| core margin | 2.16 um from the die and from the notch |
| L-shaped core | 30,599 um2 |
| utilisation at synthesis of the frozen RTL | 53.5% (9,605 um2 of cells, 913 um2 of scan swap, 5,852 um2 of macros) |

On the frozen RTL's netlist `make outline` gives 239.382 x 159.570 um for
exactly 54%. We keep the outline above, 0.8 um wider and 0.5 um taller,
which both first-pass runs were placed in.

## Targets

Each figure names the run that made it and the commit of its RTL. The base
run's RTL is 8db8aad, the freeze run's c411862 (the frozen RTL 1747ade's
netlist), placed with the flow of eb726cf and taken from the clock tree on
with that of 8a9483c. pass1 is the freeze route after its first two
router iterations, finished and judged at flow commit f834d15.

| target | limit | measured | run, commit |
|---|---|---|---|
| synthesised cells | 150,000 (1.5 x the 100,000 ceiling) | 70,675 | flow synthesis, c411862 and 1747ade |
| decision interval in a burst (`bench_symbol_cycles`) | 727 cycles | 650 | signoff bench, 1747ade |
| macro accesses in idle (`bench_sram_idle`) | 0 | 0 | signoff bench, 1747ade |
| two-chain against four-chain accesses | 0.55 | 0.50 (9,376 / 18,752) | signoff bench, 1747ade |
| samples refused at line rate, worst pattern (`bench_line_ready_low`) | 0 | 0 | signoff bench (line_rate run), 1747ade |
| decision to first corrected bin | 11 cycles | 9 | `make loop-latency`, c411862 |
| mutants, all modules and control | 26 of 30, 14 of 20 | 28, 19 (the 3 survivors change no port behaviour, runs/first_pass.rst) | signoff mutants, 1747ade |
| coverage, lines and branches | 90%, 90% | 99.70%, 99.15% | signoff coverage, 1747ade |
| setup after the tree, SS, flow SDC | 0 ps | +0.2 ps | freeze, c411862 |
| setup at global routing, SS | 0 ps | -12.4 ps | freeze, c411862 |
| global-route overflow | 0 | 0 | freeze, c411862 |
| setup, routed, every mode and corner | 0 ps | -29.3 ps (SS, func and mbist; 47 and 51 endpoints), no ECO | signoff slack, pass1, c411862 |
| hold, routed, every mode and corner | 0 ps | -73.7, -78.8, -84.3 ps at SS, TT, FF; -3.6 ps at scan_out[11], no ECO | signoff slack, pass1, c411862 |
| register clock pins over 60 ps at the typical corner | none | 33 of 12,528, worst 198.7 ps | signoff clocks, pass1, c411862 |
| port registers from the mean clock arrival | 50 ps | 180 ps (SS), 89 of 226 over | signoff clocks, pass1, c411862 |
| slew, SS | 320 ps | 396 ps, 59 pins over (scan data inputs) | signoff electrical, pass1, c411862 |
| static IR drop per rail | 2.4% at full load | 4.86% VDD, 5.64% VSS, at u_yb.u_ram | signoff ir, pass1, c411862 |
| DRC, LVS | clean | 151 markers on 85 of 425 windows; 121 shorts (the route is unfinished) | signoff drc, lvs, pass1, c411862 |
| router violations | 0 | 2,919 after two iterations | signoff routing, pass1, c411862 |
| crossings, every mode | listed and structured | 10 of 10 items with corrected entries (79 unlisted on the first run) | signoff --only crossings, pass1, c411862 |
| equivalence with synthesis; bench on the final netlist | pass | pass (6 of 6; 24 of 24) | signoff equiv, gatesim, pass1, c411862 |
| final netlist against the RTL | pass | fail: 7,980 of 12,688 registers differ, 189 RTL registers unpaired | signoff rtl, pass1, c411862 against 1747ade |
| synthesised netlist against the RTL | pass | fail with the script's flop renaming (7,999 of 12,692); pass without it (39,433 points, 5 on random cycles) | signoff --only rtl on 1_synth.odb, 1747ade, flow 9bc155b (runs/pass2.rst) |
| global route, pass2 | overflow 0 | 0; setup -13.9 ps, hold -96.2 ps before the ECO | pass2, 1747ade, flow 9bc155b |
| constraints in every mode | pass | sdc 30, constrained 26, exceptions 3 items pass | signoff, pass1, c411862 |
| standard-cell and total power in the workload | none given | 54.1 mW, of which macros 41.2 (Liberty placeholders) | signoff power, pass1, c411862 |
| flops behind clock gates | 92% | 97.85% | `make cg-share`, pass1, c411862 |
| SLVT share of cells | 28% | 5.60% | `make vt-share`, pass1, c411862 |
| utilisation of the notched core | 54% at synthesis | 53.5% at synthesis, 55.8% routed | `make outline`, c411862; `make utilisation`, pass1, c411862 |
| control outputs known after a minimum reset | none unknown | none unknown | `make xcheck`, pass1, c411862 |
| scan shift through all 16 chains | pass | pass (12,520 flops, 825 or 826 a chain, chain 15 133) | `make scan-shift`, pass1, c411862 |
| MBIST on the netlist, with an injected fault | pass, fault found | pass, fault found | `make mbist-netlist`, pass1, c411862 |
| idle and two-chain standard-cell power | 15% and 60% of full load (idle budget 10%) | 11.64% and 59.40% of 17.28 mW, idle over its budget | `make power-ratios`, pass1, extracted parasitics, c411862 |
| every own check fails on a bad input | each fails | each of 9 fails (`make selftest`, 7 min) | base global route, 8db8aad |

CI (`.ci/run` on a clean clone of 9bc155b, with an empty HOME, at 3
threads beside a detailed route at 12) passed in 24 minutes. Earlier, CI
(`.ci/run` on a clean clone of commit 6a3bf4a, with an empty HOME)
passed in 22 minutes on this machine, and again on 5ac25bd in 97 minutes
at 4 threads beside a detailed route: the function checks (lock, design,
bench, coverage, mutants) in about 6 minutes, and the flow through
detailed placement with its floorplan, supply and scan checks and
`signoff run --early` (lock, placement, sdc, constrained, exceptions, all
passed) beside them (runs/signoff_function_1747ade.txt for the function
checks' figures).

## Building

Test command: `make ci`

| target | what it does |
|---|---|
| `make bench` | every testbench run on the RTL with Verilator |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the ORFS stages at LANES = 7 in build/flow |
| `make ci` | the function checks of `signoff`, the model's own tests, and the flow through detailed placement with `signoff run --early` and the floorplan and scan checks on the placed database |
| `make route-resume` | continues a detailed route stopped by DETAILED_ROUTE_END_ITERATION on its saved database, in steps (ROUTE_RESUME_BUDGET_MIN) |
| `make eco` | setup and hold repair by ECO on the routed database (between `route` and `final`): extraction in an openroad run of its own, then repair, legalisation and the route continued in steps (ECO_ROUTE_STEPS, ECO_ROUTE_BUDGET_MIN) |
| `make signoff` | the flow to GDS with the ECO, the whole `signoff` run, the own checks on the routed database and `make selftest` |
| `make selftest` | every own check on a faulty copy of the placed design, each of which must fail |
| `make scan-shift`, `xcheck`, `mbist-netlist` | gate-level simulations of the scan chains, the reset and MBIST |
| `make cg-share`, `vt-share`, `utilisation`, `power-ratios`, `loop-latency` | the project's own measurements |
| `make synth-counts` | synthesis at 7, 8 and 10 lanes |

`make signoff` has not yet run end to end. Its stages took, on this
machine: synthesis 6 minutes (the canonical read included), floorplan and
placement 15, the clock tree with its repair 9 (base run, 8 threads),
global routing with setup repair 26 (freeze run, 7 threads), the first
two iterations of detailed routing 2 h 12 min (freeze run, 15 threads),
fill, final report and GDS 8 minutes (pass1, 3 threads), and the whole
`signoff` run 98 minutes (pass1, 3 cores beside a detailed route).
The function checks take 6.5 minutes, `make selftest` 7 and
`make power-ratios` about 20.

`build/` holds every generated file. The flow needs OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the `signoff` command, which is the project's sign-off.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and behavioural models of the two macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the model's tests |
| `tests/cases/` | generated test cases (samples, coefficients, expected decisions) |
| `flow/` | ORFS configuration, constraints by mode and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and open items |
| `doc/` | interface specification, implementation plan, design review, integration notes |
| `runs/` | run records and the layout picture |
