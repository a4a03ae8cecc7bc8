# cckd

`cckd` is the four-chain frequency-domain CCK demapper of an access-point
baseband. It takes 10-bit I/Q samples of up to four receive chains,
transforms each 16-sample symbol, subtracts the previous word's ISI tail
and finds the most likely of 64 codewords in four quadrants by correlating
against channel-weighted codeword spectra in seven lanes. It is one flat
ASAP7 block at 1.0 GHz with nine SRAM macros, built from hand-written
SystemVerilog with OpenROAD-flow-scripts and the project's own hook
scripts.

![block after detailed routing, pass12 (release 1.1.1)](runs/cckd_routed_pass12.png)

**Status: release 1.1.1, SIGNOFF PASS on pass12, from one `make signoff`.**
Release 1.1.1 is release 1.1 with the reset behaviour of the interface
specification, section Resets, and a new layout:

- Each domain's handshakes (`smp_ready`, `cof_ready`, `dec_valid`,
  `ring_out_valid` and the ring's byte take) close at the third edge of
  its clock after the reset pin falls, and its registers clear from the
  fourth, so a transfer taken at the second edge completes. The
  synchroniser has two stages; a third flop behind them delays the
  registers' clear by one edge on entry only, and every figure counted
  from the end of a reset is release 1.1's (RTL 8094303).
- The decision-loop assertion in `cckd_ctl` looks back over its 11-cycle
  window only once that window lies after the last reset (8094303).
- The clock tree stage's slew repair gives each group of far registers a
  buffer copy of its own (3654752).

pass12 is `make signoff VARIANT=pass12 NUM_CORES=12 SIGNOFF_ARGS=--record`
on a clean clone of 3654752, run in one go with nothing resumed or run by
hand: synthesis to GDS with the eco-vt stage (92 minutes, 0 router markers
after the seventh iteration), the whole `signoff` run with `--record`
(SIGNOFF PASS, all 28 checks that apply), then every own check and the
views, all passed (runs/pass12.rst, excerpt runs/signoff_pass12_3654752.txt,
figures in runs/signoff.csv). The pending list is empty. Release check:
`signoff run signoff/cckd.toml --release -D
variant=pass12` on a clean clone of 59dcd21 (3654752 with pass12's record)
gave SIGNOFF PASS with 29 checks passed, the record within its bounds
(excerpt runs/signoff_release_pass12_59dcd21.txt). No file of the flow
or the RTL changed after 3654752, and the tag v1.1.1 marks the commit
that holds these records. Release 1.1 stays buildable from 8eb21b7
(doc/releases.rst).

The testbench's `core_reset` run streams energy writes and a `smp_sof`
across the reset's second edge, places 77 core resets of 4 to 10 cycles
just before a decision with the assertions on, and checks the reset
bypass in test mode. The `ring_reset` run checks a response across the
second and third `ring_clk` edges. The interface specification states
the readies low for 11 cycles after a core reset and after MBIST, and
the rules for overlapping ring requests, the ring window's edge, line
rate, the reload request and abandoned frames.

**The cut flag of release 1.2 is not in 1.1.1.** It was built as a
functional ECO on release 1.1's routed database (pass9): the patches
eco/rtl.patch and eco/tb.patch, the scripts in eco/ and the configuration
signoff/cckd_eco.toml. Release 1.1.1 is a new layout, so they stay in the
tree outside the build and CI. They run at d33075c, where `make
eco-signoff VARIANT=pass9` on pass9's database gave 28 of the ECO
configuration's checks passed and SIGNOFF FAIL on its `nets_rerouted`
goal (65 against 47; runs/eco_route.rst, runs/eco_function.rst,
runs/signoff_pass9eco_e6eded9.txt). The patches still apply to 1.1.1's
RTL and testbench (with line offsets, and fuzz in two testbench hunks), but the ECO would have to be made
again on pass12's database, and its open points stand:

- The `nets_rerouted` goal of 47 cannot be met by that patch: the nets
  that the sweep deletes or cuts count too (49 without the sweep).
- It has no clean-checkout run, no release check and no tag.
- Its DRC covered 85 of 425 windows in one draw.
- eco-function copies the base's 6_final.odb into the ECO's folder under
  the name that the finishing stage writes.
- The shape walks of eco_route_held.tcl (twice), eco_function.tcl and
  eco_route_nets.tcl share 6 to 8 lines each.
- The line-rate claim for a ring read of the flag rests on cycle
  reasoning, not on a measurement.

Open, with the reason:

- The routed ECO with cells (ECO_ROUTE=1) is off. On pass8 it left 2,219
  markers after 36 minutes of its first pass, as on pass5 (2,222). The
  likely cause: the router's own check finds markers on its own routes
  once they are read back from the database (43 in a 60 um square of
  pass8's routed database, which it had finished with none), and its pass
  over every tile starts from them. It is not mended.
- The SDC that the flow writes reads the scan inputs' hold 10 ps lower
  than a reading after the extracted parasitics, because the port delays
  count from a register chosen when the constraints are read. Both ECO
  scripts read them after the parasitics (eco_vt_hold.tcl since 33850f5).
- Leakage recovery by threshold voltage (vt_recover.tcl) is off, since it
  has not been through a sign-off run. On a copy of pass7's final
  database it took 139 s and idle from 8.74% to 8.29% of full load
  (runs/idle_power.rst). Leakage is 0.32 mW, 21% of pass9's idle power.
- 257 `clk` registers stay ungated because synthesis cannot gate a
  register with no enable or whose reset overrides its enable; gating
  the control ones needs an RTL change (runs/idle_power.rst).
- Two duplicate code pairs remain: clock_idle.tcl's walk of the tree
  against clock_balance.tcl's, and scan_stitch.tcl against the floorplan
  check.
- Two mutants of the RTL survive without a killing test: survivor 8 (the
  ring's `ring_reset_req` set with `ring_rst` stuck at 0) and survivor 110
  (the transform's `copy_next` with `sym_valid | sym_closing` stuck at 1).
  Each has a written argument that no port or bench figure sees it at the
  specified clocks (runs/survivors.rst). The bars pass with them.
- The `ring_reset` run's check of a response across the reset's second
  and third edges cannot fail on the RTL before 8094303, whose ring port
  already closed at the third edge. It was seen to fail on copies of the
  mended RTL with the port closing at the second edge and with
  `ring_out_valid` closing at the fourth.
- The three reset parts ran at 10 lanes only on a copy of the bench with a
  LANES parameter (2527eec). The bench must not override the design's
  parameters, so it has none, and its older runs hold 7-lane figures.
- `make clock-tree` reports arrivals and clock pin slews without a bound,
  so its PASS means that it ran. Sign-off's `clocks` check judges the
  slews.

## Targets

Figures are pass12's (release 1.1.1): `make signoff` in one go on a clean
clone of 3654752, its `signoff --record` and the own scripts of that
commit on its routed database. Release 1.1's figures (pass9) and 1.0's
(pass6) are in doc/releases.rst.

| target | limit | measured | source |
|---|---|---|---|
| synthesised cells | 150,000 | 71,310 | signoff size |
| outline (bounding box of the notched die) | 38,458 um2 | 38,457 um2 | signoff goals |
| decision interval in a burst | 727 cycles | 650 | signoff bench |
| macro accesses in idle | 0 | 0 | signoff bench |
| two-chain against four-chain accesses | 0.55 | 0.50 (9,376 / 18,752) | signoff bench |
| decision to first corrected bin | 11 cycles | 9 | `make loop-latency` |
| mutants, all modules and control | 26 of 30, 14 of 20 | 29, 19 | signoff mutants |
| coverage, lines and branches | 90%, 90% | 99.70%, 99.37% | signoff coverage |
| setup, every mode and corner | 0 ps | +26.4 ps (SS, func and mbist) | signoff slack |
| hold, every mode and corner | 0 ps | +4.5 ps (FF, func) | signoff slack |
| port registers from the mean clock arrival | 50 ps | 35.3 ps (SS), 24.7 (TT), 25.3 (FF) | signoff clocks |
| register clock pin slew, TT | 60 ps | 35.3 ps | signoff clocks |
| mean clock arrival (our plan: about 350 ps) | none given | 352 ps (SS), 273 (TT), 230 (FF) | signoff clocks |
| slew | 320 ps | 297.5 ps (SS) | signoff electrical |
| router violations | 0 | 0 | signoff routing |
| DRC, LVS | clean | clean (85 of 425 windows) | signoff drc, lvs |
| static IR drop per rail | 2.4% | 2.08% VDD, 1.74% VSS | signoff ir |
| workload power, of it macros (estimate) | none given | 30.2 mW, 18.0 mW | signoff power |
| equivalence, crossings, RTL against the final netlist | pass | pass | signoff equiv, crossings, rtl |
| bench on the final netlist | pass | 24 of 24 | signoff gatesim |
| flops behind clock gates | 92% | 97.84% | `make cg-share` |
| SLVT share of cells | 28% | 8.98% | `make vt-share` |
| utilisation of the notched core | 54% at synthesis | 55.84% routed | `make utilisation` |
| scan shift through all 16 chains | pass | pass (12,522 flops) | `make scan-shift` |
| control outputs known after a minimum reset | none unknown | none unknown | `make xcheck` |
| MBIST on the netlist, with an injected fault | pass, fault found | pass, fault found | `make mbist-netlist` |
| idle and two-chain standard-cell power (budgets 10%, 59.7%) | 15%, 60% of full load | 8.63%, 57.75% (1.1: 9.16%, 57.94%) | `make power-ratios` |
| hand-off views read back | pass | LEF 171 pins, 6 models; views' setup 26.37 ps against sign-off's 26.36 | `make views views-check` |

The run history, with each pass's figures and what decided it, is in
runs/ (runs.rst has the table).

CI (`.ci/run` on a clean clone of 8c984a4, empty HOME, 8 threads) passed
in 12 minutes. The commits after 59dcd21 change only README, doc/ and
runs/.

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
| `make cg-share`, `vt-share`, `utilisation`, `power-ratios`, `power-groups`, `loop-latency` | the project's own measurements |
| `make clock-tree` | a report of clock arrivals and clock pin slews, without a bound |
| `make routed-reports` | the slow corner's worst paths and the decision loop on the routed database |
| `make views`, `views-check` | hand-off views of the final database and their read-backs |
| `make selftest` | every own check on a faulty copy of the placed design, each of which must fail |

pass12's `make signoff` took 2 h 14 min at 12 threads: synthesis
2.2 minutes, floorplan and placement 5.9, the clock tree 5.4, global
routing with repair 3.5, the detailed route 71 (0 markers at its seventh
iteration), the ECO and finishing about 4, the `signoff` run 14, and the
own checks and views 27 (beside the release check). Its
peak memory was 29.2 GB, in the detailed route. (pass9, release 1.1,
took 2 h 57 min.)

The cut-flag ECO of release 1.2 (eco/eco.mk and the scripts beside it)
is not included by the Makefile. Its targets (`make ci-eco`, `eco-synth`,
`eco-plan`, `eco-function`, `eco-route`, `eco-finish`, `eco-signoff`) run
at d33075c on release 1.1's database.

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
