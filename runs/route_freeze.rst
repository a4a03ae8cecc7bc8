Freeze route
============

The freeze variant (RTL c411862, whose netlist equals that of the frozen
1747ade) was taken again from its placement with two changes, and routed
at 12 threads. The flow is that of 8a9483c.

Clock leaves
------------

On the first freeze tree, register clock pins saw slow edges where a tree
buffer stood far from its registers. The typical corner with placement
parasitics gave::

    clock pins 12872, over 60 ps: 241, worst 150.643250
    by driver master: BUFx12_ASAP7_75t_L 241
    == clkbuf_3_3_0__068393_ at 73440 36990 in slew 15.073788 out slew 12.756944
       u_dft.store[0][1144]$_DFFE_PP_/CLK SDFHx1_ASAP7_75t_L slew 149.4 at 21.87 76.68

The buffer's own edge is 13 ps, and its 15 registers stand 40 to 60 um to
the west, across the u_ts2 and u_ts0 column. The tree builder puts a
branch buffer at its branch point, which here falls on the macro column,
and legalisation then pushes it out on the far side. Three trees with
other clustering limits (sink diameter 24 or 30 um, macro diameter 30 or
40 um, cluster size 16) left the same 241 to 245 pins over 60 ps.

After the tree, clock_leaves.tcl now moves every tree buffer more than
15 um from the centre of its sinks to that centre, before the cells are
legalised again and timing is repaired.

================================  ==================  ==================
freeze tree (placement)           eb726cf             8a9483c
================================  ==================  ==================
buffers moved                     none                373
clock pins over 60 ps, typical    241                 4
worst clock pin slew, typical     151 ps              91 ps
setup after repair, slow          +0.0 ps             +0.2 ps
hold buffers                      1,106               781
================================  ==================  ==================

Global-route capacity
---------------------

The base run's detailed route spent 79 minutes on its first iteration and
left most of its 30,558 violations on M2, while global routing had put
40% of M2's derated capacity to use and under 3% of M7's. Global routing
now holds back 0.40 of M2, 0.30 of M3, 0.25 of M4 and 0.15 of M5 to M7,
in place of the platform's 0.25 on every layer. The placer doesn't read
these, since they are set in the global-route hook.

==============  ================  ================  ==================
demand          base (stock)      freeze, stock     freeze, 8a9483c
==============  ================  ================  ==================
M2              264,934           (stopped)         221,776
M3              304,383                             267,613
M4              193,310                             215,956
M5              90,218                              100,907
M6              86,323                              131,310
M7              13,418                              12,020
overflow        0                 not removed in    0
                                  30 extra
                                  iterations
wire            684,402 um                          674,260 um
==============  ================  ================  ==================

Both freeze columns start from the new tree. With the stock setting the
router used all its extra iterations, then dropped the non-default rule
of a clock net (GRT-0273) and began a second round, in which the run was
stopped. Setup repair on the global
routes took the worst slack from -176.9 ps to -12.4 ps (TNS -56.8 ps), in
26 minutes for the whole stage. Hold, left to the ECO, was -101.9 ps. With
placement parasitics the worst hold misses are the address inputs of
u_cw0 and u_cw1 at the fast corner (-31.5 ps), whose clocks come 35 and
38 ps before the flop mean.

Detailed route
--------------

Detailed routing ran at 12 threads on the global routes above. Pin access
took 5.5 minutes, and the first iteration 56 minutes (10 h 25 min of CPU,
27.2 GB at its peak)::

    [INFO DRT-0199]   Number of violations = 27046.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    479      0    297      0     62      0     15      0
    EOL                  0   1074      0    228      0    195      0     31      0     17      0      1
    Metal Spacing       48    564      0   2191      0    823      0    196      0     94      0      4
    Recheck             22   4489      0   2861      0    795      0    180      0     68      0     10
    Short                0   1851     76    652     44    699     48    236     12    194      7      2
    eolKeepOut           0   6429      0    800      0   1057      0    129      0     63      0      3

That is 11% fewer violations than the base run's first iteration
(30,558), and about the same CPU time (10 h 07 min there). The second
iteration had reached 20% after 20 minutes when the run was stopped: at
that rate the route would have needed several hours more. Less demand on M2 in the global routes did not make the
router's work per net smaller.

Route windows
-------------

To find what the router's time goes into, the freeze global-route
database was cut down to the 5,104 cells that lie wholly inside the window
x = 10 to 50 um, y = 55 to 90 um (the working store west of u_ts2, under
the denser west grid), with 5,063 nets of two or more pins left. Each copy
was routed globally again with the settings above, and the router's first
iteration was run on it. The window script is not kept in the repository,
since it served this trial only.

=====================================  ==========  =========  ===========
window copy                            violations  CPU time   M2 share
=====================================  ==========  =========  ===========
as built                               2,255       46 min     48%
grid rebuilt unchanged (control)       2,255       48 min     48%
M5 and M6 straps at 10.8 um, none      1,974       42 min     54%
added in the west
one site of padding each side          2,022       48 min     53%
=====================================  ==========  =========  ===========

The control gives the same count, so rebuilding the grid on a cut-down
copy changes nothing by itself. Halving the strap density cuts the
violations by 12% and the time by 11%, and padding cuts the violations by
10% at the same time. Both leave M2's count where it was (1,068 to 1,073)
and take theirs from M3 and M4. Neither comes near the factor of two or three that
the route needs. The cost is spread evenly: 0.55 s of CPU a net in the
window, about as much as on the whole block (10 h 25 min for 73,878
nets). A sparser grid would also have to pass the static drop limit of
the specification, which has not been measured on either grid.

Detailed route in two parts
---------------------------

The second iteration was slower than the first: 20% of it took 20
minutes, against 4 minutes for the first 20% of the first. A whole route
is therefore too long for one run, and it was run again from the same global routes at 15 threads with
DETAILED_ROUTE_END_ITERATION = 1, which stops it after its second
iteration and saves 5_2_route.odb. `make route-resume` continues from that
database with the flow's 64 iterations. At 15 threads the first iteration
took 55 minutes and gave the same 27,046 violations as at 12, so the
router gains nothing from the extra threads here. The second iteration
took 77 minutes and brought the count down to 3,859::

    [INFO DRT-0199]   Number of violations = 3859.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
    CutSpcTbl            0      0      0      0     97      0     25      0     13      4
    EOL                  0    194      0     37      0     54      0      3      0      0
    Metal Spacing        8     70      0    822      0    116      0     11      0      0
    Recheck             14    431      0    316      0     34      0      0      0      0
    Short                0    103      2    142      0     72      0      3      0      0
    eolKeepOut           0    906      0    144      0    229      0      9      0      0
    [INFO DRT-0267] cpu time = 29:19:59, elapsed time = 02:12:29, memory = 27327.58 (MB), peak = 31837.59 (MB)

check_antennas found no violation on these wires. The continuation was
started on the saved database; its result is not part of this record.
Resumption itself was tried on a 153-cell window copy, stopped after its
first iteration with 66 violations: taken up again, it kept the wires and
ended with none after four iterations.
