cckd design review
==================

Before design work began, the plan was reviewed independently: the review
had no part in the plan and was given only the requirements and the plan.
It worked concrete cases through it step by step (area and pins against the
floorplan, budgets across boundaries and corners, the clock and power plans
and the design's hazards), recomputed its budgets and reported only
faults that it could show with a failing case. R1 to R15 come from that
review, and R16 to R19 from a second review of the fixed plan. Every finding
held. The fixes are in the plan and the interface specification, and the
RTL and the flow implement them.

R20 was found on the placed netlist by the four-state simulation, with two
smaller faults of the same run (`dec_eof` unknown until the first decision,
`ring_out_valid` still high in the first cycle of a ring reset), whose
fixes are in the plan, section Clocks, resets and modes. The changes made
while building the block (7 lanes, two working-store slots, no saturation
in the ISI subtract, the shift behind the subtract, the 31-cycle hold of
the reset request) had a review of their own, given the requirements, the
interface specification, the plan and the RTL. R21 to R25 hold its result,
one row for each change. The floorplan that moved the codeword macros to
the south edge (runs, routability) was reviewed in the same way, given only
the requirements and that floorplan with its placed and globally routed
database. R26 to R28 hold its findings. R37 and R38 were found after
release 1.1 by a port-level probe of resets in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bins at -12 dBFS peak near 1,400 LSBs, so 8-bit spectra need an LSB of
       8 to 16 bin LSBs. Subtracted at the bin's scale, an 8-bit tail removed
       only 1/8 to 1/16 of an echo at -3 dB, and the energies had the same gap.
     - serious
     - One shift `s` for spectra and tails, latched at `smp_sof`. The tail is
       subtracted as `rot(T) << s`, and energies carry the factor `2^s`. The
       subtract needs no saturation, since `|Y|` is at most 11,585 and
       `|R << s|` at most 16,384, so it cannot overflow 16 bits.
     - echo run, with its strong-echo (echo) and range (sat) cases
   * - R2
     - With one sample buffer per chain and one 64-cycle transform, chain 3
       waited about 200 cycles, and `smp_ready` fell for 150 to 210 cycles in
       every symbol at line rate.
     - serious
     - Two 16-sample banks per chain and a separate working store of two
       slots, into which a closed symbol is copied in 4 cycles.
     - workload and two_chain runs, which fail on any cycle of `smp_ready`
       low at line rate
   * - R3
     - Frame B's `smp_sof`, accepted while frame A's symbol K-2 was in its
       passes, cleared the tail. K-2's later passes went uncorrected, and B's
       first symbol was corrected with A's last tail.
     - serious
     - A first-symbol flag with each spectrum bank and a zero tail while that
       bank runs. Nothing is cleared at the input.
     - b2b run, three frames back to back with every decision against the
       model
   * - R4
     - A two-chain frame with all four chains sent blocked on the first
       chain-2 sample, or lost the `smp_eof` of chain 3. `dec_eof` never came
       and `cof_ready` stayed low.
     - serious
     - Mask latched at `smp_sof`. A symbol closes on the chains in the mask,
       and other chains are dropped with their delimiters still read.
       Sample counters are ungated.
     - two_chain and mix runs (all four chains sent, both chain orders),
       ring and b2b runs (a `FRAME_CFG` write in mid-frame)
   * - R5
     - No gate enable was true in reset, and gated flops missed the
       synchronous reset. The decision FIFO kept a random count and
       `dec_valid` rose with no frame.
     - serious
     - Every gate enable forced high during reset, and resets held for at
       least 4 cycles.
     - xcheck (four-state netlist simulation from unknown flops),
       core_reset and ring_reset runs
   * - R6
     - After one ring write both toggles were 1. A core reset alone made the
       core replay the write (a second MBIST start), and a ring reset alone
       delivered a write of the reset value (chain mask 0) in mid-frame.
     - serious
     - The handshake resets as one unit, with each reset synchronised into
       the other domain and the receiver waiting for both. Core-register
       accesses are refused while the core is in reset.
     - core_reset and ring_reset runs, each reset alone in mid-traffic, and a
       ring access on the third `ring_clk` edge after a ring reset
   * - R7
     - `scan_en` held at 0, 1 and 0 in the three modes left its tree
       untimed, and ICGs with the test enable at 1 left gated registers
       untimed in shift.
     - serious
     - Shift holds only `test_mode`. `scan_en` is a timed input there.
     - sign-off timing in all three modes [sign-off run]
   * - R8
     - The 11-cycle count started at the decision register and left out the
       scoring and the compares, which gave 9 to 12 cycles, and 14 with the
       accumulator drain.
     - serious
     - Count from the last accumulate. The decision register addresses the
       tail macros, the subtract takes the tail straight from the macro
       output, and the first spectrum row is read ahead. This gives 9
       cycles at 7, 8 and 10 lanes.
     - RTL assertion, loop-latency target at 7, 8 and 10 lanes, burst run,
       sign-off timing of the macro output path at SS
   * - R9
     - Idle at 12% of full load, within the idle limit, plus a 5% per-frame
       part put two-chain power at 60.2%, over the 60% limit.
     - serious
     - Idle budgeted at 10% and the per-frame fixed part at 6%, which gives
       59.7%.
     - power-ratios target on the routed netlist with the idle, two_chain
       and workload runs
   * - R10
     - Gating codeword macros 2 and 3 for a two-chain frame would drop words
       2, 3, 6, 7 and so on, since the macros are interleaved by word.
     - minor
     - Only the tail macros and slices follow the mask. Codeword macros are
       read at half their rows.
     - two_chain run, decisions and `sram_two`
   * - R11
     - At 7 lanes word `7p + l` lies in macro `(3p + l) mod 4`. Binding each
       lane to one macro needed 16 passes (1,024 cycles).
     - minor
     - Four common read buses with a 4:1 select in each lane, and a read
       schedule for each LANES value with at most 3 readers a macro.
     - workload run at 7 lanes, loop-latency target at 8 and 10 lanes with
       every decision against the model, reader-count assertion
   * - R12
     - Full load makes about 1.8 macro accesses a cycle, and the handshake
       moves one item in about 30 cycles. A counter in the ring domain
       could not keep count.
     - minor
     - Counter in `clk`, read as a snapshot on a ring request.
     - workload run, `ACCESS_COUNT` against the model's count
   * - R13
     - A full decision FIFO holds the next pass, and the 11-cycle assertion
       then fired.
     - minor
     - Assertion qualified on room in the FIFO. FIFO of 4 with the stall
       rule of the interface specification, section Decisions.
     - stalls run, `dec_ready` held low for at least 5 symbol periods
   * - R14
     - MBIST started over the ring during a coefficient load lost writes,
       and in mid-frame the passes read March data.
     - minor
     - MBIST starts only when idle, both readies are low while it runs, and a
       status bit asks for a reload.
     - ring run (start refused during a load and a frame), mbist-netlist
       target (MBIST passing, and finding a planted fault)
   * - R15
     - The ungated flops (ring domain, port stages, handshake, synchronisers)
       came to 660 to 780 of about 8,700, a share of 90.8 to 92.6% against
       92%.
     - minor
     - A gate on `ring_clk` enabled by ring traffic, and port data registers
       gated by their valid.
     - cg-share target on the final netlist
   * - R16
     - A core reset in mid-symbol, with the source still sending, made the
       rest of that symbol count as the start of the next one. Every later
       symbol and frame was misaligned.
     - serious
     - After a core reset, samples are dropped until one with `smp_sof`.
     - core_reset run, a core reset in mid-symbol with the source going on,
       and the next frame against the model
   * - R17
     - With `smp_eof` on the frame's last sample only, that sample could
       belong to a dropped chain. The symbol closed on the chains in the mask
       and its decision left before `smp_eof` arrived, without `dec_eof`.
     - serious
     - `smp_eof` on the last sample of every chain in the last symbol, read
       only on chains in the mask.
     - mix run, a two-chain frame whose dropped chain ends 500 cycles late
   * - R18
     - A core reset of 4 ns fell between two `ring_clk` edges. The ring half
       of the handshake never saw it and repeated an old access.
     - serious
     - The core holds its reset request until the ring acknowledges it.
     - ring_reset run, a 4-cycle core reset followed by a ring access, and
       xcheck
   * - R19
     - The MBIST select was constant in both 1 ns modes, and its switching
       to about 670 macro inputs was never timed at speed. In the cycle after
       a change a macro could take a mix of functional and MBIST inputs and
       write a wrong row.
     - serious
     - Every macro enable low for 10 cycles after each change of the
       select, `smp_ready` and `cof_ready` low from the start until 11
       cycles after the end, and the select's paths timed in shift at
       10 ns.
     - sign-off timing in shift, ring run (readies low around MBIST),
       mbist-netlist target. On the routed pass3 database with extracted
       parasitics, the 674 endpoints behind the select have 9.01 ns of
       setup slack at SS and 5.6 ps of hold slack at FF in shift.
   * - R20
     - At power-up the ring's synchroniser of the core's reset request holds
       a random value until its second `ring_clk` edge, and the core believed
       its copy of the acknowledge as soon as its own reset ended. After a
       core reset of the specification's minimum, `smp_ready`, `cof_ready`
       and a `FRAME_CFG` read were unknown, and the core could take a request
       from the ring's unreset receive registers (a phantom `FRAME_CFG` write
       or MBIST start).
     - serious
     - The core holds its reset request for 31 core cycles, more than three
       `ring_clk` periods, before it believes the acknowledge.
     - xcheck
   * - R21
     - None found for 7 lanes. In pass `p` lane `l` reads macro
       `(3p + l) mod 4`, and a rank of four consecutive words meets each
       macro once, so no macro has more than 2 readers (2, 2, 2, 1). In the
       last pass only lane 0 (word 63) is valid and group 1 takes no part.
       Energies load in cycles 9 to 15 of a pass, after the previous pass's
       scores and before its own, also with one chain. The next symbol's
       first bin follows the last by 11 cycles, which gives `16 n P + 10`
       (650 at four chains, 330 at two) and a first decision at
       15 + 64 + 640 + 15 = 734 cycles.
     - none
     - None needed.
     - burst run (`symbol_cycles` 650), workload run (734 cycles to the first
       decision, 18,752 accesses), reader-count assertion
   * - R22
     - None found for the two slots and two banks. A chain a symbol behind
       that sends both its symbols back to back closes two symbols 16 cycles
       apart, and the second is copied into the other slot during the first
       one's transform. A sample of a chain a symbol ahead that targets the
       bank being copied is never ahead of the copy column. With 64 samples
       in each 727-cycle period in any order, at most two symbols close
       within 791 cycles, while a symbol's passes take 650, so the transform
       always finds a spectrum bank and the port never blocks.
     - none
     - None needed.
     - line_rate run (each period's 64 samples back to back, chain 0 a
       symbol ahead in the first frame and chain 3 a symbol behind in the
       second, 0 cycles of `smp_ready` low), workload, two_chain and mix
       runs
   * - R23
     - None found for the subtract without saturation. For each bin the four
       second-stage terms use their own samples, so the largest component of
       `Y` with the specification's rounding is the sum of each term's
       extreme: 10,285 at odd bins, 9,878 at bins 2, 6, 10 and 14, and 8,192
       at bin 0 with every sample at -512. The twiddle stage keeps `A` within
       12 bits and `B` within 2,896. With `T` = -128 negated to 128 and
       `s` = 7, `|Y'|` is at most 26,669, below 32,767. The stated 11,585 is a
       safe bound, not a value that occurs.
     - none
     - None needed.
     - sat run (`s` = 7, tails at the 8-bit rails), echo run, every decision
       against the model
   * - R24
     - None found for the subtract split over cycles 7 and 8. Since
       `Y = (Y >>> s) 2^s + (Y mod 2^s)` with the low part below `2^s`, the
       shifted difference with the low bits restored equals `Y - (R << s)`,
       also for negative bins, and modulo `2^16` it is exact because the
       result fits. The shift changes only when a symbol starts, at least 10
       cycles after the last bin of the one before. The first corrected bin
       reaches the lane input register in cycle 9 and its product is
       accumulated in cycle 11. The unit alone, simulated on 3,645,440
       vectors (every `s`, quadrant and tail, bins at both ends of
       +-10,285, near 0 and every 61st value), gave no mismatch, and 2,742,272
       with the low bits left out.
     - none
     - None needed.
     - loop assertion in `cckd_ctl`, sat and echo runs, every decision
       against the model
   * - R25
     - No fault in the handshake. After a core reset the request falls at
       most 34 ns after `rst_n` rises, and core registers are refused for at
       most 6.4 `ring_clk` cycles, within the 12 of the interface
       specification. Simulated with the ring node and the core registers, a
       4-cycle core reset at 40 phases of `ring_clk` and a `FRAME_CFG` write
       ending on each of ring edges 1 to 14 after `rst_n` rises was refused
       up to edge 5, and each of the 405 others was done exactly once. A ring
       reset started 0 to 29 ns after `rst_n` rises, and power-up with both
       resets at their minimum and random flop values (40 seeds), let the
       earliest write be done once and started no MBIST. With random flop
       values the ring's `toggle_moves_on_issue` assertion fails on the first
       `ring_clk` edge (5 of 8 seeds), because it checks flops that no reset
       has reached yet.
     - minor
     - Hold the assertion off until the first ring reset with a flag that
       only simulation sees, initialised to 0. The logic needs no change.
     - ring_reset and core_reset runs, xcheck, a random-initialised power-up
       run [after the fix]
   * - R26
     - The tail read to the first corrected bin had +0.2 ps at SS on the
       global routes (`u_ts1.u_ram/rd_out[9]` to `u_isi.difference_q[15]`),
       the block's worst register path. The tail macros were clocked 647 to
       702 ps, their capture registers 587 to 590 ps, while the address side
       of the same macros had +257 to +373 ps. The spectrum buffer's pins
       face west and pull the ISI unit west of the tail macros, about 65 um
       from the pins of u_ts1 and u_ts3.
     - serious
     - The tail macros are clocked early enough that their capture registers
       see no skew against the read, out of the address side's slack. The
       spectrum buffer stays, since no orientation faces the tail channel.
     - timing of `u_ts*.u_ram` to `u_isi.difference_*` on the routed
       database at SS and FF, sign-off slack
   * - R27
     - `smp_valid` to the enable of the MBIST block gate `u_mbist.u_icg`
       missed setup by 78.6 ps (`cof_valid` by 54.9 ps): the gate near the
       clock root is clocked 272 ps before the register that the input
       budget counts from, and the path ran some 400 um, out to the ring
       registers in the south-east corner, where the ring pins had gone
       beside the codeword macros, and back.
     - serious
     - Ring and upper scan pins in the south edge gap between the tail and
       the codeword macros, and a shallower tree that puts the block gates
       nearer the register arrival.
     - sign-off slack and port budgets on the next pass
   * - R28
     - Static drop estimated at 5.1% (VDD) and 6.3% (VSS) with the
       specification's macro power and 0.1 activity at the cells, most of it
       in spreading from the bumps over the 1.6 um M8 and M9 straps on the
       25 um lines (with every M9 strap a source, 14.3 and 12.8 mV); a second
       spot above the abutted codeword pair u_cw1 and u_cw2.
     - serious
     - A second M8 and M9 pair half way between the bump lines, and the macro
       clock gates, which take the placeholder clock energy off idle macros.
     - sign-off ir on the next pass

Release 1.2: the cut flag
-------------------------

The `CORE_STATUS[4]` cut flag of release 1.2 was reviewed by a reviewer who
did not write it, given the requirements, the interface specification's
Resets, Samples, Ring, MBIST and "Where requests meet" sections, the patch
plan and the RTL patch. The reviewer worked these cases through the patched
RTL cycle by cycle: set and clear in one cycle, a ring read while a cut is
being set, a core reset during a ring write to `CORE_STATUS`, `smp_sof` as
the first sample after a core reset, `smp_sof` on the cycle after the last
symbol closes, `smp_sof` on a chain outside the new or the old mask, MBIST
start with the flag set, an eof sample still in the skid buffer, a blocked
head, two sofs back to back and a ring reset alone. Each agreed with the
requirements' text. One timing check was run on the patched synthesised
netlist (slow corner, ideal clocks); the rest is cycle reasoning. The tests
are the `cut` run of the patch's testbench, which uses the ports only.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - finding
     - class
     - fix
     - test
   * - R29
     - The first patch drove the block gate `u_regs.u_icg` from the framing
       logic through 20 cells (arrival 634 ps, slack +294 ps before wires).
       The gate sits near the clock root, about 272 ps early, as did
       `u_mbist.u_icg` in R27.
     - serious
     - `frame_cut` is registered on the free clock (`u_regs.cut_event`), and
       that register opens the gate and sets the flag one cycle later. No
       port rule changes.
     - sign-off slack of the gate enable on the ECO database
   * - R30
     - "Taken inside a frame" is not a port term.
     - ambiguity
     - Samples defines a cut by order of arrival, with a sof outside the
       mask and a sof right after another one.
     - `cut` run: back-to-back and out-of-mask cuts
   * - R31
     - When the flag can be seen after a cut was not stated; a cut that
       waits for a free bank sets it later.
     - gap
     - Samples states the rule for a ring read at line rate.
     - `cut` run: read sweep around the cut
   * - R32
     - The register table and "Where requests meet" lacked the field and the
       meeting cases.
     - gap
     - Field and five rows added to the interface specification.
     - one `cut` run check a row
   * - R33
     - `CORE_STATUS[0]` stays 1 until the last decision is out, so a sof in
       that time reads bit 0 set and is not a cut.
     - ambiguity
     - One sentence in Samples.
     - `cut` run: sof on the cycle after the last symbol closes
   * - R34
     - No case in the tests cuts a frame, so the restart path was checked
       only by the reference model's own unit test, and the bench's idle
       poll expects `CORE_STATUS` to read exactly 0.
     - serious
     - The `cut` run cuts frames mid-traffic and polls idle on its own.
       The reference model has no flag yet.
     - `cut` run, listed open for the model
   * - R35
     - Software of 1.1 that writes ones to `CORE_STATUS` now clears bit 4.
     - minor
     - Noted in the release record of 1.2.
     - `cut` run: a write of 0 to bit 4 keeps the flag
   * - R36
     - The new flops need scan chains, and one more flop changes a chain's
       length and so the polarity of its output.
     - minor
     - Each joins the chain of the nearest flop of its own clock group, and
       the scan shift simulation traces the chains from the netlist.
     - scan shift simulation on the ECO netlist
   * - R37
     - The readies, `dec_valid` and `ring_out_valid` fell with the
       synchronised reset, on the edge at which the registers started to
       clear. A coefficient write taken on the second edge after `rst_n`
       fell never reached its store, and a `smp_sof` taken there opened no
       frame.
     - serious
     - The settled stage closes the ports at the third edge, and a third
       flop delays the registers' clear to the fourth. The first stage
       still feeds only the second.
     - bench `core_reset` run (energy writes and a `smp_sof` across E2)
       and `ring_reset` run (a response across E2 and E3)
   * - R38
     - The decision-loop assertion looked 11 cycles back, so after a core
       reset shorter than that it saw a loop armed before the reset and
       fired.
     - minor
     - The window opens only once 11 edges have passed since the last
       edge in reset.
     - bench `core_reset` run (resets of 4 to 10 cycles just before a
       decision)
