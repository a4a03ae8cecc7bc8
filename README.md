# cckd

`cckd` is the four-chain frequency-domain CCK demapper of an access-point
baseband. It takes 10-bit I/Q samples of up to four receive chains,
transforms each 16-sample symbol, subtracts the previous word's ISI tail
and finds the most likely of 64 codewords in four quadrants by correlating
against channel-weighted codeword spectra in seven lanes. It is one flat
ASAP7 block at 1.0 GHz with nine SRAM macros, built from hand-written
SystemVerilog with OpenROAD-flow-scripts and the project's own hook
scripts.

![block after detailed routing, pass3](runs/cckd_routed_pass3.png)

**Status: not signed off.** The RTL is frozen (commit 1747ade). The
recorded whole `signoff` run is pass3: the frozen RTL through the flow of
292948c (synthesis without FSM extraction; wide clock leaves split, clock
pin slew mended and port registers balanced after the tree; hold by delay
cells on the global routes), the router's first two iterations and one
search-and-repair step, fill and GDS, no ECO, run with --record at commit
9fee678 (runs/pass3.rst, excerpt in runs/signoff_pass3_9fee678.txt,
figures in runs/signoff.csv). It passes 21 checks, rtl among them, and
fails seven with pending rows: slack (setup -33.6 ps at 24 endpoints, hold
-0.9 ps at one), clocks (port registers up to 73.9 ps from the mean
against 50; 13 clock pins at up to 62.1 ps against 60), electrical (59
pins over the slew limit, worst on test_mode's inverter), routing (198
violations), lvs (11 shorts), drc (21 markers) and ir (3.67% and 4.32%
against 2.4%). The record check failed on that run only because its
pending row had nothing left under it; the row is gone. Every own check
meets its limit on pass3; idle power, at 12.67%, is over our 10% budget.
Open items stand in `signoff/pending`.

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
router iterations, finished and judged at flow commit f834d15. pass3 is
the frozen RTL 1747ade through the flow of 292948c, judged with --record
at 9fee678; routed figures below are pass3's unless named otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| synthesised cells | 150,000 (1.5 x the 100,000 ceiling) | 71,265 without FSM extraction (70,675 with it) | signoff size, pass3, 1747ade; flow synthesis, c411862 |
| decision interval in a burst (`bench_symbol_cycles`) | 727 cycles | 650 | signoff bench, 1747ade |
| macro accesses in idle (`bench_sram_idle`) | 0 | 0 | signoff bench, 1747ade |
| two-chain against four-chain accesses | 0.55 | 0.50 (9,376 / 18,752) | signoff bench, 1747ade |
| samples refused at line rate, worst pattern (`bench_line_ready_low`) | 0 | 0 | signoff bench (line_rate run), 1747ade |
| decision to first corrected bin | 11 cycles | 9 | `make loop-latency`, c411862; again at 9fee678 |
| mutants, all modules and control | 26 of 30, 14 of 20 | 28, 19 (the 3 survivors change no port behaviour, runs/first_pass.rst) | signoff mutants, 1747ade |
| coverage, lines and branches | 90%, 90% | 99.70%, 99.15% | signoff coverage, 1747ade |
| setup after the tree, SS, flow SDC | 0 ps | +0.2 ps | freeze, c411862 |
| setup at global routing, SS | 0 ps | -12.4 ps | freeze, c411862 |
| global-route overflow | 0 | 0 | freeze, c411862 |
| setup, routed, every mode and corner | 0 ps | -33.6 ps (SS, func and mbist; 24 endpoints), no ECO | signoff slack, pass3, 1747ade (pass1: -29.3) |
| hold, routed, every mode and corner | 0 ps | -0.9 ps at FF (1 endpoint, a scan data pin), no ECO | signoff slack, pass3, 1747ade (pass1: -84.3) |
| register clock pins over 60 ps at the typical corner | none | 13 of 12,528, worst 62.1 ps | signoff clocks, pass3, 1747ade (pass1: 33, 198.7 ps) |
| port registers from the mean clock arrival | 50 ps | 73.9 ps (SS), 22 of 228 over; 55.3 ps (TT), 9 over | signoff clocks, pass3, 1747ade (pass1: 180 ps) |
| slew, SS | 320 ps | 380.7 ps, 59 pins over (worst on test_mode's inverter) | signoff electrical, pass3, 1747ade |
| static IR drop per rail | 2.4% at full load | 3.67% VDD, 4.32% VSS, at u_yb.u_ram | signoff ir, pass3, 1747ade (pass1: 4.86%, 5.64%) |
| DRC, LVS | clean | 21 markers on 85 of 425 windows; 11 shorts | signoff drc, lvs, pass3, 1747ade |
| router violations | 0 | 198 after two iterations and one repair step | signoff routing, pass3, 1747ade |
| crossings, every mode | listed and structured | 10 of 10 items | signoff crossings, pass3, 1747ade |
| equivalence with synthesis; bench on the final netlist | pass | pass (6 of 6; 24 of 24) | signoff equiv, gatesim, pass3, 1747ade |
| final netlist against the RTL | pass | pass (7 of 7; 38,907 compare points, 5 on random cycles) | signoff rtl, pass3, 1747ade |
| synthesised netlist against the RTL | pass | pass without FSM extraction (rtlp3); failed with it (7,999 of 12,692, pass2's netlist) | signoff --only rtl on 1_synth.odb, 1747ade, flow 4b869a8 (runs/pass3.rst) |
| global route, pass3 | overflow 0 | 0; setup -3.5 ps, hold +10.0 ps after 1,096 delay cells | pass3, 1747ade, flow 292948c |
| constraints in every mode | pass | sdc 30, constrained 26, exceptions 3 items pass | signoff, pass3, 1747ade |
| standard-cell and total power in the workload | none given | 54.5 mW, of which macros 41.2 (Liberty placeholders) | signoff power, pass3, 1747ade |
| flops behind clock gates | 92% | 97.85% | `make cg-share`, pass3, 1747ade |
| SLVT share of cells | 28% | 7.24% | `make vt-share`, pass3, 1747ade |
| utilisation of the notched core | 54% at synthesis | 53.5% at synthesis, 56.39% routed | `make outline`, c411862; `make utilisation`, pass3, 1747ade |
| control outputs known after a minimum reset | none unknown | none unknown | `make xcheck`, pass3, 1747ade |
| scan shift through all 16 chains | pass | pass (12,520 flops, 825 or 826 a chain, chain 15 133) | `make scan-shift`, pass3, 1747ade |
| MBIST on the netlist, with an injected fault | pass, fault found | pass, fault found | `make mbist-netlist`, pass3, 1747ade |
| idle and two-chain standard-cell power | 15% and 60% of full load (idle budget 10%) | 12.67% and 59.83% of 17.69 mW, idle over its budget | `make power-ratios`, pass3, extracted parasitics, 1747ade (pass1: 11.64%, 59.40%) |
| every own check fails on a bad input | each fails | each of 9 fails (`make selftest`, 7 min) | base global route, 8db8aad |

CI (`.ci/run` on a clean clone of 7d0313f, with an empty HOME, at the
Makefile's 8 threads) passed in 12 minutes; on 9fee678, at 3 threads
beside a whole signoff run at 12, in 14. CI (`.ci/run` on a clean clone of 9bc155b, with an empty HOME, at 3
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

`make signoff` has not yet run end to end. pass3's stages took, on this
machine, at 12 to 15 threads: synthesis 2 minutes, floorplan and
placement 8, the clock tree with its repair 4, global routing with setup
repair and hold cells 8.5, the first two iterations of detailed routing
47, `make route-resume` 42 (one pass over every tile and one repair step,
at its 55-minute budget), fill, final report and GDS 10, and the whole
`signoff` run 23 minutes at 12 threads. pass3 went from global routing to
finishing without the ECO (ORFS steps do-5_3_fillcell do-5_route
do-finish do-gds after `make route-resume`).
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
