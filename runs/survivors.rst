Surviving mutants of release 1.1
================================

signoff's mutants check leaves three mutants of the release RTL alive
(survivors 3, 8 and 110, the same since the first pass). We tried to write
a test that kills each, and found that none can be seen at the ports or in
a figure of the bench at the specified clocks. Each mutant was also applied
by hand to a copy of the RTL, where all twelve bench runs passed. The check
run on the testbench of 2df0113 took 215 s and still reported the three.

- Survivor 3, lane 3's `best_capture` stuck at 1. The only reader of the
  lane score is the argmax, two cycles after the capture. The RTL loads the
  best score on the edge after the capture, and the mutant loads the same
  value on that edge plus on later edges that come at or after the read.
  The lane's clock is enabled on that edge, and its next energy load comes
  13 cycles after the pass ends, after the read. A shadow register in a
  scratch copy showed 6,000 to 13,000 cycles a run where the mutant's score
  differs, and none at a read.
- Survivor 8, the ring reset not setting `ring_reset_req`. The core
  executes a request within about 4 core cycles, less than the ring cycle
  before a ring reset acts, and its response toggle is absorbed inside the
  reset, which lasts at least 4 ring cycles. At core periods of 1, 6 and
  8 ns the RTL and the mutant behave alike. At 12 and 20 ns the RTL refuses
  the first access after a ring reset and the mutant answers done, so the
  request is needed only for a core clock far below the specified 1 GHz.
  The ring-reset run now crosses a read in flight with a third reset, and
  reads first after the second one (2df0113). It does not kill the mutant.
- Survivor 110, the transform's `copy_next` with `sym_valid | sym_closing`
  stuck at 1. The transform's clock gate opens more often, but every flop
  behind it has its own enable, so the extra edges load nothing. Its effect
  is power, about 3,300 flops clocked in idle, which only `make
  power-ratios` would show. That was not run on the mutant.
