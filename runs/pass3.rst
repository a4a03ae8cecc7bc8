Third pass (pass3): corrected flop names, clock tree and hold work
==================================================================

Variant pass3 is the frozen RTL (1747ade) synthesised again and taken
through the flow of commit 292948c from committed files, at 12 to 15
threads. It is the first layout whose netlist passes the rtl check, and
the first with the clock and hold steps that pass1's sign-off run asked
for. Its whole `signoff` run, made with --record at commit 9fee678, is
the project's recorded run (runs/signoff.csv); the excerpt of its report
is signoff_pass3_9fee678.txt.

Changes from pass2's flow
-------------------------

==========================================  ==========================================  =================================
report line                                 change                                      seen on pass3
==========================================  ==========================================  =================================
rtl (pass1, and pass2's synthesised         synthesis without FSM extraction            `signoff run --only rtl` with
netlist alone): 7,999 of 12,692 registers   (SYNTH_ARGS -nofsm, 4b869a8): the fsm       1_synth.odb as the final netlist
unmatched; a flop u_fetch.read_rank_q[2]    pass recoded small state registers          (variant rtlp3) passed: 38,907
of a 2-bit register                         (u_fetch.read_rank_q, u_in.count,           compare points, 5 of them on
                                            u_dft.row_index and others) and kept        random cycles; only the pending
                                            their names for bits of another meaning,    row for rtl was then reported,
                                            so the renamed flops paired with the        and it was removed
                                            wrong RTL bits
clocks: port registers 180 ps from the      port_clock.tcl after the tree (4efaea2):    228 port registers of clk went
mean clock arrival (limit 50 ps)            port registers more than 25 ps from the     from -106.1/+62.7 ps to
                                            mean at the slow corner move one tree       -24.5/+22.9 ps of the mean at
                                            level up (late) or get a BUFx2 on their     the slow corner, and to
                                            clock pin (early), in up to six rounds      -24.3/+20.5 ps at the fast one
                                                                                        (placement parasitics); ring_clk's
                                                                                        32 were within -5.7/+10.6 ps
clocks: 33 clock pins over 60 ps at the     clock_leaves.tcl cuts leaves whose          43 leaf copies; worst clock pin
typical corner (worst 198.7 ps)             registers span over 40 um and gives the     129.8 ps before and 40.4 ps
                                            far half a copy of the leaf buffer;         after at the slow corner
                                            clock_slew.tcl gives nets still over 50     (placement parasitics), with one
                                            ps at the slow corner a larger gate or      net mended before the balance
                                            buffer or a copy among far registers        and three after it
hold: repair after the tree stopped with    hold_insert.tcl after setup repair on the   1,096 cells in five rounds; hold
RSZ-0064 at -98 ps; at global routing 361   global routes (292948c): a delay cell on    +10.0 ps (the margin) at both
endpoints missed hold at the fast corner,   each missing endpoint's pin where setup     corners, setup -3.5 ps as before
worst -126.5 ps at u_in.g_chain[1].         slack allows, by the miss (HB4xp67,         it
store[1][247]/SI, mostly scan data pins     HB2xp67, BUFx2), legalised and routed
between gated branches ~150 ps apart        globally, measured again
==========================================  ==========================================  =================================

Stages
------

====================  =======================================================================  ==========
stage                 figures                                                                  time
====================  =======================================================================  ==========
synthesis             71,274 cells, 15,417 um2                                                 2 min
floorplan, placement  16 chains of 825 or 826 flops and 133 (ring_clk), 334 joints between      8 min
                      leaf groups
clock tree            387 tree buffers moved to their sinks, 43 leaf copies; hold repair       4 min
                      stopped with RSZ-0064 at -98.3 ps (u_in.g_chain[2].store[0][4]/SI)
global route          overflow 0 (first route); after setup repair -3.5 ps (TNS -4.5 ps);      8.5 min
                      hold +10.0 ps after 1,096 delay cells
detailed route        router iterations 0 and 1 (DETAILED_ROUTE_END_ITERATION = 1, 15           47 min
                      threads): 28,525 and 4,170 violations (M3 spacing 913, M2 end-of-line
                      keep-out 885, M2 recheck 406)
route continued       make route-resume, budget 55 min: a pass over every tile (5,744          42 min
                      violations, 18 min), then one search-and-repair step (347, 21 min);
                      the next step would have overrun the budget
finishing             fill, final report, GDS (do-5_3_fillcell do-5_route do-finish do-gds),   10 min
                      no ECO
sign-off              `signoff run signoff/cckd.toml -D variant=pass3 --record -j 12`          23 min
====================  =======================================================================  ==========

The gate-level checks were run on pass3's global-route database
(GATESIM_ODB=5_1_grt.odb) while the route ran: scan-shift passed (16
chains, 12,520 flops, 4,024 bits compared), xcheck passed (0 unknown
samples of 5 control outputs) and mbist-netlist passed and found the
stuck cell in u_ts2 (fail flags 040).

Sign-off (recorded run)
-----------------------

SIGNOFF FAIL, 21 checks passed: lock, design, bench, coverage (99.70% of
lines, 99.15% of branches), mutants (93.3%, control 100%), gatesim (24),
size, equiv (6), rtl (7 of 7: 38,907 compare points, 5 on random
cycles), structure, crossings (10), placement, macros, grid, power,
corners, parasitics, sdc (30), constrained (26), exceptions (3), goals.
Not applicable: frozen, antenna, rebuilt, levels, faults. Open (failing
with a pending row): routing, ir, drc, lvs, slack, clocks, electrical.
Failed: record, only because the pending row for record had nothing left
under it (the run wrote runs/signoff.csv); the row is removed.

==========  ==============================================================  ==========================
check       pass3                                                           pass1
==========  ==============================================================  ==========================
rtl         pass (7 of 7)                                                   7,980 of 12,688 registers
                                                                            differ
slack       setup -33.6 ps at SS in func and mbist (24 endpoints, 246 ps    setup -29.3 ps, hold
            in all, u_dft.compute_slot to u_dft.column[53]); hold -0.9 ps   -84.3 ps (FF, 315
            at FF (1 endpoint, a scan data pin)                             endpoints)
clocks      port registers up to 73.9 ps from the mean at SS (22 of 228     180 ps (89 of 226); 33
            over 50), 55.3 ps at TT (9); clock-pin slew 62.1 ps at TT on    pins at up to 198.7 ps
            13 of 12,528 pins
electrical  slew over 320 ps on 59 pins at SS, worst 380.7 ps on the net    59 pins, worst 396 ps
            of test_mode's inverter (INVx1, seven loads)
routing     198 router violations                                           2,919
lvs         11 shorts                                                       121
drc         21 markers on 85 of 425 windows                                 151
ir          3.67% VDD, 4.32% VSS at u_yb.u_ram's supply point (2.4%)        4.86%, 5.64%
==========  ==============================================================  ==========================

Figures of the run: 71,265 synthesised cells, 76,263 placed, 11,402 um2
of cells, 514,112 um of wire and 830,576 vias, power 54.5 mW in the
workload of which 41.2 mW is the macros' (Liberty placeholder tables),
clock 4.02 mW, leakage 1.28 mW; mean clock arrival at SS 655 ps.

Route continued a second time. A copy of pass3's routed database
(variant pass3b) was given a second `make route-resume` (budget 50 min,
14 threads) to lower the 347 router violations. Its pass over every tile
stopped 11 minutes in with DRT-1231 (pin u_isi.g_chain[0].slice[38]/SE
has no access point), on a pin that the first resume had routed. This is
the trap that an ECO's route can meet on a routed block; the remedy known
for it, destroying that net's wires and routing again, is not yet in
drt_steps.tcl. pass3 stays as the first resume left it.

Port registers after routing. The balance after the tree brought all 228
port registers of clk within 25 ps of the mean on placement parasitics;
routed, 22 stand up to 73.9 ps from it at SS. The routed clock wires
(global-route layers and detours) change the leaves unevenly, so the
balance has to be repeated on the global routes, or made with a tighter
band, to hold at sign-off. That is open.

Own checks on pass3
-------------------

Each was run with VARIANT=pass3 on 6_final.odb (power with 6_final.spef),
except loop-latency, which simulates the RTL:

==================  ==================================================================  =========
check               result                                                              limit
==================  ==================================================================  =========
scan-shift          16 chains, 12,520 flops, 4,024 bits compared, lengths 825 or 826    pass
                    and 133 (ring_clk chain)
xcheck              0 unknown samples of 5 control outputs after a minimum reset        pass
mbist-netlist       clean run passes; stuck cell in u_ts2 found (fail flags 040)        pass
cg-share            97.85% of flops behind clock gates                                  92%
vt-share            7.24% of 76,263 cells SLVT                                          28%
utilisation         56.39% of the L-shaped core, nothing in the notch                   70%
power-ratios        idle 12.67% (2.241 mW), two-chain 59.83% (10.583 mW) of 17.69 mW    15%, 60%
                    (standard cells, typical corner, extracted parasitics)              (idle 10%
                                                                                        budget)
loop-latency        9 cycles from decision to first corrected bin                       11
==================  ==================================================================  =========

Idle power rose from 11.64% (pass1) to 12.67%, over our 10% budget. The
cause has not been analysed; the clock tree changed most between the two
runs (leaf copies, port-register clock buffers, larger clock gates), so
it is the first place to look.
