Functional ECO of release 1.2 on release 1.1's database
=======================================================

The cut flag of release 1.2 (`CORE_STATUS[4]`) is built as an ECO on
pass9's final database, with release 1.1's RTL and flow scripts unchanged.
The patch (eco/rtl.patch) adds two flops, `u_regs.cut_event` on the free
clock and `u_regs.frame_cut_seen` on the block gate `u_regs.u_icg`, and the
read of bit 4.

Changed registers
-----------------

The patched RTL goes through the frozen synthesis script (make eco-synth).
Synthesis of the base RTL here gave pass9's netlist exactly (apart from
source attributes), but the patched netlist is mapped afresh: 71,157 cells
against 71,370, and gate names shift. So the changed registers are found by
function, not by structure (eco/scripts/eco_cones.py). Every register
output and input port gets a random 512-bit word from its name, every gate
computes its Liberty function, and an endpoint whose word differs from the
base's has changed. Synthesis numbers its clock gates and five flops, and
those numbers shift: a gate is known by the registers it clocks and a flop
by the words at its inputs. The search found exactly the endpoints the
patch touches:

::

  numbered sequential cells: 329 base, 329 patched; ambiguous 0 base, 0 patched
  endpoints: 26207 patched, 26203 base
  changed endpoint: u_regs.cut_event$_SDFF_PP0_/CLK (new)
  changed endpoint: u_regs.cut_event$_SDFF_PP0_/D (new)
  changed endpoint: u_regs.frame_cut_seen$_SDFFE_PP0P_/CLK (new)
  changed endpoint: u_regs.frame_cut_seen$_SDFFE_PP0P_/D (new)
  changed endpoint: u_regs.hs_resp_data[4]$_SDFFCE_PN0P_/D (changed)
  changed endpoint: u_regs.u_icg.u_cell/ENA (changed)

Copied whole, the fan-in cones of these endpoints held 207 cells back to
their registers. A net of the patched cone whose word equals that of a net
that the routed database still holds is taken from that net instead, which
leaves 18 gates and the two flops. Random words are no proof: the `equiv`
check of the ECO's sign-off compares the result with the patched netlist.

Edit of the database
--------------------

make eco-function (eco/scripts/eco_function.tcl) on a copy of pass9's
6_final.odb, in under a minute:

- 20 cells added (18 gates named eco_cut_*, the two flops as scan flops).
- The two changed endpoints moved to the new logic. The gates that fed only
  them were swept: 9 cells.
- The new cells go to the mean of the pins they meet. Fillers within 3 um
  of a target were lifted, the block was locked and detailed placement
  moved only the new cells (largest move 17.6 um). The 32 fillers that a
  new cell overlaps stay out, the others went back in place. (Since
  d75f95f: fillers within 5 um are lifted, and a cell whose pins lack free
  M2 tracks is placed again, runs/eco_route.rst; on pass9 the largest move
  is then 13.2 um and 36 fillers stay out.)
- `u_regs.frame_cut_seen` takes the leaf net `clknet_1_0__leaf_clock_trunk_split_2_net`
  of the tree below `u_regs.u_icg`, `u_regs.cut_event` the nearest free
  leaf, `clknet_leaf_28_clock_trunk_registers_1_net`.
- Scan: the flops join the chain of the nearest chain flop of their own
  clock group, found with the stitch's own procedures (clock_port,
  leaf_group), read from its script: `cut_event` after
  `u_argmax.not_empty` in chain 8 (28.7 um away), `frame_cut_seen` after
  `u_regs.access_valid` in chain 10 (38.9 um).
- 47 nets to route: 20 new and 27 that gained or lost a pin (two clock
  leaf nets, two scan nets and one scan enable net among them).

Not done
--------

- The changed nets were not routed in this record's runs. The net-only
  route (eco/scripts/eco_route_nets.tcl, runs/route_readback.rst) did not
  finish on its trial. The third attempt, the held route of
  runs/eco_route.rst, routed them.

Plain incremental route
-----------------------

As a second attempt, the 47 nets lost their wires on the edited database
and were routed with the flow's settings: `global_route -start_incremental`
and `-end_incremental` around the edit, then `detailed_route
-droute_end_iter 64` at 8 threads. Its first pass went over every tile and
took 39 min 34 s (27.9 GB) to end with 2,382 violations, the signature of
pass8e (2,219) with 20 cells in place of pass8e's repair:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     V5     M6
  CutSpcTbl            0      0      0      0     29      0     12      1      0
  Metal Spacing      845   1311      0      3      0      4      0      0      1
  Short                0     40      1     77      0     21      0      0      0
  eolKeepOut           0      9      0      0      0      0      0      0      3

The ECO touches 47 nets, so markers by the thousand on M1 and M2, where
the block has no M1 wire, point at the router's reading of the untouched
block rather than at the new routes. We stopped the run there. The cause is
not found, and the ECO has no routed database.
