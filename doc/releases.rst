cckd releases
=============

Each release names its commit, the run that signed it off, its main
figures and what stayed open. Each is tagged too (v1.0, v1.1, v1.1.1), but a copy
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

- Commit 8eb21b7 (RTL 186f79d, unchanged since 1.0). The tag v1.1 marks
  the commit that adds this release's records; no file of the flow
  changed after 8eb21b7.
- Signed off by pass9: `make signoff VARIANT=pass9 NUM_CORES=12
  SIGNOFF_ARGS=--record` on a clean clone of 8eb21b7, in one go (2 h 57 min),
  SIGNOFF PASS with 28 checks passed and 6 not applicable, and every own
  check passed (runs/pass9.rst, runs/signoff_pass9_8eb21b7.txt).
- Release check: `signoff run signoff/cckd.toml --release -D variant=pass9` on a clean clone of 1c04c6d (8eb21b7 with pass9's record) gave SIGNOFF PASS with 29 checks passed, the record within its bounds (runs/signoff_release_pass9_1c04c6d.txt).
- DRC coverage: sign-off's deck ran on 85 of the die's 425 windows; four
  further draws (`signoff run signoff/cckd.toml -D variant=pass9 --only
  drc --seed N`, N = 1 to 4, each with its own --out) ran 85 windows
  each and found no marker (runs/drc_draws_pass9.txt).
- Figures (pass9): 71,361 cells; setup +14.04 ps (SS), hold +4.62 ps
  (FF); port registers within 26.5 ps of the mean (FF; 21.8 SS, 23.7
  TT); register clock pin slew 33.1 ps (TT); static IR drop 1.81% VDD,
  1.50% VSS; workload power 30.42 mW of which 17.99 mW macro estimate;
  standard-cell power 16.645 mW at full load (1.0: 17.207), idle 9.16% (1.524 mW), two-chain 57.94%; clock-gated flops 97.85%; SLVT 12.31% of cells; utilisation 55.83%; decision loop 9 cycles; decision
  interval 650 cycles; 0 router markers, DRC and LVS clean.
- What 1.1 brings against 1.0: the balance's delay cells below the clock
  gates and smaller buffers above them, for idle power; ICGx5 macro clock
  gates, macro clocks on large tree buffers only and a 45 ps register
  slew bound with leaf copies for far registers; setup and hold by
  threshold voltage and buffers resized under their own vias in the
  eco-vt stage; eco_vt_hold.tcl reading its constraints after the
  extracted parasitics; 20 ps more hold repair on the core scan inputs
  in the flow's constraints (runs/idle_power.rst, runs/pass8.rst).
- Candidates that failed on the way: pass7 at 2e253ea (port skew, clock
  pin slew, setup -0.22 ps, hold -1.03 ps; runs/pass7.rst) and pass8 at
  f672253 (one scan-input hold endpoint, -9.10 ps at FF;
  runs/pass8.rst).
- Open at 1.1: leakage recovery by threshold voltage is off (measured on
  a copy of pass7 only); 257 ungated `clk` registers need an RTL change;
  the routed ECO with cells (ECO_ROUTE=1) leaves markers, likely from the
  router's reading of its own routes; two duplicate code pairs.

1.1.1
-----

- Commit 3654752 (RTL 8094303). The tag v1.1.1 marks the commit that
  adds this release's records; no file of the flow or the RTL changed
  after 3654752.
- Signed off by pass12: `make signoff VARIANT=pass12 NUM_CORES=12
  SIGNOFF_ARGS=--record` on a clean clone of 3654752, in one go (2 h 14
  min), SIGNOFF PASS with 28 checks passed and 6 not applicable, and
  every own check passed (runs/pass12.rst,
  runs/signoff_pass12_3654752.txt).
- Release check: `signoff run signoff/cckd.toml --release -D
  variant=pass12` on a clean clone of 59dcd21 (3654752 with pass12's
  record) gave SIGNOFF PASS with 29 checks passed, the record within its
  bounds (runs/signoff_release_pass12_59dcd21.txt). The deck ran on 85 of
  the 425 windows, with no further draw.
- Figures (pass12): 71,310 cells; setup +26.4 ps (SS), hold +4.48 ps
  (FF); port registers within 35.3 ps of the mean (SS; 24.7 TT, 25.3 FF);
  register clock pin slew 35.3 ps (TT); static IR drop 2.08% VDD, 1.74%
  VSS; workload power 30.22 mW of which 17.97 mW macro estimate;
  standard-cell power 16.432 mW at full load, idle 8.63% (1.418 mW),
  two-chain 57.75%; clock-gated flops 97.84%; SLVT 8.98% of cells;
  utilisation 55.84%; decision loop 9 cycles; decision interval 650
  cycles; 0 router markers, DRC and LVS clean.
- What 1.1.1 brings against 1.1: each domain's handshakes close at the
  third edge after its reset pin falls and its registers clear from the
  fourth, so that a transfer taken at the second edge lands (design
  review R37); the decision-loop assertion no longer reaches across a
  short core reset (R38); the clock slew repair gives each group of far
  registers its own copy; the interface specification's corrections and
  added rules; the testbench's reset-edge, reset-before-decision and
  test-mode bypass checks.
- Candidate that failed on the way: pass11 (RTL 8094303 with 1.1's flow;
  register clock pin slew 100.5 ps at TT on 16 pins; runs/pass11.rst).
- Not in 1.1.1: the cut flag of release 1.2, whose ECO was made on 1.1's
  database and runs at d33075c (README).
- Open at 1.1.1: as at 1.1 (leakage recovery off, 257 ungated `clk`
  registers, the routed ECO with cells off, two duplicate code pairs);
  mutant survivors 8 and 110 without a killing test; the ring part of the
  reset checks does not fail on the RTL before the mend; `make
  clock-tree` reports without a bound.
