First full pass
===============

Two flow variants of the 7-lane design went through the flow with the
changes that the route trial (route_trial.rst) asked for, each at a fixed
thread count.

=======  ===============================  =================================  ===========================
variant  RTL                              flow                               reached
=======  ===============================  =================================  ===========================
base     8db8aad (71,038 cells)           9ed0931 to the clock tree,         GDS and the whole sign-off
                                          caa5d5a from global routing,       run
                                          8 threads
freeze   c411862 (70,675 cells, the       eb726cf to the clock tree,         global routing, 10 tracks
         netlist of the frozen 1747ade)   caa5d5a for global routing,        of overflow
                                          6 threads
=======  ===============================  =================================  ===========================

The two RTL commits differ only in assertions. Synthesis reads the
assertions' wires all the same, and without the one-hot strobe vector of
cckd_cof it maps 363 cells fewer. Placing that wire outside the
simulation-only block again gives the netlist of 8db8aad, equal apart
from line attributes. The frozen RTL, 1747ade, changes only simulation
checks against c411862 and synthesises to c411862's netlist.

What changed in the flow
------------------------

- Scan chains follow the flop's driving clock gate first and its place
  second. The 16 chains have 335 joints between leaf groups, where chains
  cut by place alone crossed branches at nearly every flop.
- The tree is built of BUFx12 with M5's resistance and capacitance, and
  clock nets route on M4 to M7.
- The macro clock pins leave the clock net before the tree. Afterwards
  each macro gets a BUFx12 on the ungated tree, aimed 50 ps before the mean
  flop arrival. The base run chose the driver once; the freeze run chooses
  it twice, the second time with the measured delay to the pin.
- After global routing only slew and setup are repaired. The flow's own
  repair there reroutes at every hold move, and on the base run it mended
  a quarter of the hold slack in over an hour before it was stopped. Hold
  is mended by ECO on the detailed routes (make eco).

Clock tree
----------

================================  ==================  ==================
figure (slow corner, placement)   base                freeze
================================  ==================  ==================
mean flop clock arrival           727.2 ps            618.1 ps
macro clock pins against it       -85.1 to +66.0 ps   -55.2 to -21.5 ps
setup before repair               -183.9 ps, 620      -162.4 ps, 294
                                  endpoints           endpoints
setup after repair                +0.1 ps             +0.0 ps
hold endpoints before repair      869                 736
hold buffers                      1,241               1,106
================================  ==================  ==================

The tree builder pads every branch to the deepest gated one with chains
of delay buffers (189 on the base run, 169 on the freeze run), so the
mean flop arrival is 620 to 730 ps. The gated branches nest up to three
gates deep (datapath, lane and an inferred register gate).

Global routing
--------------

On the base run global routing has no overflow (M2 40%, M3 34%, M4 28%,
M5 13%, M6 17%, M7 2%, 684,402 um of wire). Setup repair took the slow
corner from -176.3 ps (673 endpoints) to +0.2 ps, and -3.3 ps after the
incremental reroute. Hold stands at -73.8 ps for the ECO.

The freeze placement left 10 tracks of overflow after 30 congestion
iterations, 6 of them vertical in one cell at the top of the pin channel
west of u_ts3 (98.0 to 98.6 um, 85.5 to 86.1 um) and one horizontal
between u_ts3 and u_cw3. A second try with M3 and M5 set to an adjustment
of 0.4 was stopped. The stage derates those layers by only 26% in all,
blockages included, so the setting took tracks away (M3 derated by 43%).
The freeze run therefore stopped at global routing at that point.

Global-route parasitics also show long leaf clock nets. 264 of 2,494
clock drivers have a sink more than 30 um away, 61 more than 50 um, mostly
leaves of small register gates whose flops are spread over the working
store. At global routing 1,125 of 12,537 clock pins see a slew above
60 ps at the slow corner, the worst 345 ps. The hold misses that the ECO
cannot mend sit at scan inputs behind such leaves.

Detailed routing
----------------

The base run's detailed routing started from the global routes at
8 threads. Its first iteration took 79 minutes (10 hours of CPU, 26 GB at
the peak) and left 30,558 violations, most of them on M2:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    452      0    305      0     38      0     22      0
    EOL                  0      0   1295      0    347      0    227      0     27      0      9      0      0
    Metal Spacing       42      0    697      0   2494      0    755      0    205      0     57      0     20
    Recheck             22      0   4494      0   3067      0    833      0    215      0    102      0     15
    Short                0      3   2845    117    919     44    706     58    191     21    135     13     18
    eolKeepOut           0      0   7164      0   1191      0   1237      0    126      0     27      0      0

The second iteration had reached half of the design after 46 minutes,
with 22,641 violations at its last progress line, when it was stopped to
free the machine for the global-route trial under What follows. A route of this
length does not fit in one run. The global router plans M2 at 40% of
a capacity derated by only 28%, while M2 also carries the cells' pin
access between the followpin rails.

ECO on the global routes
------------------------

`make eco` was tried on the base run's global-route database with
global-route parasitics in place of extracted ones and without the
detailed reroute. Hold repair took the worst hold slack from -73.8 ps to
-28.8 ps (753 endpoints at the start) and stopped with some scan inputs
open (RSZ-0064). 1,766 cells were new, resized or moved and 2,807 nets lost
their wires for rerouting. Setup went from -3.3 ps to -22.3 ps. The scan
inputs left over sit behind the long clock leaves above, whose wire
delays of up to 111 ps at the capture flop hold repair has to match.

Own checks on the global-route database
---------------------------------------

======================  ====================================================  ========
check                   result (base run, 5_1_grt.odb)                        limit
======================  ====================================================  ========
cg-share                97.85% of flops behind clock gates                    92%
vt-share                5.48% of cells SLVT                                   28%
utilisation             56.16% of the L-shaped core (30,599 um2)              70%
scan-shift              16 chains, 12,520 flops, every bit through            pass
xcheck                  0 unknown samples of 5 control outputs, minimum       pass
                        reset
mbist-netlist           clean run passes, stuck cell in u_ts2 found           pass
power-ratios            idle 11.88%, two-chain 59.54% of 16.6 mW at full      15%, 60%
                        load (typical corner, placement parasitics)
======================  ====================================================  ========

`make selftest` showed each of these checks, the loop latency and the
floorplan check failing on a faulty copy of the same database, for the
expected reason (9 of 9, 7 minutes). It now takes the database that the
checks last ran on; with the placed one as a fixed default, its power case
had looked for activity that only the global-route database had.

`signoff run --early` on the same database, with the chains stitched,
passed lock, placement (taps), sdc (30 items), constrained (26) and
exceptions (3) in every mode and corner.

What follows
------------

- Lower M2's share of the routing before any detailed route. A trial that
  set the global router's adjustment to 0.5 on M2 to M7, halving every
  layer, did not converge on either placement (about 4,700 congested cells
  and 10,000 to 26,000 tracks of overflow after 10 to 15 congestion
  iterations), so M2 demand has to come down through placement density and
  pin access rather than through a uniform derating.
- Move the freeze placement's overflow out of the u_ts3 pin channel.
- Leaf clusters of small gates: a smaller cluster diameter, or the
  inferred gates of the working store merged, so that no leaf drives
  flops 50 um away.
- Route the frozen RTL, run the ECO on its detailed routes, then the
  whole `signoff` run.

Surviving mutants
-----------------

signoff's mutant check leaves three survivors at 1747ade (28 of 30 and 19
of 20 caught). A fourth, which inverted the ring's response event, is
caught since the ring run refuses an access whose last byte meets a core
reset. For the three, a scratch copy of the bench logged every change of
every output port, ring bytes included, and the traces of the mutated RTL
equal those of the unmutated RTL in all 12 runs.

- `g_lane[3].u_lane.best_capture` stuck at 1 loads the best score on every
  lane clock. The score is read only one cycle after its normal load, from
  the same inputs, so the value read is the same.
- `ring_reset_req` not set by the ring reset would only matter if the core
  had not yet executed an access that the ring issued just before its
  reset. At the specification's core clock the core executes within about
  5 cycles, long before the request could arrive. 400 random trials of
  ring and core resets around a write also gave equal traces.
- `copy_next`'s term stuck at 1 opens the transform's clock gate more
  often. Every flop behind it has its own enable, so only clock power
  changes, which no port shows.
