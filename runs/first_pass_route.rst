First whole sign-off run (pass1)
================================

Variant pass1 is the freeze run's netlist (RTL c411862, the netlist of the
frozen 1747ade) as the route's first part left it: the freeze clock tree
and global routes of flow 8a9483c, the router's first two iterations
(3,859 violations, route_freeze.rst), then fill, the flow's finishing
stage and GDS. It has no ECO: hold and setup stand as the route left them.
It was assembled by hand from a copy of the saved route database with the
ORFS steps do-5_3_fillcell, do-5_route, do-finish and do-gds at 3 threads
(fill 26 s, final report 6 min 42 s, GDS merge 24 s). The whole `signoff`
run was made at flow commit f834d15 (`signoff run signoff/cckd.toml -D
variant=pass1 -j 3`), beside a detailed route at 12 threads, and took
98 minutes. The excerpt of its report is signoff_pass1_c411862.txt.

Verdict and checks
------------------

SIGNOFF FAIL, 19 checks passed. Passed: lock, design, bench, coverage
(99.70% of lines, 99.15% of branches), mutants (28 of 30, 19 of 20),
gatesim (24 items), size, equiv (6 items), structure, placement, macros,
grid, power, corners, parasitics, sdc (30), constrained (26), exceptions
(3), goals. Not applicable: frozen, antenna (the kit has no antenna
rules), rebuilt, levels, faults. Failed:

==========  ==============================================================  ==========================================
check       figure                                                          cause
==========  ==============================================================  ==========================================
slack       setup -29.3 ps at SS in func and mbist (47 and 51 endpoints);   no ECO on this database
            hold -73.7, -78.8, -84.3 ps at SS, TT, FF (88, 163, 315
            endpoints, worst u_in.spare_valid to u_in.head[22]); output
            hold -3.6 ps at scan_out[11] at FF
clocks      port registers 180, 151, 135 ps from the mean arrival at SS,    port registers on gated branches of
            TT, FF (limit 50 ps; 89 of 226, worst u_in.spare[22] at 764     different depth; long leaves of small
            ps against 584); clock-pin slew 198.7 ps at TT (limit 60 ps)    register gates
            on 33 of 12,528 pins, worst u_dft.store[1][398]
electrical  slew over 320 ps at SS on 59 pins, worst                        long scan data nets; scan ports are
            u_isi.g_chain[3].slice[111]/SI at 396 ps; 10 of 16 scan_out     stitched after the flow's port
            ports meet logic with no buffer                                 buffering
routing     2,919 router violations: M2 end-of-line keep-out 906, M2        the unfinished detailed route
            end-of-line 194, V3 cut spacing 97, M4 keep-out 229 and more
lvs         121 shorts, VDD and VSS to signal nets among them               the unfinished detailed route
drc         151 markers on 85 of 425 windows: M4 bends 46, M4 spacing 42    at the router's violations
            and 42, M5 spacing 4, V3 to V6 spacing 16
ir          drop 4.86% on VDD and 5.64% on VSS (limit 2.4%), worst at the   see below
            supply point of u_yb.u_ram (51.34, 16.08)
rtl         7,980 of 12,688 registers' next states differ from the RTL;     not found yet, see below
            189 registers of the RTL and 26 of the netlist unpaired
crossings   79 crossings unlisted in every mode                             entries named no register; corrected
record      runs/signoff.csv has no row                                     no run was made with --record yet
==========  ==============================================================  ==========================================

Figures of the run: 70,666 synthesised cells, 74,269 placed, 11,223 um2
of cells, 540,403 um of wire and 820,333 vias, power 54.1 mW in the
workload of which 41.2 mW is the macros' (their Liberty placeholder
tables), clock 3.75 mW, leakage 1.27 mW.

Crossings. The entries named the handshake signals by their port-like
names (hs_req_toggle and the rest), which match no register of the flat
netlist, so all 79 crossings stood unlisted. The entries now name the
source registers (u_ring.hs_req_toggle, u_regs.hs_resp_toggle,
u_regs.core_reset_req, u_ring.ring_reset_req and the two returned
acknowledges for the synchronisers; u_ring.rx_header, u_ring.rx_data,
u_regs.hs_resp_data and u_regs.hs_resp_status as qualified data). With
them `signoff run --only crossings -D variant=pass1` passed 10 of 10
items (signoff_crossings_pass1.txt).

IR drop. The worst node is the macro u_yb.u_ram's own supply point: its
whole current (the largest source in the analysis, 5.74 mA) enters the
grid at one node, 34 mV below the supply. The next are u_ts0.u_ram
(27 mV) and standard cells by the south edge west of u_yb (46.0, 2.4 um,
24.5 mV, 3.5%). The macros' current comes from their Liberty placeholder
tables (41.2 of 54.1 mW), since they have no power views. The grid needs
more straps or vias at the macros and along the south edge; that is a
change from the floorplan on and is open.

RTL comparison. equiv (final netlist against synthesis) passed 6 of 6 and
gatesim, the bench on the final netlist, 24 of 24, but rtl (final netlist
against the RTL) pairs 189 registers of the RTL (among them u_in.count)
and 26 of the netlist (_126611_ to _126636_, u_dft.row_index,
u_fetch.row_capture) with no partner, and 7,980 registers' next states
then differ. The cause has not been found; until it is, the netlist is not
shown equal to the RTL.

Own checks on pass1
-------------------

Each was run with VARIANT=pass1 on 6_final.odb (power with 6_final.spef),
except loop-latency, which simulates the RTL:

==================  ==================================================================  =========
check               result                                                              limit
==================  ==================================================================  =========
scan-shift          16 chains, 12,520 flops, 4,024 bits compared, lengths 825 or 826    pass
                    and 133 (ring_clk chain)
xcheck              0 unknown samples of 5 control outputs after a minimum reset        pass
mbist-netlist       clean run passes; stuck cell in u_ts2 found (fail flags 040)        pass
cg-share            97.85% of flops behind clock gates                                  92%
vt-share            5.60% of cells SLVT                                                 28%
utilisation         55.80% of the L-shaped core                                         70%
power-ratios        idle 11.64%, two-chain 59.40% of 17.28 mW (standard cells,          15%, 60%
                    typical corner, extracted parasitics)                               (idle 10%
                                                                                        budget)
loop-latency        9 cycles from decision to first corrected bin                       11
==================  ==================================================================  =========

ECO on the routed database
--------------------------

The ECO (flow/scripts/eco.tcl) ran on the freeze route for the first time
and met four tool traps on a routed database, each now handled:

- With `global_route -start_incremental` before repair, setup repair
  stopped at once with RSZ-0074 (a tree from global routes reaching 1 of
  23 pins): a routed database holds no global routes, and moves that
  rebuild a routed net's tree from them fail. Without it, the same move
  (buffer removal) crashed in makeBufferedNetGroute. A full global route
  first routed no net, since every net had wires. Setup is now repaired by
  sizing, threshold swaps and pin swaps alone (-skip_buffering
  -skip_buffer_removal -skip_gate_cloning); hold buffers are routed by the
  global router's incremental mode.
- With that, the ECO found setup -29.28 ps and hold -84.30 ps (fast
  corner) with parasitics extracted from the route, sized 7 cells (3 up,
  4 threshold swaps), inserted hold buffers (178 in the last pass, RSZ-0064:
  not all hold within the margin), and left 1,196 cells new, resized or
  moved and 2,142 nets to route again.
- Its detailed route then found 2,566,204 violations in the pass over
  every tile and stopped with DRT-0206 (2,093 nets broken). The broken
  nets were untouched ones. Reproduced on the flow's gcd example: loading
  the routed database, extracting parasitics and then routing in the same
  openroad run gives 'pin not visited' and DRT-0206 with no other change, while
  the same route without the extraction ends clean. Extraction reorders
  the nets' wires in memory. The parasitics before the ECO now come from an
  openroad run of their own (eco_extract.tcl), and those after it are extracted
  only once the database is written. On gcd the whole sequence (39 hold
  buffers, legalisation, 231 nets rerouted) then routed to no violation.
- The router's own schedule, continuing a saved route, starts again with
  three incremental passes over every tile (about 50 minutes each here).
  drt_steps.tcl runs one such pass and then search and repair on the
  tiles with violations only, within a step limit and a time budget, for
  the ECO and for `make route-resume`.

The ECO with these changes was started on the freeze route; its result is
not part of this record.
