# cckd

`cckd` is the four-chain frequency-domain CCK demapper of an access-point
baseband. It takes 10-bit I/Q samples of up to four receive chains,
transforms each 16-sample symbol, subtracts the previous word's ISI tail
and finds the most likely of 64 codewords in four quadrants by correlating
against channel-weighted codeword spectra in seven lanes. It is one flat
ASAP7 block at 1.0 GHz with nine SRAM macros, built from hand-written
SystemVerilog with OpenROAD-flow-scripts and the project's own hook
scripts.

![block after detailed routing, pass9 (release 1.1)](runs/cckd_routed_pass9.png)

**Status: release 1.1, SIGNOFF PASS on pass9, from one `make signoff`.**
pass9 is `make signoff VARIANT=pass9 NUM_CORES=12 SIGNOFF_ARGS=--record`
on a clean clone of 8eb21b7 (RTL 186f79d, unchanged since 1.0), run in one
go with nothing resumed or run by hand: synthesis to GDS, the ECO without
a new route (make eco-vt: 15 flops that launch hold paths into macro
inputs and 54 cells on short hold paths moved one threshold voltage
slower, and the scan_in[8] port buffer resized to a hold buffer under
the same vias), the whole `signoff` run with `--record` (SIGNOFF PASS,
all 28 checks that apply), then every own check and the views, all
passed (runs/pass9.rst, excerpt runs/signoff_pass9_8eb21b7.txt, figures
in runs/signoff.csv). The pending list is empty. Release check:
`signoff run signoff/cckd.toml --release -D variant=pass9` on a clean
clone of 1c04c6d (8eb21b7 with pass9's record) gave SIGNOFF PASS with 29
checks passed (excerpt runs/signoff_release_pass9_1c04c6d.txt), and four
further DRC draws found no marker (runs/drc_draws_pass9.txt). The tag
v1.1 marks the commit that holds these records; no file of the flow
changed after 8eb21b7. On the routed netlist idle standard-cell power is
9.16% of full load (1.524 of 16.645 mW) and two-chain 57.94%, within the
plan's budgets of 10% and 59.7% (1.0: 11.97% and 59.24% of 17.207 mW).
Release 1.0 (pass6 at 7fc1290, tag v1.0) and the candidates that failed
before pass9 are in doc/releases.rst.

**Release 1.2 is in work and not signed off.** It adds the sticky cut
flag `CORE_STATUS[4]` (interface specification, Samples and Ring) as a
functional ECO on release 1.1's routed database, with release 1.1's RTL
(186f79d) and flow scripts (8eb21b7) unchanged. The ECO now routes: on
pass9's cached database, `make eco-signoff VARIANT=pass9` with e6eded9's
scripts (run pass9-eco) gave 28 of the ECO configuration's checks passed,
`frozen` (7 of 7), `routing` (0 markers), `drc`, `lvs`, `equiv`, `rtl`,
`slack`, `gatesim` and `mutants` among them, and SIGNOFF FAIL on one goal:
`nets_rerouted` is 65 against the goal of 47, which was set from the
edit's count before any routed run and left out the nets that the sweep
deletes or cuts (runs/eco_route.rst). The goal stays as set, so 1.2 is
not signed off. (`record` also fails there, because that run was not
`--record`.) What has landed:

- The RTL and testbench change as a patch (eco/rtl.patch, eco/tb.patch)
  that `make eco-src` applies to a copy in build/eco/src, and its own
  sign-off configuration signoff/cckd_eco.toml with the same limits, a
  `[frozen]` table on the base's final database and the ECO's own goals.
  `make ci-eco` (part of `make ci`) runs its lock, design and bench checks
  on the patched copy.
- The change's review (doc/design_review.rst, R29 to R36); its first
  finding moved the flag's set behind a register (`u_regs.cut_event`).
- The testbench's `cut` run: a port-level sweep of a cut against a clearing
  write and a read of `CORE_STATUS`, out-of-mask cuts, MBIST and both
  resets. It fails on the base RTL and kills seven hand-made mutants of the
  new logic. The reference model has the flag too (model/cckd_model.py,
  test_cut_flag, seen to fail on two hand-made faults).
- `make eco-synth eco-plan eco-function`: the changed registers found by
  function between the base and patched netlists; 20 cells placed on a
  copy of pass9's database where their pins reach free M2 tracks, 9 dead
  gates swept (runs/eco_function.rst).
- `make eco-route`, the held route (runs/eco_route.rst): the ECO's nets are
  routed in a scratch database in which every other net is special
  wiring that the router cannot rip up, and the routes are spliced back.
  An own check of corner spacing against the held wiring, which the
  router does not hold, adds obstructions or releases a held net between
  attempts. On pass9: 56 nets routed in 4 attempts of 5 to 6 minutes,
  0 router markers, 1 held net released.
- `make eco-finish`: the base's eco-vt stage on the ECO database (7 cells
  one threshold voltage faster; the ECO had taken the reset path to
  `dec_valid` to -23.2 ps), then the flow's finishing stages and GDS.
- `make eco-signoff`: the ECO configuration's run, the flag's input path at
  each corner (`eco-paths`) and the own checks on the ECO database.
- `make signoff` runs the base's sign-off (`signoff-base`, release 1.1's
  recipe) and then `eco-signoff`.

ECO figures on pass9-eco (e6eded9's scripts, cached pass9 base), against
pass9 (1.1):

| figure | 1.1 (pass9) | 1.2 ECO (pass9-eco) | source |
|---|---|---|---|
| cells added, removed, resized, moved | | 20, 9, 7, 0 (goals: 20 added, 0 moved) | signoff frozen |
| nets rerouted | | 65 (goal 47: missed) | signoff frozen, goals |
| setup, every mode and corner | +14.0 ps | +14.3 ps (before eco-vt, own extraction: -23.2) | signoff slack |
| hold, every mode and corner | +4.6 ps | +4.5 ps | signoff slack |
| smp_sof to its input register, setup and hold | | SS +348.9 / +49.9, TT +413.9 / +37.2, FF +443.0 / +22.5 ps | `make eco-paths` |
| input register to `u_regs.cut_event`, setup and hold | | SS +201.2 / +122.9, TT +438.3 / +77.7, FF +572.8 / +49.2 ps | `make eco-paths` |
| clock skew, port skew | | 85.4 ps, 54.3 ps | signoff clocks |
| synthesised cells (patched RTL) | 71,361 | 71,003 | signoff size |
| scan shift through all 16 chains | 12,520 flops | pass, 12,522 flops (chain 8: 827, chain 10: 826) | `make scan-shift` |
| control outputs known after a minimum reset | none unknown | none unknown | `make xcheck` |
| MBIST on the netlist, injected fault | pass, found | pass, found | `make mbist-netlist` |
| flops behind clock gates | 97.85% | 97.85% | `make cg-share` |
| SLVT share of cells | 12.31% | 12.32% | `make vt-share` |
| utilisation of the notched core | 55.83% | 55.84% | `make utilisation` |
| idle and two-chain standard-cell power | 9.16%, 57.94% | 9.17%, 57.95% | `make power-ratios` |
| loop latency, clock-tree slews | 9 cycles, pass | 9 cycles, pass | `make loop-latency`, `clock-tree` |
| hand-off views read back | 171 pins, 6 models, setup 14.04 ps | pass: LEF 171 signal pins, 6 models, setup 14.29 ps against sign-off's 14.29, port paths within 0.001 ps of the reference pins | `make views views-check` |

Open for 1.2:

- The ECO's sign-off fails on its `nets_rerouted` goal (65 against 47),
  as above. The patch cannot meet it: without the sweep the figure would
  be 49.
- The release run of 1.2 (`make signoff` from a clean checkout, then
  `--release` on both configurations), its record and the tag v1.2 are
  not done. `make signoff VARIANT=pass10 NUM_CORES=12 SIGNOFF_ARGS=--record`
  on a clean clone of 462f0c2 finished its base part: SIGNOFF PASS on
  signoff/cckd.toml (28 checks) with all 134 figures equal to pass9's and
  the same final netlist, and every own check and the views passed
  (excerpt runs/signoff_pass10_462f0c2.txt). Its ECO part was stopped,
  because 462f0c2's route had neither the router's corner measure nor the
  released nets, so the ECO has no clean-checkout run.
- Only `frozen`'s figures and the checks above have run on the ECO; the
  ECO's DRC covered 85 of 425 windows, with no further draws.
- eco-function copies the base's 6_final.odb into the ECO variant's folder
  under the name the finishing stage writes: a rerun of eco-function alone
  puts the base database back there (a views check on pass9-eco read the
  base netlist so once and failed; rerun after eco-finish, it passed). In
  one `make` the order is right.
- Duplicate code: the shape walks of eco_route_held.tcl (twice),
  eco_function.tcl and eco_route_nets.tcl (the first attempt, kept as
  record) share 6 to 8 lines each.
- The three surviving mutants of the base got no killing test: a
  ring-reset check was added, and each survivor has a written argument
  that no port or bench figure can see it at the specified clocks
  (runs/survivors.rst). The ECO's mutants run on the patched copy
  reported survivors 8 and 110 and passed its bars.
- The interface text's claim that a ring read sees the flag at line rate
  rests on cycle reasoning, not on a measurement.

Open for 1.1, with the reason:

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

## Targets

Figures are pass9's (release 1.1): `make signoff` in one go on a clean
clone of 8eb21b7, its `signoff --record` and the own scripts of that
commit on its routed database. Release 1.0's figures (pass6) are in
doc/releases.rst.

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
| setup, every mode and corner | 0 ps | +14.0 ps (SS, func and mbist) | signoff slack |
| hold, every mode and corner | 0 ps | +4.6 ps (FF, every mode) | signoff slack |
| port registers from the mean clock arrival | 50 ps | 21.8 ps (SS), 23.7 (TT), 26.5 (FF) | signoff clocks |
| register clock pin slew, TT | 60 ps | 33.1 ps | signoff clocks |
| mean clock arrival (our plan: about 350 ps) | none given | 349 ps (SS), 269 (TT), 225 (FF) | signoff clocks |
| slew | 320 ps | 281.5 ps (SS) | signoff electrical |
| router violations | 0 | 0 | signoff routing |
| DRC, LVS | clean | clean (85 of 425 windows; four further draws of 85, no marker) | signoff drc, lvs |
| static IR drop per rail | 2.4% | 1.81% VDD, 1.50% VSS | signoff ir |
| workload power, of it macros (estimate) | none given | 30.4 mW, 18.0 mW | signoff power |
| equivalence, crossings, RTL against the final netlist | pass | pass | signoff equiv, crossings, rtl |
| bench on the final netlist | pass | 24 of 24 | signoff gatesim |
| flops behind clock gates | 92% | 97.85% | `make cg-share` |
| SLVT share of cells | 28% | 12.31% | `make vt-share` |
| utilisation of the notched core | 54% at synthesis | 55.83% routed | `make utilisation` |
| scan shift through all 16 chains | pass | pass (12,520 flops) | `make scan-shift` |
| control outputs known after a minimum reset | none unknown | none unknown | `make xcheck` |
| MBIST on the netlist, with an injected fault | pass, fault found | pass, fault found | `make mbist-netlist` |
| idle and two-chain standard-cell power (budgets 10%, 59.7%) | 15%, 60% of full load | 9.16%, 57.94% of 16.65 mW (1.0: 11.97%, 59.24% of 17.21 mW) | `make power-ratios` |
| hand-off views read back | pass | LEF 171 pins, 6 models; views' setup 14.04 ps against sign-off's 14.04, port paths equal to the reference-pin constraints | `make views views-check` |

The run history, with each pass's figures and what decided it, is in
runs/ (runs.rst has the table).

CI (`.ci/run` on a clean clone of bd7f8a9, empty HOME, 4 threads, beside
a flow run at 12 threads) passed in 13 minutes, with the patched copy's
checks (`make ci-eco`) and the model's cut-flag test. On 0c2b67b, the
commit tagged v1.1, it passed in 10 minutes.

## Building

Test command: `make ci`

| target | what it does |
|---|---|
| `make bench` | every testbench run on the RTL with Verilator |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the ORFS stages at LANES = 7 in build/flow |
| `make eco` | the ECO on the routed database without a new route (`eco-vt`: threshold-voltage swaps and buffers resized under their own vias); with ECO_ROUTE=1 first the repair with its route in steps (`eco-run`, off) |
| `make signoff` | the base: the flow to GDS with the ECO, the whole `signoff` run (SIGNOFF_ARGS, e.g. `--record`), and the own checks and views (`signoff-base`); then the 1.2 ECO (`eco-signoff`) |
| `make ci-eco` | applies the 1.2 patch to a copy and runs the ECO configuration's lock, design and bench checks on it |
| `make eco-synth eco-plan eco-function` | the patched RTL's synthesis, the changed registers and the ECO edit on the base's final database (VARIANT names the base) |
| `make eco-route`, `eco-finish`, `eco-signoff` | the held route of the ECO's nets, the eco-vt and finishing stages on the ECO database, and its sign-off with the flag path (`eco-paths`) and the own checks |
| `make ci` | the function checks of `signoff`, the model's tests, and the flow through detailed placement with `signoff run --early` and the floorplan and scan checks |
| `make scan-shift`, `xcheck`, `mbist-netlist` | gate-level simulations of the scan chains, the reset and MBIST |
| `make cg-share`, `vt-share`, `utilisation`, `power-ratios`, `power-groups`, `loop-latency`, `clock-tree` | the project's own measurements |
| `make routed-reports` | the slow corner's worst paths and the decision loop on the routed database |
| `make views`, `views-check` | hand-off views of the final database and their read-backs |
| `make selftest` | every own check on a faulty copy of the placed design, each of which must fail |

pass9's `make signoff` took 2 h 57 min at 12 threads: synthesis 2.7
minutes, floorplan and placement 7.7, the clock tree 6.8, global routing
with repair 3.9, the detailed route 98 (0 markers at its fourth
iteration), the ECO 2.7, finishing 4.9, the `signoff` run 14, and the own
checks and views 35. Its peak memory was 29.9 GB, in the detailed route.
(pass6, release 1.0, took 3 h 58 min.)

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
