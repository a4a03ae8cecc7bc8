The router's markers on read-back
=================================

The routed ECO with cells (ECO_ROUTE=1) was held back by a reading of the
router's own check (drt::check_drc): 43 markers in a 60 um square of a
routed database that the router had finished with none. We traced those
markers on pass9's cached databases. They are made by the check itself and
are not on the routes, so they do not explain the 2,219 markers of
pass8e's ECO route.

Cause
-----

The check cuts the block into tiles of 7 global-routing cells (3.99 um)
and runs one checker a tile over the tile widened by 4 um. A wire segment
that ends just outside a widened tile is left out of that checker, while
the vias at its ends, whose boxes are wider, are taken in. The checker then
sees a gap of 2 to 32 nm between two via enclosures of one net and reports
it as spacing, end-of-line and end-of-line keep-out markers. The check
keeps such a marker although it lies outside the checker's own tile.

- The segments are in the database. On net _014337_ the M2 segment from
  (84.681, 67.851) to (84.717, 67.851) joins a VIA12 and a VIA23, and the
  marker (84.695 to 84.703, 67.842 to 67.860 um, M2) is the part of that
  segment between the two enclosures.
- A marker appears only when the window takes in the tile whose widened
  edge cuts the net. The window 84.5 64.0 84.9 68.0 um gives 4 markers on
  _014337_, the window 84.5 65.0 84.9 68.0 um none. On rd_ts1[49] the
  window reaching to x = 56 um gives 4 markers, every smaller one none.
- Over the whole block, 688 of the 693 markers lie within 40 nm of a tile
  seam, and the other 5 within 100 nm (about 4% would by chance).
- The check is repeatable: 1 and 8 threads give the same markers.

Probes
------

All on pass9's cached databases, copied to build/flow/results/asap7/cckd/probe.

=================================  ===============================  =======
database                           window (um)                      markers
=================================  ===============================  =======
5_1_grt.odb                        40 40 100 100                    0
5_2_route.odb                      40 40 100 100                    43
5_3_fillcell.odb                   40 40 100 100                    43
6_final.odb                        40 40 100 100                    43
5_2_route.odb                      the block                        693
5_2_route.odb                      84.5 64.0 84.9 68.0              4
5_2_route.odb                      84.5 65.0 84.9 68.0              0
5_2_route.odb                      51.80 45.70 56.00 45.76          4
5_2_route.odb                      51.80 45.70 51.90 45.76          0
=================================  ===============================  =======

The 43 markers are the same in the routed, the filled and the final
database, so fill cells play no part. Of the block's 693 markers, 654 are
on one net: 295 end-of-line keep-out on M2 and 127 on M3, 76 metal spacing
on M2 and 37 on M3, the rest on M4 to M6. The check of the whole block
took 3 min 53 s and 42.5 GB; a window of 60 um took 37 s and 11.5 GB, a
window of a few um 8 s and 1 GB.

Settings
--------

The ECO session gives the router what the flow's detailed route had. The
flow ran `detailed_route -droute_end_iter 64 -verbose 1
-drc_report_iter_step 5` with no process node, seed, via-in-pin layers or
PDN repair layer, and no unidirectional layer. The routing layers (M2 to
M7, clock M4 to M7) are stored in the database and read back unchanged in
every stage. eco.tcl's incremental global route does not apply the flow's
layer adjustments (grt_prepare.tcl), which changes only the global routes
of the ECO's nets.

What pass8e's route saw is of another kind: 838 metal spacing markers on
M1 and 1,323 on M2 after its first pass, against end-of-line markers on M2
to M5 here. Their cause was not found.

Consequences
------------

- eco_hold_resize.tcl judges a resize by the check in a window of 3 um
  around the cell, before and after. A cell moved by one site moves the
  window across a seam, which explains pass8r's 4 markers against 0. A
  before-and-after count in the same window is sound; counts in different
  windows are not.
- A check of the whole block needs 42.5 GB here and must not run on this
  machine.

Net-only route
--------------

eco/scripts/eco_route_nets.tcl sets every other net aside for the route:
its wire is detached and its guides kept, its shapes within 10 um of the
ECO nets' pins become obstructions, and the net is marked special. On a
trial on 6_final.odb (eco_trial.tcl: 70 BUFx2 ahead of sinks in u_regs,
u_in and lane 3, one DFFHQNx1 on a register clock, 141 nets) it did not
finish:

- 690,114 obstructions were made in 35 s, since the clock leaf net and the
  port nets span far.
- The detailed route ran every iteration over the whole block, 115, 22 and
  13 markers after the first three and 10 M2 shorts after the last, in
  30 min and 26.7 GB.
- It then crashed writing pin access points back to the database
  (odb::dbITerm::setAccessPoint from Writer::updateDbAccessPoints), so no
  database was written, and the wire comparison was not run.

Not checked
-----------

- The cause of pass8e's M1 and M2 markers, which needs its report or a
  pass of the router over a window.
- Whether the router, rather than the check, reads any marker on its own
  routes after read-back.
- The check's source was read at the public repository's head, not at
  the installed build; the installed behaviour was measured only.
- No report of this kind was found among the router's known issues.
