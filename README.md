# cckd

`cckd` is the four-chain frequency-domain CCK demapper of an access-point
baseband. It takes 10-bit I/Q samples of up to four receive chains,
transforms each 16-sample symbol, subtracts the previous word's ISI tail
and finds the most likely of 64 codewords in four quadrants by correlating
against channel-weighted codeword spectra in seven lanes. It is one flat
ASAP7 block at 1.0 GHz with nine SRAM macros, built from hand-written
SystemVerilog with OpenROAD-flow-scripts and the project's own hook
scripts.

![block after detailed routing, pass5v, whose layout pass6 equals](runs/cckd_routed_pass5.png)

**Status: SIGNOFF PASS on pass6, from one `make signoff`.** pass6 is
`make signoff VARIANT=pass6 NUM_CORES=12 SIGNOFF_ARGS=--record` on a clean
clone of 7fc1290 (RTL 186f79d), run in one go with nothing resumed or run
by hand: synthesis to GDS, the threshold-voltage ECO (make eco-vt: 54
flops that launch hold paths into the spectrum buffer's write data moved
from LVT to RVT, no route changed), the whole `signoff` run with
`--record` (SIGNOFF PASS, all 28 checks that apply), then every own check
and the views, all passed (runs/pass6.rst, excerpt
runs/signoff_pass6_7fc1290.txt, figures in runs/signoff.csv). Its final
database and netlist are byte for byte those of pass5v, which had been
built from the same routed database by separate commands and signed off
at 355e4bf (runs/pass5.rst), and the record came out unchanged. The
pending list is empty. Release 1.0: `signoff run signoff/cckd.toml
--release -D variant=pass5v` on a clean clone of 98cab42 gave SIGNOFF PASS
with 29 checks passed, the record within its bounds (excerpt
runs/signoff_release_pass5v_98cab42.txt); the tag v1.0 marks 7fc1290.

Release 1.1, which brings idle power within the plan's 10% budget, is not
signed off yet (doc/releases.rst). Its second candidate pass8, `make
signoff VARIANT=pass8 NUM_CORES=12 SIGNOFF_ARGS=--record` in one go on a
clean clone of f672253, routed clean, measured idle at 9.15% and two-chain
at 57.94% of 16.66 mW on its final netlist and passed every own check,
but sign-off failed on one hold endpoint (runs/pass8.rst, excerpt
runs/signoff_pass8_f672253.txt). The head's flow (8eb21b7), with the
fixes below, has not been run to sign-off; 1.0 is rebuilt from 7fc1290.

Open, with the reason:

- pass8 missed hold by 9.10 ps at FF (4.76 at SS, 5.87 at TT) from
  scan_in[8] to u_isi.g_chain[2].slice[83], the head of scan chain 8, a
  port register clocked 49 ps after the reference register at FF. Its two
  buffers and the register were already RVT, so eco-vt could not mend
  it. Since 8eb21b7 the flow repairs the core scan inputs' hold with 20 ps
  more margin before routing, and eco-vt resizes buffers under their own
  vias (on pass8's database, -11.09 to -9.13 ps in the ECO's view).
  Neither has been through a release run. The 1.1 release run, `--release` and four
  further DRC draws are still to do.
- The routed ECO with cells (ECO_ROUTE=1) is off. On pass8 it left 2,219
  markers after 36 minutes of its first pass, as on pass5 (2,222). The
  likely cause: the router's own check finds markers on its own routes
  once they are read back from the database (43 in a 60 um square of
  pass8's routed database, which it had finished with none), and its pass
  over every tile starts from them. It is not mended.
- 1.0's margins are thin: hold +2.1 ps (FF, a scan data pin) and register
  clock pin slew 59.3 ps against 60 at TT.
- The SDC that the flow writes reads the scan inputs' hold 10 ps lower
  than a reading after the extracted parasitics, because the port delays
  count from a register chosen when the constraints are read. Both ECO
  scripts read them after the parasitics (eco_vt_hold.tcl since 33850f5).
- Leakage recovery by threshold voltage (vt_recover.tcl) is off, since it
  has not been through a sign-off run. On a copy of pass7's final
  database it took 139 s and idle from 8.74% to 8.29% of full load
  (runs/idle_power.rst). Leakage is 0.32 mW, 21% of pass8's idle power.
- 257 `clk` registers stay ungated because synthesis cannot gate a
  register with no enable or whose reset overrides its enable; gating
  the control ones needs an RTL change (runs/idle_power.rst).
- Two duplicate code pairs remain: clock_idle.tcl's walk of the tree
  against clock_balance.tcl's, and scan_stitch.tcl against the floorplan
  check.

## Targets

Figures are pass6's: `make signoff` in one go on a clean clone of 7fc1290,
its `signoff --record` and the own scripts of that commit on its routed
database. pass5v's figures, from the same database, are equal.

| target | limit | measured | source |
|---|---|---|---|
| synthesised cells | 150,000 | 71,361 | signoff size |
| outline (bounding box of the notched die) | 38,458 um2 | 38,457 um2 | signoff goals |
| decision interval in a burst | 727 cycles | 650 | signoff bench |
| macro accesses in idle | 0 | 0 | signoff bench |
| two-chain against four-chain accesses | 0.55 | 0.50 (9,376 / 18,752) | signoff bench |
| decision to first corrected bin | 11 cycles | 9 | `make loop-latency` |
| mutants, all modules and control | 26 of 30, 14 of 20 | 28, 19 | signoff mutants |
| coverage, lines and branches | 90%, 90% | 99.70%, 99.15% | signoff coverage |
| setup, every mode and corner | 0 ps | +14.7 ps (SS, func and mbist) | signoff slack |
| hold, every mode and corner | 0 ps | +2.1 ps (FF, func and shift) | signoff slack |
| port registers from the mean clock arrival | 50 ps | 33.6 ps (SS), 19.7 (TT), 13.4 (FF) | signoff clocks |
| register clock pin slew, TT | 60 ps | 59.3 ps | signoff clocks |
| mean clock arrival (our plan: about 350 ps) | none given | 339 ps (SS), 262 (TT), 219 (FF) | signoff clocks |
| slew | 320 ps | 264.5 ps (SS) | signoff electrical |
| router violations | 0 | 0 | signoff routing |
| DRC, LVS | clean | clean (85 of 425 windows) | signoff drc, lvs |
| static IR drop per rail | 2.4% | 1.79% VDD, 1.50% VSS | signoff ir |
| workload power, of it macros (estimate) | none given | 30.9 mW, 18.0 mW | signoff power |
| equivalence, crossings, RTL against the final netlist | pass | pass | signoff equiv, crossings, rtl |
| bench on the final netlist | pass | 24 of 24 | signoff gatesim |
| flops behind clock gates | 92% | 97.85% | `make cg-share` |
| SLVT share of cells | 28% | 12.14% | `make vt-share` |
| utilisation of the notched core | 54% at synthesis | 55.78% routed | `make utilisation` |
| scan shift through all 16 chains | pass | pass (12,520 flops) | `make scan-shift` |
| control outputs known after a minimum reset | none unknown | none unknown | `make xcheck` |
| MBIST on the netlist, with an injected fault | pass, fault found | pass, fault found | `make mbist-netlist` |
| idle and two-chain standard-cell power (idle budget 10%) | 15%, 60% of full load | 11.97%, 59.24% of 17.21 mW (pass8, not signed off: 9.15%, 57.94% of 16.66 mW) | `make power-ratios` |
| hand-off views read back | pass | LEF 171 pins, 6 models; views' setup 14.67 ps against sign-off's 14.68, port paths equal to the reference-pin constraints | `make views views-check` |

The run history, with each pass's figures and what decided it, is in
runs/ (runs.rst has the table).

CI (`.ci/run` on a clean clone of 648f306, empty HOME, 3 threads) passed
in 13 minutes; 648f306's flow is 8eb21b7's.

## Building

Test command: `make ci`

| target | what it does |
|---|---|
| `make bench` | every testbench run on the RTL with Verilator |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the ORFS stages at LANES = 7 in build/flow |
| `make eco` | the ECO on the routed database without a new route (`eco-vt`: threshold-voltage swaps and buffers resized under their own vias); with ECO_ROUTE=1 first the repair with its route in steps (`eco-run`, off) |
| `make signoff` | the flow to GDS with the ECO, the whole `signoff` run (SIGNOFF_ARGS, e.g. `--record`), and the own checks and views |
| `make ci` | the function checks of `signoff`, the model's tests, and the flow through detailed placement with `signoff run --early` and the floorplan and scan checks |
| `make scan-shift`, `xcheck`, `mbist-netlist` | gate-level simulations of the scan chains, the reset and MBIST |
| `make cg-share`, `vt-share`, `utilisation`, `power-ratios`, `power-groups`, `loop-latency`, `clock-tree` | the project's own measurements |
| `make routed-reports` | the slow corner's worst paths and the decision loop on the routed database |
| `make views`, `views-check` | hand-off views of the final database and their read-backs |
| `make selftest` | every own check on a faulty copy of the placed design, each of which must fail |

pass6's `make signoff` took 3 h 58 min at 12 threads: synthesis 3.6
minutes, floorplan and placement 9.3, the clock tree 8.3, global routing
with repair 5.7, the detailed route 127 (0 markers at its sixth
iteration), the threshold-voltage ECO 3, finishing 6, the `signoff` run
19 at 8 threads, and the own checks and views 55. Its peak memory was
30.9 GB, in the detailed route.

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
