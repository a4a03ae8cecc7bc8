cckd implementation plan
========================

`cckd` is one flat ASAP7 block at 1.0 GHz with nine SRAM macros and seven
correlator lanes. The interface specification fixes what is seen at the
ports and registers, and this plan fixes how we build it. A figure that is
not measured yet is shown as a bracketed mark naming the run that gives
it, for example [routed run]. No such mark is left.

Data flow
---------

Samples enter on the west edge. `cckd_in` sorts them by chain into two
16-sample banks per chain. A symbol that has closed on every chain of the
mask is copied into one of two working-store slots of `cckd_dft`, one
column a cycle, which frees its banks at once. The transform takes 16
cycles per chain and writes one bank of the spectrum buffer. When the
spectrum is complete and the decision FIFO has room, `cckd_ctl` starts the
symbol's passes.

In a pass, `cckd_isi` reads the spectrum one bin a cycle, subtracts the
previous decision's rotated tail and broadcasts the corrected bin to every
lane. Each lane multiplies it by the matching bin of its word, which
`cckd_fetch` brings from the codeword macros, and accumulates over the
frame's chains and bins. At the end of the pass every lane scores its word
in its best quadrant less the word's energy, and `cckd_argmax` keeps the
best word and quadrant across lanes and passes. The decision of the last
pass enters the FIFO toward the east edge and addresses the tail macros,
which load the tail register for the next symbol.

Coefficients arrive on the notch edges and pass `cckd_cof` to the macros
and the energy flops. The ring node on the south edge reaches the core
registers over one toggle handshake.

Lane count
----------

The first synthesis of the full RTL (commit 11b6d51, buffers included)
gave these counts (run record "Lane count from the first synthesis"):

=====  ======  ======  ===============
LANES  passes  cells   cell area (um2)
=====  ======  ======  ===============
7      10      77,646  15,977
8      8       79,979  16,360
10     7       88,751  17,456
=====  ======  ======  ===============

Every count is well above the 50,000-cell estimate, because a lane maps to
about 3,800 cells where we had counted 2,500 and the front end's sample
banks and working-store slots hold 5,120 flops. We build 7 lanes, the count
nearest to the estimate. After the last RTL changes before the route trial
(commit b62c013) the flow synthesis gives 71,513 cells, 15,431 um2 and
12,523 flops at 7 lanes.

Units and pipeline
------------------

============================  ==============================================================  ==========
unit (instance)               function                                                        flops
============================  ==============================================================  ==========
`cckd_in` (`u_in`)            skid buffer, framing, ungated counters, two banks per chain     2,690
`cckd_dft` (`u_dft`)          two-slot working store, radix-4 transform of 16 cycles a chain  3,390
spectrum buffer (`u_yb`)      `fakeregfile_64x64`, 1R1W, two banks                            macro
`cckd_isi` (`u_isi`)          tail register, rotate, subtract, shift, broadcast               1,187
`cckd_fetch` (`u_fetch`)      four 64-bit codeword read buses, read schedule, row select      60
`cckd_lane` (`g_lane[l]`)     complex multiply-accumulate, best quadrant, score               2,796 in 7
`cckd_energy` (`u_energy`)    64 word energies, one read a cycle                              1,560
`cckd_argmax` (`u_argmax`)    compare across lanes and passes, tie rule, FIFO of 4, `dec_*`   205
`cckd_ctl` (`u_ctl`)          sequencer, bank hand-back, frame active, gate enables           136
`cckd_cof` (`u_cof`)          coefficient writes, registered beside the notch and the macros  159
`cckd_ring` (`u_ring`)        ring node and ring registers in `ring_clk`                      135
`cckd_regs` (`u_regs`)        core registers, core half of the handshake                      91
`cckd_count` (`u_count`)      access and decision counters in `clk`                           64
`cckd_mbist` (`u_mbist`)      March C- on all nine macros, select register, settling hold     36
`cckd_rst_sync` (two)         reset synchronisers `u_rst_core`, `u_rst_ring`                  6
============================  ==============================================================  ==========

The flops are those of the 7-lane synthesis of commit b62c013, with 10 more
at the top level. The later reset fixes add a 5-bit counter to `cckd_regs`
and a third flop to each reset synchroniser.
Each bin passes the following steps, numbered as in the decision loop.

=====  ==============================================================  ===========
cycle  step                                                            unit
=====  ==============================================================  ===========
6      spectrum row of two bins, read ahead                            `cckd_isi`
7      bin shifted down by `s` less the rotated tail, low bits aside   `cckd_isi`
8      broadcast register, difference shifted up, low bits restored    `cckd_isi`
9      lane input register, codeword bin as Booth digits               `cckd_lane`
10     carry-save product                                              `cckd_lane`
11     accumulators, 31-bit I and Q                                    `cckd_lane`
=====  ==============================================================  ===========

The correction needs no saturation. The transform's stages keep `|Y|` at
most 11,585 and `|R << s|` is at most 16,384, so `Y - (R << s)` always
fits 16 bits, and we dropped the 18-bit subtract with saturation. Cycles 7
and 8 together give `Y - (R << s)` bit for bit and keep the shift off the
path from the tail macro's output.

The accumulators are exact, since 64 product terms of at most
2 x 128 x 32,768 = 2^23 stay within 2^29. The best quadrant follows from
the larger of `|Re|` and `|Im|` and its sign, and the lane score
`2 max(|Re|, |Im|) - E` takes 32 bits.

Memories
--------

- Codeword macros `u_cw0` to `u_cw3` (`fakeram_256x64`) are interleaved by
  word. Macro `b` holds the words with `w mod 4 = b` at row
  `{w[5:2], c[1:0], k[3:2]}`, four bins a row (interface specification,
  section Coefficients).
- Tail macros `u_ts0` to `u_ts3` are split by chain. Macro `c` holds chain
  `c` at row `{w[5:0], k[3:2]}`. After a decision the macros of the mask
  are read at rows `{w, 0}` to `{w, 3}` in four cycles.
- The spectrum buffer `u_yb` (`fakeregfile_64x64`) has two banks of 32 rows.
  Row `{bank, c[1:0], k[3:1]}` holds bin `2j` in bits 31 to 0 and bin
  `2j+1` in bits 63 to 32, each with I in its low and Q in its high 16 bits.
  The transform writes one bank while the passes read the other, and only
  chains in the mask are written.
- Each spectrum bank carries a first-symbol and a last-symbol flag in flops.
  The ISI unit subtracts zero while a first-symbol bank runs, and nothing is
  cleared at the input (design review R3).
- The 64 word energies are 24-bit flops, streamed to the lanes through one
  read port in LANES cycles.
- The sample banks hold 4 x 2 x 16 samples of 20 bits, 2,560 flops, and the
  working store as many again. Two symbols can close within one transform
  when a chain runs a full symbol behind the others, and with one slot
  `smp_ready` would then fall at line rate (design review R2).

Correlation schedule
--------------------

A symbol takes `P = ceil(64 / LANES)` passes. In pass `p` lane `l` scores
word `w = p * LANES + l`, and reads macro `w mod 4` at row
`{w[5:2], c, k[3:2]}`. A row serves a lane for 4 cycles, so a macro can
serve up to 4 readers by reading once in each cycle of a 4-cycle group.

The lanes of rank `floor(l / 4)` take their rows in the same cycle, one
rank per cycle of the group. Lanes that share a macro in one pass differ in
`l` by a multiple of 4 and are therefore in different ranks. Each lane keeps
its row in a holding register until the group boundary, which keeps every
lane on the same bin in the same cycle. A lane whose word is 64 or more
reads nothing in that pass. Its gate is closed, and its scores take no part
in the compare. The reader counts below list the macros from
`(p * LANES) mod 4` upward, and an assertion in `cckd_fetch` checks that no
macro has more than 3 readers.

======  ==  ============================  ============================  ==================================
LANES   P   macro read by lane `l`        readers per macro in a pass   idle in the last pass
======  ==  ============================  ============================  ==================================
7       10  `(3p + l) mod 4`              2, 2, 2, 1                    lanes 1 to 6 (words 64 to 69)
8       8   `l mod 4`                     2 each                        none
10      7   `(2p + l) mod 4`              3, 3, 2, 2                    lanes 4 to 9 (words 64 to 69)
======  ==  ============================  ============================  ==================================

Decision loop
-------------

Cycle 0 is the cycle in which the last product of a symbol's last pass
enters the accumulators. The loop is the same at 7, 8 and 10 lanes,
because two compare stages in groups of four cover up to 16 lanes.

=====  ================================================================================
cycle  step
=====  ================================================================================
0      last product enters the accumulators
1      best quadrant in each lane
2      lane score `2 max(|Re|, |Im|) - E`
3      compare within groups of four lanes, all pairs at once
4      compare across the groups
5      decision register, against the best of earlier passes, addresses tail row `{w, 0}`
6      tail macros read, the chains of the mask at once
7      subtract, with the first bin's tail straight from the macro output
8      broadcast register
9      lane input register captures the first corrected bin
=====  ================================================================================

The specification's limit is 11 cycles from cycle 0 to the capture of the
next symbol's first corrected bin, when that symbol's spectrum is complete
and the decision FIFO holds at most 3 decisions. An assertion in
`cckd_ctl` checks it under these conditions (design review R8, R13), and
the loop-latency target measures 9 cycles at 7, 8 and 10 lanes. The tail
register loads rows 0 to 3 in cycles 7 to 10, and the next symbol's first
product enters the accumulators in cycle 11.

Cycle 7 is the tightest path. The first placement (8 lanes, commit
11b6d51) missed the period there by 157 ps, with 240 ps of macro
clock-to-output, the shift and a ripple subtract before the corrected-bin
register (run record "Placed timing and the decision loop"). With the
shift moved behind the subtract, the next placement at 7 lanes came within
4.2 ps in both 1 ns modes with ideal clocks. These figures rest on the
macros' typical-only models and are estimates. Routed, with extracted
parasitics at SS, the loop met setup on pass6 (release 1.0), whose
worst path lies elsewhere (+14.7 ps). On pass7, a 1.1 candidate, it was
the worst path, from `u_ctl.symbol_shift` to `u_isi.difference_q`, at
-0.22 ps before the ECO. On pass9 (release 1.1) it is the worst setup
path, from `u_ts0`'s read data to `u_isi.difference_q[15]`, at +14.04 ps.

Cycle budgets
-------------

With `n` chains a pass takes `16 n` cycles, so consecutive decisions in a
burst are exactly `16 n P + 10` cycles apart with the turnaround of the
loop above, against the specification's `16 n P + 14`.

====================================================  ======  =======  =======  ========
figure                                                limit   7 lanes  8 lanes  10 lanes
====================================================  ======  =======  =======  ========
passes `P`                                                    10       8        7
decision interval, four chains                        727     650      522      458
decision interval, two chains                         727     330      266      234
decision to first corrected bin                       11      9        9        9
transform of four chain-symbols                       727     64       64       64
first decision after a first symbol, four chains      1,000   734      not run  not run
====================================================  ======  =======  =======  ========

The burst run measures an interval of 650 cycles (`symbol_cycles`), and
the loop-latency target 650, 522 and 458 cycles at 7, 8 and 10 lanes. The
workload and burst runs measure the first decision 734 cycles after the
last sample of a frame's first symbol, and the two_chain run 382. That is
`15 + 16 n` cycles to a complete spectrum, `64 P` of passes and 15 of
pipeline and decision. At 7 lanes the interval leaves 77 cycles of the
727-cycle symbol period and 4 against the specification's bound.

SRAM accesses per symbol
------------------------

A symbol with `n` chains reads `256 n` codeword rows, writes `8 n` spectrum
rows, reads `8 n P` spectrum rows and reads `4 n` tail rows, which is
`n (268 + 8 P)` in all.

====================  =================  ===============
macro group           four chains        two chains
====================  =================  ===============
codeword reads        1,024              512
spectrum writes       32                 16
spectrum reads        320 (7 lanes)      160
tail reads            16                 8
total at 7 lanes      1,392              696
====================  =================  ===============

The totals are 1,328 and 664 at 8 lanes and 1,296 and 648 at 10. The
two-chain count is exactly half, and so is the coefficient load (2,048
macro writes against 1,024, energy writes not counted), a ratio of 0.50
against the specification's 0.55. With no frame, no coefficient write and
no MBIST, every enable is low and the macro clock gates are closed. Over
12 symbols and a coefficient load the bench reads 18,752 accesses in the
workload run (`sram_full`), 9,376 in the two_chain run (`sram_two`) and 0
in the idle run (`sram_idle`).

Clocks, resets and modes
------------------------

=====  =======  ==========  =============================================  =====================================
mode   `clk`    `ring_clk`  held by case analysis                          paths checked
=====  =======  ==========  =============================================  =====================================
func   1.0 ns   10 ns       `test_mode` 0, `scan_en` 0, MBIST select 0     functional paths at 1 GHz
shift  10 ns    10 ns       `test_mode` 1                                  scan paths, `scan_en`, MBIST select
mbist  1.0 ns   10 ns       `test_mode` 0, `scan_en` 0, MBIST select 1     controller to macros at 1 GHz
=====  =======  ==========  =============================================  =====================================

The MBIST select is held at `u_mbist/u_sel_buf/Y`, a buffer kept through
repair. In shift `scan_en` is timed as an input, because its tree
reaches every SE pin and ICG test enable (design review R7). The clocks are
asynchronous in every mode. Setup is timed at SS (0.63 V, 100 C) and hold
at SS and FF, and the typical-only macros take twice the cells' 5% derate.

Resets:

- `rst_n` and `ring_rst_n` pass two-flop synchronisers without reset. The
  settled second stage gives the port reset, and a third flop behind it
  delays the logic's reset by one edge on entry only, so that a transfer
  taken on the last edge before the ports close can still land (design
  review R37). Every other flop resets synchronously or not at all, and
  every clock-gate enable is ORed with its domain's reset (design review
  R5).
- `smp_ready`, `cof_ready`, `dec_valid` and `ring_out_valid` are their
  registers ANDed with the port reset, because a register still shows its
  old value in the first cycles of reset. The ring's byte take is gated
  the same way. `dec_eof` is ANDed with
  `dec_valid`, because the FIFO entries have no reset.
- With `test_mode` at 1 the synchronisers are bypassed, so both resets
  follow their pins in scan capture.
- After a core reset `cckd_in` drops samples until one with `smp_sof`
  arrives, so a source that was not reset cannot misalign later frames
  (design review R16).

The toggle handshake resets as one unit. Either reset clears both halves,
and the receiver ignores the toggle until both are released (design review
R6). The core holds its reset request until the ring acknowledges it,
because a 4-cycle core reset is shorter than one `ring_clk` period (R18).
After every core reset it also holds the request for 31 core cycles before
it believes the acknowledge, because at power-up the ring's synchroniser
of the request holds a random value until its second `ring_clk` edge
(R20). The 31 cycles are 3.1 `ring_clk` periods, and the release then
takes up to 3 `ring_clk` edges to cross, which keeps the refusal within
the 12 `ring_clk` cycles that the interface specification, section
Resets, allows.

The MBIST select is constant in both 1 ns modes. Every macro enable is low
for 10 cycles after each change of the select, and both readies from the
start until 11 cycles after the end, because their registers follow the
window one edge later (design review R19). The 10 cycles of the window
equal the 10 ns shift period in which the select's paths to about 670
macro inputs are timed. A run keeps the readies low for 2,582 cycles.

The clock tree is built from the RTL gates out. The gates of `clk` (block,
chain and lane gates) stand as a trunk at the centre of the registers, fed
from the port without tree buffers between them, and the tree builder makes
SLVT BUFx12 trees on M5 wires below each trunk gate and below the
register-enable gates, without padding one branch to another. The branches
are then brought to one arrival with BUFx2 delay cells, to the arrival
below which three quarters of the register groups lie, and port registers
are moved to within 25 ps of the mean. From pass7 on a gate's delay
cells stand below it, between its output and its loads, wherever its
enable keeps 60 ps of setup slack once its clock comes that much earlier;
ahead of the gate they toggled while it was off, 28% of idle power in
1.0 (run record "Idle power: where it goes and what was changed"). The
tree buffers above every gate, which run in idle, take the smallest of
BUFx4, BUFx6f and BUFx8 that keeps 40 ps at their loads (slow corner),
and the slew repair brings register clock pins within 45 ps at the slow
corner after the tree. On pass4 (variant p4a) the port registers' mean
arrival at the slow corner is 348 ps, against 655 ps with
the builder's own tree on pass3, where every gated net had an H-tree of
its own and every branch was padded to the latest one.

The macro models need 50 ps of hold on every input. Each macro clock is
gated in its wrapper, and the gate's clock pin (the macro's clock entry)
is taken off the clock net before the tree is built, so that the builder
does not give the macros a tree of their own. After the tree each entry
gets a BUFx12 beside it, fed from the tree buffer whose arrival puts the
macro pin about 50 ps before the mean register arrival, with the driver
chosen a second time once the delay to the pin is known. On pass4 the
macro pins came 20 to 59 ps before the mean at the slow corner. The
wrapper gates are ICGx5 from pass7 on (an ICGx1 gave its macro clock
pin 321 ps of slew on pass4, and the ICGx3 of 1.0 61.8 ps at TT on
pass5v). That schedule is set on placement estimates at the slow corner;
after routing, the spectrum buffer's write clock on pass5 came only 21 ps
after the LVT flops that launch its write data at TT, and missed the 50 ps
hold by up to 2.9 ps. The ECO on the routed database (make eco-vt) gives
the registers that launch hold paths into macro pins with less than 8 ps
their RVT twin, which has the same footprint, so no route changes; on
pass5 it swapped 54 flops and closed hold with +2.1 ps to spare (pass5v).
pass8 missed hold by 9.1 ps at FF from scan_in[8] to the head of chain 8,
a port register clocked 49 ps after the reference register, through
buffers that were RVT already. From 8eb21b7 the stage also gives a
buffer on a hold path a slower master no wider than its own where the
router's vias land on it as before (eco_hold_resize.tcl), and the flow's
constraints give the core scan inputs 20 ps more hold to repair before
routing. With both, pass9 (release 1.1) met hold with +4.62 ps at FF; its
ECO gave the scan_in[8] port buffer an HB1xp67 under the same vias.

Floorplan
---------

The outline is a rectangle of `W x H` with `W = 1.5 H`, from which the
northeast corner of `0.4 W x 0.4 H` is cut out for the channel estimator.
Nothing of the block lies in the notch, neither cells nor wires nor power.
The outline was fixed at RTL freeze from the first synthesis at 7 lanes.
Its 9,698 um2 of cells, 912 um2 more after the scan swap and 5,852 um2 of
macros need an L-shaped core of 30,485 um2 at 54% utilisation. The core is
the die less 2.16 um (8 rows) on every side, and the notch takes the
northeast `0.4 W x 0.4 H` of both, so the core is
`(W - 4.32)(H - 4.32) - 0.16 W H`. This gives a die of 240.192 x 160.110 um
with the notch from (144.126, 96.120) um to the die's corner, on the site
and row grids. The L-shaped core is 30,599 um2, 53.8% used at synthesis.

::

          0                                 144.1                   240.2 um
   160.1  +---------------------------------+
          |                                 |  notch west edge (M4)
          |  sample banks, transform,       |  cof_valid, cof_ready,
          |  energies                       |  cof_addr, cof_data[23:0]
          |                                 |
          |                                 |    notch (estimator)
    96.1  |                                 +---------------------+
   smp_*  |                     lanes, argmax, sequencer          | dec_*
   (M4)   |            +---+    +---+                             | (M4)
    86.2  |            |TS2|    |TS3|                             |
          |            |MY |    |R0 |      lanes                  |
          |            +---+ISI +---+                             |
    44.2  |            |TS0|    |TS1|    +---+---+---+---+---+    |
          |         +--+MY |    |R0 |    |CW0|   |CW1|CW2|   |CW3||
          |         |YB|   |    |   |    |MY |   |R0 |MY |   |R0 ||
       0  +---------+--+---+----+---+----+---+---+---+---+---+---++
            clk, rst_n, scan[7:0] (M5)  ring_*, scan[15:8] (M5)

- The codeword macros stand on the south edge of the east part as two
  face-to-face pairs (MY with pins east, R0 with pins west), each pair's
  pins in one 13 um channel that opens north onto the lanes, 14 um short of
  the core's east edge. Their 256 bits of read data a cycle then stay
  among the lanes. In pass3 they stood on the north edge of the west part,
  and that data crossed the block past the tail macros to the lanes, where
  the router's markers gathered (runs, routability).
- The tail macros stand two high on either side of one 26 um channel with
  all their pins facing it, so that the ISI unit takes the four chains'
  tails in one place. The cluster starts 45 um from the core's west edge
  with the spectrum buffer (YB), back to back with `u_ts0` and its pins
  towards the transform, and ends at least 12 um short of the codeword
  macros.
- An 8 um soft blockage in front of every macro pin edge keeps logic out of
  the pin channels. Macros are R0 or MY only.
- Cells get one site of padding either side, and the placer's target
  density is the padded utilisation plus a tenth of the rest (0.68), so the
  cells spread over the whole core.
- The notch has a hard placement blockage and routing obstructions on
  every routing layer, so the power grid stops at it too.

The pin placer does not reach the notch edges inside the die's rectangle,
so the coefficient pins are set one by one with `place_pin`, every 1.5 um
from 4 um beside the inner corner and each centred on a routing track. The
other pins are placed by `place_pins` within regions of their edges.

=====================  ===========  =========================================================  =====  =====
edge                   length (um)  ports                                                      count  layer
=====================  ===========  =========================================================  =====  =====
west                   160.1        `smp_*`                                                    26     M4
south, west of `u_yb`  240.2        `clk`, `rst_n`, `test_mode`, `scan_en`, scan ports 0 to 7  20     M5
south, by `u_cw0`                   ring ports, scan ports 8 to 15                             36     M5
east                   96.1         `dec_*`                                                    11     M4
notch west edge        64.0         `cof_valid`, `cof_ready`, `cof_addr`, `cof_data[23:0]`     38     M4
notch south edge       96.1         `cof_data[63:24]`                                          40     M5
north                  144.1        none                                                       0
=====================  ===========  =========================================================  =====  =====

Power grid
----------

- M5 and M6 straps run in pairs at 5.4 um (20 rows) and M7 straps every
  2.7 um over the whole core. M5 is kept at that pitch over the standard
  cells, because every M5 strap drops a via stack through M3 and M4 to each
  M2 rail of its net, and the signal layers need those tracks.
- The macros' M4 supply pins are strapped on M5 at 2.7 um, up to the core
  grid's M6.
- M8 and M9 carry the bump current on 1.6 um straps, horizontal on M8 and
  vertical on M9, in VDD and VSS pairs 4 um apart every 12.5 um from the
  die's lower left, so that a 16 um pad on a 25 um line covers a strap of
  each and the pairs half way between spread the current. Neither layer
  carries signals.
- Bumps lie on a 50 um array, VDD and VSS alternating in both directions,
  the first VDD bump at (25, 25) um. 13 sites fall on the L (7 VDD, 6 VSS),
  and sign-off takes each as four source points on its rail's M9 strap.

The specification allows a static drop of 3% per rail at 1.25 times full
load, so the workload may drop 2.4%, 16.8 mV at the typical corner's
0.70 V. The macros have no power views, and we count 1.5 mW for each 256x64
and 1.0 mW for the 64x64, 13 mW at full load. The cells' full-load power
at TT with extracted parasitics (`make power-ratios`) is 17.207 mW on
pass6 (1.0) and 16.645 mW on pass9 (1.1), and sign-off read a static
drop of 1.79% on VDD and 1.50% on VSS on pass6 (1.81% and 1.50% on
pass9).

Vt and power
------------

- Synthesis maps every flop to LVT and the logic across RVT, LVT and SLVT,
  and repair may use SLVT for at most 28% of cells. After clock-tree
  synthesis of the route trial 4.3% of the cells are SLVT, 22.7% LVT and
  73.0% RVT, and after global routing of the base run 5.48% are SLVT. The
  SLVT share on the final netlist is 12.14% on pass6 (1.0) and 12.31%
  on pass9 (1.1).
- Idle (clock running, no frame) leaves running the port and trunk
  buffers, the tree above the gates, the gates' clock pins, the ungated
  flops, the ring and leakage. In 1.0 the balance's delay cells ahead of
  the gates ran too, 28% of its idle power, and the tree above the gates
  was all BUFx12 (run record "Idle power: where it goes and what was
  changed"). We budget idle at 10% of full-load standard-cell power
  against the specification's 15%, because the two-chain target needs
  it.
- Two-chain power is `f + 0.52 (1 - f)` of full load, where `f` is the
  share that does not scale with the chains. The 60% target holds for `f`
  up to 16.7%. We hold `f` to 16%, idle plus 6% of per-frame fixed work
  (sequencer, energies, argmax, tail load), which gives 59.7%.

==================  =======  ======  ============================================
ratio               limit    budget  measured, standard cells only
==================  =======  ======  ============================================
idle / full load    15%      10%     11.97% pass6 (1.0), 9.16% pass9 (1.1)
two-chain / full    60%      59.7%   59.24% pass6 (1.0), 57.94% pass9 (1.1)
==================  =======  ======  ============================================
