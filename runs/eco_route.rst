Routed ECO of release 1.2: the held route
==========================================

Third attempt at routing the 47 nets of the cut-flag ECO on pass9's
cached database (make eco-route VARIANT=pass9, eco/scripts/eco_route_held.tcl,
8 threads), after the net-only route with obstructions and the plain
incremental route (runs/eco_function.rst). All figures below are from
runs on this machine on 2026-12-24; the commit that holds the scripts is
named in the README.

Why the router reroutes what it was not asked to
------------------------------------------------

On a routed block, detailed_route's first pass opens every tile and
reroutes the nets in it, whatever the ECO touched: the plain incremental
route of the 47 nets took 39 min 34 s and 27.9 GB for that pass, as long as
the block's own first pass, and ended with 2,382 violations spread over
the block (845 M1 and 1,311 M2 metal spacing). Wire type FIXED does not
stop it. The markers of that pass were not traced to single shapes, so
why the reroute of untouched nets breaks M1 and M2 spacing is still not
known. The 43 markers that drt::check_drc reads on an untouched routed
database have a separate cause, the check's tile seams
(runs/route_readback.rst).

The held route does not depend on either: the router never sees the
untouched nets as nets.

Method
------

Three sessions, each on its own (ECO_ROUTE_STEP):

1. def: the edited database (7_1_eco_placed.odb) is written as DEF with
   the 47 nets' wires removed.
2. route: a scratch database is read from that DEF. Each of the other
   74,320 routed nets becomes a special net whose wiring is its own
   shapes, 1,361,452 special boxes made from the wire's segments, patches
   and vias, shape for shape. The router keeps special wiring as fixed
   shapes of its net and never rips it up. Global route with the flow's
   layers and adjustments, then detailed_route with the flow's arguments,
   on the 47 nets only. The routes are read back from the router's DEF,
   path by path.
3. splice: the routes are written into the edited database with a wire
   encoder (the same steps as a DEF reader). No other net's wire is
   opened.

Pin access of the new cells
---------------------------

The first route on the placement of runs/eco_function.rst stopped at 2
shorts after 35 iterations, both at `eco_cut_cell_7` (AO221x1), which the
placer had put where six other nets run M2 wires across all of its pins'
tracks; two of those nets are held. eco_function.tcl now checks each new
cell after placement: every signal pin needs 2 M2 tracks that cross it on
which no held net's M2 shape lies within 72 nm of the pin's centre. A cell
that misses is put back at its target with a locked copy of itself over
the site it left, and placed again. On pass9 three cells missed
(`eco_cut_cell_7`, `_10`, `_11`) and all found sites in one round; the
largest move from a target fell from 17.6 to 13.2 um, and 36 fillers are
out under new cells (32 before).

The corner rule
---------------

With that placement the router finished with 0 markers in 204 s. The
splice, the eco-vt stage and the finishing stages ran, and a first
sign-off of drc, frozen, goals, routing and equiv on the result found one
DRC marker: M3.S.6, corner-to-corner spacing below 20 nm, at (94.09,
91.63) um. It lies between the M3 enclosure of a VIA34 of
`eco_cut_net_4` (94.104 to 94.122, 91.627 to 91.661 um) and that of a
VIA23 of the held net `_017721_` (94.068 to 94.086, 91.597 to 91.625 um):
18 nm across and 2 nm up, 18.1 nm apart.

The technology LEF has the rule for M3 (LEF58_CORNERSPACING, 0.02 um),
so the router knows it, but it does not hold it against special wiring.
eco_route_held.tcl therefore measures every ECO shape on M1, M2 and M3
against the held shapes after the route: two shapes of different nets
whose projections are apart on both axes, unless a touching shape of
either net runs alongside the other (the deck merges a net's shapes, and
such a pair is a spacing pair). For each pair the 21 nm square at the held
corner that faces the ECO shape becomes a routing obstruction and the
route runs again in a new session.

- Obstructions made in the session that had routed did not move the
  route: a second and third detailed_route gave the same shapes, with
  obstructions over them. In a new session they do.
- The first form of the check took the deck's straight-line measure
  (under 20 nm) and had no test for a touching shape. It found 17 pairs
  after the first route and 10 after the second; the third route could
  not keep away from 2 of the M2 obstructions, which lay at pin access
  points (5 markers, shorts with the obstructions). Most of those pairs
  had a shape of the same net alongside. With the test, the first route
  had 2 pairs, the marker that sign-off's DRC found, and the second route
  none (2 obstructions, 0 router markers).
- Sign-off's routing check on that result (the full run on d75f95f's
  scripts, build/signoff-pass9-eco) read 3 further Corner_Spacing markers
  on M3, each 18 nm across and 14 to 20 nm up, which the deck's straight
  measure passes (22.8 nm and more). The router flags a corner when both
  gaps are at most 20 nm, so the check now takes that measure, which holds
  the deck's too.
- With that measure the first route had 25 pairs, several of them on M2
  at pin access points, where an obstruction had given shorts before. A
  pair on M1 or M2 now releases the held net instead: it is routed with
  the ECO's nets in the next attempt. On pass9 (e6eded9's scripts, 6
  threads) the attempts read 25, 14, 1 and 0 pairs, all with 0 router
  markers, in 5 to 6 minutes each; 35 obstructions on M3 and 1 released
  net (`net6836`), so 56 nets were routed.

Nets that fed a swept gate
--------------------------

The same routing check read 10 Min_Area markers on M1, on 8 nets near the
new cells that the ECO had not routed: each had fed one of the 9 swept
gates and kept its wire to that gate's pin, whose VIA12 landing was left
as a lone M1 shape. eco_function.tcl now lists the nets that lose a pin
to the sweep for the route as well: 55 nets on pass9 (20 new, 27 that
gained or lost a pin at the edit, 8 that lost one to the sweep).

The goal of 47 nets rerouted
----------------------------

The ECO configuration's goal, `nets_rerouted` at most 47, was set from the
edit's count of nets to route before any routed run. That count left out
the 9 nets that the sweep deletes, which sign-off's figure counts (the
first full run read 56: the 47 and the 9), and the 8 nets above. With the
sweep the figure is 64 at the least; without it, 49, since the two nets
that lose the moved endpoints must lose their wires to them. The goal
cannot be met by this patch, and stays as set: the miss is a finding of
the ECO, and the sign-off of the ECO fails on it.

Result on pass9
---------------

pass9-eco: `make eco-function`, `eco-route`, `eco-finish` and `eco-signoff`
on pass9's cached database with e6eded9's scripts (route at 6 threads,
sign-off at 4), 2026-12-24.

- Route: 55 ECO nets and 1 released net, 4 attempts (25, 14, 1 and 0
  corner pairs, 0 router markers each), 35 obstructions on M3.
- eco-vt: worst setup before it -23.23 ps with its own extraction, on the
  reset path from `u_rst_core.sync` to `dec_valid` through net
  `_023515_`, which gained the new gates' loads; 7 cells one threshold
  voltage faster, after it +14.29 ps; hold +4.50 ps before and after.
- Sign-off of cckd_eco.toml (excerpt runs/signoff_pass9eco_e6eded9.txt):
  28 checks passed, `frozen` 7 of 7 (cells added 20, removed 9, resized
  7, moved 0), `routing` 0 markers, `drc` on 85 of 425 windows and `lvs`
  clean, `equiv` and `rtl` against the patched RTL, `slack` +14.3 ps setup
  and +4.5 ps hold. It fails on the goal `nets_rerouted` (65, at most 47)
  and on `record` (the run was not `--record`).
- The flag's input path at each corner: runs/eco_paths_pass9eco.txt.
- Own checks on pass9-eco: scan shift through 16 chains of 12,522 flops,
  xcheck, MBIST with its fault, clock-gated share 97.85%, SLVT share
  12.32%, utilisation 55.84%, idle and two-chain power 9.17% and 57.95%,
  loop latency 9 cycles: all passed (build/signoff-pass9-eco-own).
- Picture: runs/cckd_routed_pass9eco.png.

Not done
--------

- The clean-checkout release run of 1.2 and the further DRC draws on the
  ECO.
- The route ran at 6 threads here (8 in the earlier attempts) and has
  not run at make signoff's 12.
