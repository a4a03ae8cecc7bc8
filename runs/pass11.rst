Eleventh pass (pass11): the reset mends, failed on clock pin slew
=================================================================

pass11 is the first layout of the mended RTL (8094303): each domain's
handshakes close at the third edge of its clock after the reset pin falls
and its registers clear from the fourth, so that a transfer taken at the
second edge lands (design review R37), and the decision-loop assertion
looks back only after the last reset (R38). The flow scripts were those
of release 1.1, unchanged since 8eb21b7.

It ran in two steps in one clone, with nothing resumed by hand:

- `make final VARIANT=pass11 NUM_CORES=12` on a clean clone of 8094303,
  synthesis to GDS with the eco-vt stage (97 minutes).
- `make signoff VARIANT=pass11 NUM_CORES=12 SIGNOFF_ARGS=--record` after
  pulling the clone to 37b3593, which changes the documents, the
  testbench, design.json and the Makefile but no file under rtl/ or
  flow/. Its make ran no flow stage again except the GDS merge (12 s,
  from the same DEF), then the whole `signoff` run and the own checks.

Sign-off failed on one check, `clocks` (excerpt
signoff_pass11_37b3593.txt):

::

    FAIL  clocks       21 of 24 items passed, 671 s
            fail slew/func/TT: 100.48 ps (at most 60), u_cof.notch_data[17]$_DFFE_PP_/CLK; 16 of 12530 pins over

The other 27 checks passed, among them setup (+18.6 ps, SS), hold
(+4.1 ps, FF), drc, lvs, crossings, equiv, rtl, gatesim (24 of 24) and
mutants. The record check was not compared, since the run wrote the
record.

Cause
-----

The 16 pins all hang on `clknet_slew_154`, a BUFx12 leaf whose 40
registers lay in three groups, the farthest 71.4 um from the buffer.
The slew repair of the clock tree stage (clock_slew.tcl) gives the far
registers of a leaf one copy of the buffer, placed at their mean. With
groups on opposite sides that mean fell between them, next to the leaf
itself. The next round found the copy's registers far again and moved all
of them to a further copy at the same place, so `clkbuf_slew_153` was
left driving nothing and the rounds gained nothing:

::

    clock slew round 1: worst 76.9 ps, 44 nets over 45 ps or with a register over 20.0 um away (34)
    clock slew round 2: worst 66.3 ps, 45 nets over 45 ps or with a register over 20.0 um away (36)
    clock slew round 2: 1 nets mended
    clock slew round 3: worst 66.3 ps, 46 nets over 45 ps or with a register over 20.0 um away (37)
    clock slew round 3: 1 nets mended

Release 1.1's placement happened to give no such leaf (pass9: 33.1 ps at
TT). `make clock-tree` on pass11 showed the same pin (100.5 ps at TT,
"driver clkbuf_slew_154 71.3 um away, 40 loads"), but that target reports
arrivals and slews without a bound, so its PASS in the own-check list
means only that it ran.

Fix
---

3654752 groups the far registers, each group within half the leaf span
(20 um) of its first register, and gives each group its own copy at its
centre. On the clock tree stage's database the farthest register from
its clock driver then lies 20.7 um away, where pass11 had 71.4 um and 24
registers beyond 30 um on that one leaf (an openroad walk of every clock
net's registers on 4_1_cts.odb).

============================  ==========================  ======================
figure                        pass11                      with 3654752
============================  ==========================  ======================
farthest register from its    71.4 um (clknet_slew_154)   20.7 um
clock driver, after the tree
registers beyond 30 um        24                          0
============================  ==========================  ======================

Own checks
----------

They ran on pass11's database and all passed: scan shift through 16
chains of 12,522 flops (the two new synchroniser flops among them),
xcheck, MBIST on the netlist with its injected fault, clock-gated flops
97.84%, SLVT share 8.97%, utilisation 55.83%, idle power 8.61% and
two-chain 57.74% of full load, the loop latency, the floorplan checks, the
self-test, and the views with their read-back (LEF 171 signal pins, 6
models, worst setup 18.64 ps against sign-off's 18.64 ps). The signoff
run and the own checks took 41.6 minutes.
