cckd integration notes
======================

`cckd` is one hard block, placed once in the 2.4 GHz radio of the chip.
Its ports and registers are given in the interface specification and its
implementation in the plan. These notes cover what the chip needs to place,
clock, time, test and power it. A figure that is not measured yet is shown
as a bracketed mark naming the run that gives it. Every figure given names
its run. pass9 is the layout these notes describe: release 1.1, one
`make signoff` on a clean clone of 8eb21b7, signed off. Release 1.0's
layout was pass5v (pass5's routed database with the threshold-voltage
ECO, signed off at 355e4bf), which pass6 (one `make signoff` on a clean
clone of 7fc1290) equalled byte for byte; its figures are kept below
where they are compared. p4a is pass4 up to global routing.

Outline and pins
----------------

The block is an L, a rectangle of `W x H` with `W = 1.5 H` from which the
northeast corner of `0.4 W x 0.4 H` is cut out for the channel estimator.
The outline is fixed. The die is 240.192 x 160.110 um, and the notch runs
from (144.126, 96.120) um to the die's northeast corner, 96.066 x 63.990 um.
The core is inset 2.16 um from every edge, the notch edges included.

- Nothing of the block lies in the notch, neither cells nor wires nor
  power. The estimator and its routing may use it freely.
- Over the L the block routes signals on M2 to M7 and power on M1, M2 and
  M5 to M9. Chip routing must not cross the L on any layer.
- The LEF gives the bounding rectangle as its size, with obstructions over
  the L only, so that the notch stays open to the chip.

The figure shows the pin groups and the macros that they sit between. It
is to scale in x (4 um a character) but not in y.

::

    160.1     +-----------------------------------+
              |                                   | cof_valid, cof_ready,
              |                                   | cof_addr, cof_data[23:0]
              |                                   | M4, y 100.1 to 155.6
              |                                   |
              |                                   |     notch
              |                                   |
              |                                   |   cof_data[63:24]
              |                                   |   M5, x 148.1 to 206.6
     96.1     |                                   +-----------------------+
   smp_*      |                                                           | dec_*
   M4         |                                                           | M4
   y 76.4     |             TS2        TS3                                | y 81.8
   to 78.8    |                                                           | to 82.8
              |             TS0        TS1     CW0    CW1  CW2    CW3     |
              |          YB                                               |
        0     +-----------------------------------------------------------+
              0^----------^                 ^                       240.2 um
               clk, rst_n, test_mode,     ring_*, scan 8 to 15
               scan_en, scan 0 to 7       M5, x 116.0 to 121.4
               M5, x 3.2 to 46.1

The positions below are the pin centres in um from the die's lower-left
corner, as `scripts/lef_pins.py` reads them from the abstract LEF of
pass9's final database (`make views`, write_abstract_lef of
6_final.odb). They equal those of p4a's placed database and of every
routed pass since, since the
pins are placed by script from the floorplan. Every pin is centred on a
routing track of its layer.

======================  ==============================================  =====  =====  ==================  ===============
edge                    ports                                           count  layer  position (um)       faces
======================  ==============================================  =====  =====  ==================  ===============
west                    `smp_*`                                         26     M4     y = 76.4 to 78.8    decimation
                                                                                                          filter
notch west edge         `cof_valid`, `cof_ready`, `cof_addr`,           38     M4     y = 100.1 to 155.6  channel
                        `cof_data[23:0]`                                                                  estimator
notch south edge        `cof_data[63:24]`                               40     M5     x = 148.1 to 206.6  channel
                                                                                                          estimator
east                    `dec_*`                                         11     M4     y = 81.8 to 82.8    descrambler
south, west of `u_yb`   `scan_in[7:0]`                                  8      M5     x = 3.2 to 3.9      test controller
south, west of `u_yb`   `clk`, `test_mode`, `scan_out[7:0]`,            12     M5     x = 45.0 to 46.1    clock, reset,
                        `scan_en`, `rst_n`                                                                test controller
south, west of `u_cw0`  `scan_in[15:8]`                                 8      M5     x = 116.0 to 116.7  test controller
south, west of `u_cw0`  `ring_*`, `scan_out[15:8]`                      28     M5     x = 118.8 to 121.4  ring, test
                                                                                                          controller
north                   none                                            0
======================  ==============================================  =====  =====  ==================  ===============

- The codeword macros stand on the south edge of the east part (x = 131.2
  to 224.0 um) and the tail macros and spectrum buffer west of them
  (x = 47.2 to 115.0 um). The south pins use the two gaps that they leave,
  west of `u_yb` and between `u_ts1` and `u_cw0` (x = 115.0 to 131.2 um).
- The coefficient pins are about 1.5 um apart from 4 um beside the notch's
  inner corner. Their shapes reach 0.5 um into the block, and those of the
  other edges 0.084 um.
- The final positions are in the LEF of the routed pass (`make views`);
  on pass4 it has the same 171 signal pins as the placed database.

Clocks and resets
-----------------

==========  =======  =======  =======  ===================================
clock       func     shift    mbist    relation
==========  =======  =======  =======  ===================================
`clk`       1.0 GHz  100 MHz  1.0 GHz  core clock
`ring_clk`  100 MHz  100 MHz  100 MHz  asynchronous to `clk` in every mode
==========  =======  =======  =======  ===================================

- The block is timed with 30 ps of setup and 8 ps of hold uncertainty on
  both clocks. The chip's jitter at the pins must fit inside them.
- The port budgets count from the mean clock arrival at the block's
  registers, so the chip balances its tree against that mean. The Liberty
  models carry the block's tree in their arcs.
- Sign-off holds every port register to within 5% of the period of the
  mean (50 ps for `clk`, 500 ps for `ring_clk`). The spread between the
  other registers is timed inside the block and needs nothing from the
  chip.
- `ring_clk` may come from any source. The pin must receive the clock that
  the chip's ring registers use. If that clock is divided, the divided clock
  itself reaches the pin, since the ring ports are timed against it.

The clock tree of `clk` starts from the RTL clock gates (block, chain and
lane gates), which stand as a trunk at the centre of the registers with no
buffers between them and the pin. SLVT buffer trees hang below each trunk
gate, and delay cells bring the branches to one arrival; from 1.1 they
stand below a gate, where they stop with it, wherever its enable has the
slack, and the buffers above every gate are the smallest that keep 40 ps
at their loads. The nine macro clocks are gated in their wrappers by
ICGx5 gates fed from BUFx12 or larger tree buffers, about 50 ps before
the mean (20 to 59 ps at SS on p4a). The arrivals below were measured by
`make clock-tree` on pass9's routed database with its extracted
parasitics (6_final.spef) at each corner. Sign-off on pass9 put the mean
`clk` arrival at 349 ps (SS), 269 ps (TT) and 225 ps (FF), and
`ring_clk` at 183, 140 and 116 ps (pass5v, 1.0: 339, 262 and 219 ps for
`clk`).

==========  ======  =========  ======  ======  ======  =========================
clock       corner  registers  mean    min     max     port registers, from the
                                                       mean (count)
==========  ======  =========  ======  ======  ======  =========================
`clk`       SS      12,391     348.6   317.5   402.9   -21.8 to +20.8 (228)
`clk`       TT      12,391     268.7   238.2   319.6   -23.7 to +19.1 (228)
`clk`       FF      12,391     225.4   192.5   275.0   -26.5 to +19.7 (228)
`ring_clk`  SS      137        183.2   175.2   190.9   -8.0 to +7.6 (33)
`ring_clk`  TT      137        140.3   133.3   144.7   -6.9 to +4.4 (33)
`ring_clk`  FF      137        116.1   109.1   120.4   -6.9 to +4.1 (33)
==========  ======  =========  ======  ======  ======  =========================

Times are in ps from the clock pin; the registers include the nine macro
clock pins. The worst register clock pin slew the same run reads is
33.1 ps at TT (`u_cof.notch_data[40]`; 38.1 ps at SS), and the worst
macro clock pin 42.2 ps at TT (`u_cw0.u_ram`; 59.5 ps at SS). Sign-off's
bound of 60 ps at TT is on the register clock pins. On pass5v (1.0) the
two were 59.3 and 61.8 ps at TT. pass3, routed with the tree builder's
own tree, had a mean `clk` arrival of 655 ps at SS, 487 ps at TT and 392 ps
at FF, with 22 port registers more than 50 ps from the mean at SS.

==============  ==========  ===============================  ==============================================
reset           domain      held low                         after the pin rises
==============  ==========  ===============================  ==============================================
`rst_n`         `clk`       at least 4 `clk` cycles, with    core out of reset at the second `clk` edge,
                            `clk` running                    core-register accesses refused (0x01) for up
                                                             to 12 `ring_clk` cycles
`ring_rst_n`    `ring_clk`  at least 4 `ring_clk` cycles,    ring bytes accepted from the third `ring_clk`
                            with `ring_clk` running          edge
==============  ==========  ===============================  ==============================================

- Both resets follow the interface specification, section Resets. Each
  passes a two-flop synchroniser, and every register behind it resets
  synchronously, so each clock must run while its reset is low.
- Each domain's ports close on the third edge of its clock after the pin
  falls. A transfer taken before that completes, and its registers clear
  from the fourth edge.
- The resets need no order. Either may be asserted alone, in mid-traffic
  too, and its release needs no timing against the clocks. At power-up
  both are held low with both clocks running.
- After every core reset the core keeps its half of the ring handshake in
  reset for at least 31 core cycles. The 12 `ring_clk` cycles of refusal
  cover this hold and the crossing of its release.
- `test_mode` is static. It is changed only while both resets are low.

Port timing
-----------

A budget is the part of the period that the logic outside the block may
use, counted from the mean clock arrival at the block's port registers. Its
minimum is zero, so hold is met with no outside delay. The block's part is
the rest of the period less the 30 ps of setup uncertainty. Inputs and
outputs have the same budget.

==================  =========================  ==========  ===============  ==============  ============
interface           ports                      clock       modes            budget          block's part
==================  =========================  ==========  ===============  ==============  ============
samples             `smp_*`                    `clk`       func, mbist      400 ps          570 ps
coefficients        `cof_*`                    `clk`       func, mbist      350 ps          620 ps
decisions           `dec_*`                    `clk`       func, mbist      550 ps          420 ps
ring                `ring_in_*`, `ring_out_*`  `ring_clk`  every mode       4 ns            5.97 ns
scan data 0 to 14   scan ports 0 to 14         `clk`       func, mbist      400 ps          570 ps
scan data 0 to 14   scan ports 0 to 14         `clk`       shift            4 ns            5.97 ns
scan data 15        scan port 15               `ring_clk`  every mode       4 ns            5.97 ns
scan enable         `scan_en`                  both        shift            4 ns            5.97 ns
==================  =========================  ==========  ===============  ==============  ============

The scan data ports take 40% of the period of their chain's clock.
`scan_en` is held at 0 in func and mbist, and in shift it is timed against
both clocks, because it reaches the scan flops and clock gates of both.

As built, p4a had a worst setup slack of +0.8 ps and a worst hold slack of
+10.1 ps over the whole block at global routing (the flow's own report),
port paths included.
pass3's routed sign-off missed setup by 33.6 ps, worst on a path inside
the transform, and 22 of its `clk` port registers stood more than 50 ps from
the mean at SS. On pass5v every mode and corner met setup (worst +14.7 ps
at SS, from `smp_valid` to the MBIST clock gate's enable) and hold (worst
+2.1 ps at FF, from `scan_in[7]` to a scan data input), and the outputs
met their budgets by at least 73 ps (`dec_valid` at SS).

Test modes
----------

=====  ===========  ===============================  =====================
mode   `test_mode`  `scan_en`                        use
=====  ===========  ===============================  =====================
func   0            0                                normal operation
mbist  0            0                                MBIST, over the ring
shift  1            1 while shifting, timed input    scan
=====  ===========  ===============================  =====================

MBIST runs March C- on all nine macros at once at 1.0 GHz and needs only
the ring. It uses one register, `MBIST_CTRL` at 0x41, whose fields are in
the interface specification, sections Ring and MBIST. Each ring access is
five request bytes (`H D0 D1 D2 D3`, `H = {write, addr[6:0]}`), then 1 to
16 `ring_clk` cycles, then six response bytes ending with the status.

1. Stop the traffic. No frame is active, and `smp_valid` and `cof_valid`
   are low.
2. Write 0x00000001 to `MBIST_CTRL` (header 0xC1). A busy status (0x02)
   means the core was not idle, and nothing has started.
3. Read `MBIST_CTRL` (header 0x41) until done (`[1]`) is set and running
   (`[0]`) is clear. MBIST ends within 3,000 `clk` cycles (3 us, 300
   `ring_clk` cycles). `smp_ready` and `cof_ready` stay low from the start
   until 11 cycles after the end.
4. Read the fail flags in `[12:4]`: bits 4 to 7 for codeword macros 0 to
   3, bits 8 to 11 for tail macros 0 to 3 and bit 12 for the spectrum
   buffer. A set bit means that macro read a wrong value.
5. Reload the codeword and tail coefficients, then write 0x00000004 to
   `MBIST_CTRL` to clear the reload request (`[2]`). The energies are kept.

On p4a's global-route netlist the gate-level MBIST simulation kept the
readies low for 2,582 cycles and saw done at its 17th poll. With a stuck
cell in `u_ts2` it returned fail flags 0x040 (bit 10).

Scan uses the test ports of the interface specification, section Test
ports, with both clocks at 100 MHz or slower:

- `test_mode` at 1 bypasses both reset synchronisers, so the tester drives
  both resets in capture.
- `scan_en` at 1 shifts every chain and opens every clock gate through its
  test enable: the block, chain, lane and register-enable gates, the ring
  gate and the macro clock gates in the wrappers.
- Capture is done on one clock at a time. The paths between `clk` and
  `ring_clk` pass synchronisers and are not timed against each other.
- The block has no scan compression. Every flop inverts the shifted bit,
  so a chain of odd length delivers its data inverted.

=======  ==========  ======================  ========================
chains   clock       flops per chain (p4a)   shift at 100 MHz
=======  ==========  ======================  ========================
0 to 14  `clk`       825 (chains 0, 5, 10),  8.26 us for the longest
                     826 (the others)
15       `ring_clk`  133                     1.33 us
=======  ==========  ======================  ========================

The 12,520 flops are stitched by placement. The gate-level shift
simulation passed on p4a's global-route netlist (16 chains, 4,024 bits
compared), with the same lengths as pass3. The flow writes each chain's
flops in shift order beside the placed database (`scan_chains.txt`), and
`make views` does not copy that file yet.

Power
-----

VDD and VSS come only from bumps over the block, on a 50 um array with VDD
and VSS alternating in both directions. The first VDD bump lies at
(25, 25) um from the block's lower-left corner, and the chip's bump array
must match that grid where the block is placed. 13 bumps fall on the L,
and none is used over the notch.

====  ============================================================
rail  bumps on the L (um)
====  ============================================================
VDD   (25, 25), (125, 25), (225, 25), (75, 75), (175, 75),
      (25, 125), (125, 125)
VSS   (75, 25), (175, 25), (25, 75), (125, 75), (225, 75),
      (75, 125)
====  ============================================================

Sign-off feeds each bump at four points on an M9 strap of its rail, 2 um
west of the bump for VDD and 2 um east for VSS, at 6 and 2 um either side
of its centre in y. That gives 28 VDD and 24 VSS source points.

=======  =============================================================
layer    grid
=======  =============================================================
M1, M2   rails along every row
M5, M6   VDD and VSS straps in pairs every 5.4 um
M5       straps every 2.7 um over the macros, onto their M4 supply pins
M7       0.288 um straps every 2.7 um, VDD and VSS alternating
M8, M9   1.6 um straps, M8 horizontal and M9 vertical, in VDD and VSS
         pairs every 12.5 um: VDD centred at 10.5 + 12.5 k um, VSS at
         14.5 + 12.5 k um from the lower-left corner
=======  =============================================================

- The block's supply pins are its M8 and M9 straps. A 16 um pad on a bump
  covers one strap of its rail, and the pairs half way between the bump
  lines carry no signal and spread the current.
- The specification limits static drop to 3% per rail at 1.25 times full
  load, from the bump to the cells. Because drops add, the limit is divided
  between the levels. The block's sign-off takes the whole limit from its
  bumps down (2.4% at full load, 16.8 mV at 0.70 V), which leaves the chip
  no share between bump and block. The block must therefore be fed only by
  the bumps over it. A chip grid or redistribution layer in that path
  takes its drop from the same 3%, and the block is then signed off again
  at a smaller share.
- pass3 dropped 3.67% on VDD (25.7 mV) and 4.32% on VSS (30.2 mV), worst
  at the supply point of `u_yb`. That rests on 54.5 mW of workload power
  at TT, 41.2 mW of it in the macros from their Liberty placeholder tables
  with the macro clocks not yet gated, and on pass3's grid, which had a
  second set of M5 straps and fewer M8 and M9 pairs. pass4, with the macro
  clocks gated and the present grid, dropped 2.12% on VDD and 1.83% on
  VSS. pass5v drops 1.79% on VDD (12.5 mV, at a cell beside the codeword
  macros, 176.7, 45.1 um) and 1.50% on VSS (10.5 mV, at `u_cw3`); pass9
  drops 1.81% on VDD (12.7 mV, at a register of lane 0, 175.6, 45.1 um)
  and 1.50% on VSS (10.5 mV, at `u_cw3`).
- The workload power of pass9 is 30.4 mW at TT (pass5v: 30.9 mW), 18.0 mW
  of it in the macros (an estimate from their Liberty tables). The specification counts
  the macros at 13 mW as an estimate (1.5 mW each 256x64, 1.0 mW the
  64x64).
- The idle and two-chain ratios of the standard cells on pass9 (1.1) are
  9.16% and 57.94% of 16.645 mW (pass5v, 1.0: 11.97% and 59.24% of
  17.21 mW).

Hand-off views
--------------

`make views VARIANT=name` writes the views of the variant's final database
into `build/views/name/`, each view by an openroad run of its own.

==============================  ==========================================================
file                            content
==============================  ==========================================================
`cckd.gds`                      routed layout with fill, the notch empty
`cckd.lef`                      bounding rectangle, M1 to M7 obstructed over the L only,
                                the notch open, 171 signal pins, VDD and VSS on the M8
                                and M9 straps
`cckd.v`, `cckd_physical.v`     final netlist with scan, without and with fill, decap
                                and tap cells
`cckd_CORNER.spef`              parasitics of the routed block
`cckd_MODE_CORNER.sdc`          constraints of func, shift and mbist at SS, TT and FF
`cckd_MODE_CORNER.lib`          timing model of func and shift at SS, TT and FF, with
                                VDD and VSS as supply pins
==============================  ==========================================================

The corners are those of the kit's cells: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C.

- The kit's extraction rules hold one model, so the three SPEF files are
  the flow's one extraction.
- Each SDC propagates the clocks through the netlist's tree and gives its
  port delays as numbers from the clock edge at the block's clock port: the
  budget plus the late (max) or early (min) clock arrival, at that corner,
  of the register nearest the mean arrival, which the project's constraints
  name as their reference pin. The file needs no other file and names no
  internal pin. Its head gives each clock's insertion delay at that corner
  (the mean of the registers' early and late arrivals, the earliest and the
  latest), which the chip's tree balances against. It is not written as
  `set_clock_latency`, because OpenSTA would then take the clocks as ideal.
  The Liberty models carry it as their clock tree paths.
- Each Liberty model is written from its own corner, from an SDC without a
  driving cell on the clock ports, so that no arc carries that cell's
  delay. MBIST has no model of its own, because its port budgets are those
  of func.

`make views-check` reads the views back and fails on a mismatch. The LEF
is read into an empty design and checked against the database's pins and
straps and the netlist's ports. The six Liberty models are checked against
the LEF's pins and against each other (every output faster at FF than at
SS). The netlist with the func SDC and the SPEF at SS must give the
sign-off run's worst setup slack within 1 ps, and the worst setup and
hold slack from the inputs and to the outputs within 1 ps of those that
the reference pins gave when the SDC was written. On pass3 the LEF had 171
signal pins for 171 ports, each model 173 pins, and the worst setup slack
read back was -33.55 ps, equal to sign-off's. Each check was seen to fail
on a bad input. On pass5v (1.0) the read-backs passed: 171 signal pins,
6 models, a worst setup slack of 14.67 ps against sign-off's 14.68 ps,
and port-path slacks equal to those of the reference-pin constraints. On
pass9 (1.1) they passed with 171 signal pins, 6 models, a worst setup
slack of 14.04 ps, equal to sign-off's, and port-path slacks within
0.001 ps of the reference-pin constraints. The port check was seen to
fail on output delays resolved with the wrong arrival and on a file that
kept a reference pin.

What rests on estimated macro models
------------------------------------

- The macros (`fakeram_256x64`, `fakeregfile_64x64`) have one Liberty view,
  typical at 0.70 V and 25 C, used at every corner. The SDC gives them
  twice the cells' derate (0.90 early, 1.10 late against 0.95 and 1.05).
  Every path into or out of a macro, and the macro clock schedule, is
  therefore an estimate at SS and FF, in sign-off and in the Liberty
  models.
- The macro models ask for 50 ps of hold on every input, which the early
  macro clocks give.
- The macros have no power views. Power and IR drop take the macros from
  their Liberty placeholder tables or from the specification's estimate,
  and both are estimates. The power ratios are of standard cells only and
  do not rest on them.
- The macros have LEF abstracts only. LVS takes them as their LEF pins.

Release 1.1.1
-------------

Release 1.1.1 is a new layout of the block (pass12) with the reset mends
of the interface specification, section Resets. Ports, pin order and
outline are release 1.1's, and the LEF has the same 171 signal pins. The
pins' placement was not compared shape for shape with 1.1's. Against
1.1, a domain's registers clear from the fourth edge after the pin falls
rather than from the third, so a transfer taken at the second edge
completes. The ports close at the third edge in both, and nothing
changes at the end of a reset. Timing: worst setup +26.4 ps and hold
+4.48 ps over every mode and corner; idle standard-cell power 8.63% and
two-chain 57.75% of full load.

Cut flag (release 1.2, not released)
------------------------------------

The cut flag, `CORE_STATUS[4]` (interface specification, Samples and
Ring), was built as a functional ECO on pass9's routed database (release
1.1) and is not in release 1.1.1. It is not signed off: the ECO's sign-off
fails on its own `nets_rerouted` goal (README). The figures below are
pass9-eco's: `make eco-signoff VARIANT=pass9` with e6eded9's scripts on
pass9's cached database.

- Ports, pins, pin order, outline and placement are pass9's: the sign-off
  `frozen` check passed on all of them, with no start cell moved. The LEF
  view is therefore pass9's.
- 20 cells are added (18 gates named `eco_cut_*`, and the flops
  `u_regs.cut_event` and `u_regs.frame_cut_seen`), 9 dead gates are
  removed and 7 cells take a faster threshold voltage. 65 nets changed.
- `u_regs.cut_event` is on a leaf of the free `clk` tree;
  `u_regs.frame_cut_seen` is behind the register gate `u_regs.u_icg`. The
  flops behind clock gates stay at 97.85%.
- Scan: `u_regs.cut_event` joins chain 8 (827 flops) and
  `u_regs.frame_cut_seen` chain 10 (826). The shift simulation passed
  through all 16 chains, 12,522 flops.
- Timing: worst setup +14.3 ps and hold +4.5 ps over every mode and corner
  (pass9: +14.0 and +4.6). The reset path to `dec_valid`, whose net gained
  the new gates' loads, was taken faster by the eco-vt stage. The flag's
  input path from `smp_sof` has at least 201 ps of setup and 22.5 ps of
  hold slack at every corner (runs/eco_paths_pass9eco.txt).
- Power: idle standard-cell power is 9.17% of full load, two-chain 57.95%
  (pass9: 9.16% and 57.94%).
- Views: `make views views-check` on pass9-eco passed: the LEF has 171
  signal pins for 171 ports, the six models 173 pins each, and the
  netlist with the SS SPEF gave a worst setup slack of 14.29 ps, equal to
  sign-off's.
