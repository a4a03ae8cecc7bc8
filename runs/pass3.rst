Third pass (pass3): corrected flop names, clock tree and hold work
==================================================================

Variant pass3 is the frozen RTL (1747ade) synthesised again and taken
through the flow of commit 292948c from committed files, at 12 to 15
threads. It is the first layout whose synthesised netlist passes the rtl
check, and the first with the clock and hold steps that pass1's sign-off
run asked for.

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
detailed route        router iterations 0 and 1: 28,525 and 4,170 violations (M3 spacing       47 min
                      913, M2 end-of-line keep-out 885, M2 recheck 406); 513,910 um of wire,
                      829,455 vias
====================  =======================================================================  ==========

The gate-level checks were run on pass3's global-route database
(GATESIM_ODB=5_1_grt.odb) while the route ran: scan-shift passed (16
chains, 12,520 flops, 4,024 bits compared), xcheck passed (0 unknown
samples of 5 control outputs) and mbist-netlist passed and found the
stuck cell in u_ts2 (fail flags 040).
