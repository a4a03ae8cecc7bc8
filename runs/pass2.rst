Second pass (pass2), through global routing
===========================================

Variant pass2 is the frozen RTL (1747ade) synthesised again and taken
through the flow of 9bc155b on a new machine, from committed files only,
at 12 threads. It is the first run with three changes that pass1's
sign-off run asked for. Its detailed route (DETAILED_ROUTE_END_ITERATION
= 1, 12 threads) was started on the global routes below; its result is
not part of this record, and pass1 stays the latest whole sign-off run.

Changes from pass1's flow
-------------------------

==========================================  ==========================================  =================================
pass1 report line                           change (9bc155b)                            seen on pass2
==========================================  ==========================================  =================================
electrical: 10 of 16 scan_out ports meet    scan_stitch.tcl places a BUFx4 at each      16 port buffers added; the
their chain's last flop with no buffer      scan_out port without a buffer              floorplan check traces all 16
                                                                                        chains through them
electrical: slew 396 ps at scan data pins   SLEW_MARGIN = 20: repair_design after       repair_design found 73 slew
(limit 320 ps) after routing                placement and after global routing aims     misses at 80% after global
                                            at 80% of the limit                         routing and mended them
ir: 4.86% (VDD) and 5.64% (VSS) at          an M8 pair about y = 10 um, south of the    not measured before the route
u_yb.u_ram's supply point, 3.5% at the      first 25 um bump line (23 um up); M5        is finished (the workload runs
south edge                                  straps over the memory macros at 2.7 um,    on the final netlist)
                                            as over the codeword macros
==========================================  ==========================================  =================================

Stages
------

====================  =======================================================================  ==========
stage                 figures                                                                  time
====================  =======================================================================  ==========
synthesis             70,675 cells, 15,338 um2, as the freeze run                              5 min
floorplan, placement  16 chains of 825 or 826 flops and 133 (ring_clk), 335 joints between      12 min
                      leaf groups; 53.5% of the L-shaped core at placement (check_floorplan)
clock tree            375 tree buffers moved to their sinks; hold repaired from -203.5 ps      5 min
                      (u_isi.spectrum_row) to +10.0 ps with 2,335 buffers (+1.0% area);
                      setup +1.4 ps
global route          overflow 0; M2 43.8% of its derated capacity, M3 33.3%, M7 2.4%;         16 min
                      683,245 um of wire; after setup repair -13.9 ps (TNS -255.8 ps),
                      hold -96.2 ps, global-route parasitics
====================  =======================================================================  ==========

`signoff run signoff/cckd.toml --early` on pass2's detailed placement
passed lock, placement, sdc (30), constrained (26) and exceptions (3).
`make ci-checks VARIANT=pass2` passed (constraints and floorplan).

Hold after global routing is as far off as on the freeze run (-101.9 ps);
the flow leaves it to the ECO on the routed database.

The rtl check on the synthesised netlist
----------------------------------------

pass1 failed rtl with 7,980 of 12,688 registers differing from the RTL.
To tell synthesis from layout, pass2's synthesised database (1_synth.odb)
was given to `signoff run --only rtl` as the final netlist (variant
rtlprobe). It fails the same way: 7,999 of 12,692 registers' next states
unmatched, 217 registers of the RTL and 54 of the netlist unpaired, 3
differing (u_fetch.bus_offset[0] and [1], u_fetch.read_rank_q[0]) and 7
undecided. The layout is therefore not the cause.

The unpaired registers carry the same names on both sides (u_in.count[1][0]
to [3][3], u_dft.bank_mask, bank_shift, row_index and slot_full), and they
lie in always_ff blocks that load several registers under one enable. The
netlist also has a flop named u_fetch.read_rank_q[2], a bit that the 2-bit
register does not have: the synthesis script names each flop after a wire
of its output (splitnets, then rename -wire), and where the front end gives
several registers one flop cell, that wire can be the wrong one.

A second probe (variant rtlnoname) was synthesised from the same RTL with
a copy of the synthesis script that leaves out only `rename -wire` (71,440
cells, 15,444 um2), and its 1_synth.odb was judged the same way. rtl then
passed every item but the pending row's: 39,433 compare points, of which 5
rest on 20,000 random cycles and not on a proof, so the check asked for
the cckd:rtl row to go. The RTL and the synthesised logic agree; the flop
names that the synthesis script gives are wrong in places. The renaming
stays until a correct one replaces it, since the scan exclusions, the loop
report and the crossing entries find flops by their RTL names; a routed
netlist with correct names needs a new synthesis and layout, which are
open.
