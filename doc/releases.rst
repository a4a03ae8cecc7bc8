cckd releases
=============

Each release names its commit, the run that signed it off, its main
figures and what stayed open. Each is tagged too (v1.0, v1.1), but a copy
of the repository may hold the main branch only, so this record names
the commits. A release is rebuilt by `make signoff VARIANT=NAME
NUM_CORES=12` on a clean checkout of its commit, and its release check is
`signoff run signoff/cckd.toml --release -D variant=NAME` on the same
checkout once that has run.

1.0
---

- Commit 7fc1290 (RTL 186f79d), tag v1.0.
- Signed off by pass6: `make signoff VARIANT=pass6 NUM_CORES=12
  SIGNOFF_ARGS=--record` on a clean clone of 7fc1290, in one go (3 h 58
  min), SIGNOFF PASS with 28 checks passed and 6 not applicable, and every
  own check passed (runs/pass6.rst, runs/signoff_pass6_7fc1290.txt).
- Release check: `signoff run signoff/cckd.toml --release -D
  variant=pass5v` on a clean clone of 98cab42 gave SIGNOFF PASS with 29
  checks passed (runs/signoff_release_pass5v_98cab42.txt). pass5v's final
  database and netlist are byte for byte pass6's.
- Figures (pass6): 71,361 cells; setup +14.7 ps (SS), hold +2.1 ps (FF);
  port registers within 33.6 ps of the mean arrival (SS); register clock
  pin slew 59.3 ps (TT); static IR drop 1.79% VDD, 1.50% VSS; workload
  power 30.9 mW of which 18.0 mW macro estimate; standard-cell power
  17.207 mW at full load, idle 11.97%, two-chain 59.24%; clock-gated flops
  97.85%; SLVT 12.14% of cells; utilisation 55.78%; decision loop 9
  cycles; decision interval 650 cycles; 0 router markers, DRC (85 of 425
  windows) and LVS clean.
- Open at 1.0: idle power over the plan's 10% budget (within the
  specification's 15%); thin margins (hold +2.1 ps, clock pin slew 59.3
  of 60 ps); eco_vt_hold.tcl read its constraints before the extracted
  parasitics, so its printed view read the scan inputs' hold 18 ps low;
  the routed ECO's detailed route (ECO_ROUTE=1, off) left 2,222 markers on
  pass5 for a cause not found; a duplicate code pair in scan_stitch.tcl.

1.1
---

Not released yet. Two candidates, each `make signoff` in one go on a
clean clone, failed sign-off, so neither carries a tag.

- pass7 at 2e253ea (runs/pass7.rst, runs/signoff_pass7_2e253ea.txt)
  failed on port skew (75.8 ps at SS), register clock pin slew (67.9 ps
  at TT), setup (-0.22 ps, SS) and hold (-1.03 ps, FF).
- pass8 at f672253 (runs/pass8.rst, runs/signoff_pass8_f672253.txt),
  with pass7's fixes, failed on one hold endpoint alone: -9.10 ps at FF
  (-4.76 at SS, -5.87 at TT) from scan_in[8] to the head of scan chain 8.
  Every other check of sign-off and every own check passed.
- What 1.1 brings: the balance's delay cells below the clock gates and
  smaller buffers above them, for idle power; ICGx5 macro clock gates and
  a 45 ps register slew bound; macro clocks on large tree buffers only
  and leaf copies for far registers; setup and hold by threshold voltage
  and buffers resized under their own vias in the eco-vt stage;
  eco_vt_hold.tcl reading its constraints after the extracted
  parasitics; 20 ps more hold repair on the core scan inputs in the
  flow's constraints (runs/idle_power.rst, runs/pass8.rst).
- pass8's routed figures: standard-cell power 16.658 mW at full load,
  idle 9.15%, two-chain 57.94% (`make power-ratios`); workload power
  30.43 mW; IR drop 1.82% VDD, 1.50% VSS; setup +12.83 ps (SS); port
  registers within 28.6 ps of the mean (SS); register clock pin slew
  35.2 ps (TT); DRC, LVS and routing clean.
- Open: a release run of the head's flow (8eb21b7 or later) to SIGNOFF
  PASS, then `--release`, four further DRC draws and the tag v1.1.
