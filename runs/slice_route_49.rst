Slice run slice49: the 6-bit stamp counters from a clean clone
===============================================================

``slice49`` builds the slice from the RTL with 6-bit stamp counters (commit baeef0f, doc/plan.rst,
Changes after freeze) in a clean clone with an empty build folder and HOME, by ``make
FLOW_CORES=8 slice-final slice-views``. The clone started at commit ab6520f, which also carries
the routed repair's new rounds (up to six, 20 ps setup margin after the first, no pin swaps) and
the retap aimed at the mean of all registers. Three problems stopped it on the way, and each fix
was committed and pulled into the clone before the stage that it changes ran again.

Synthesis came to 34,845 cells, 7,493 um2 with the banks (34,471 and 7,452 um2 before the change).

Global route overflow
---------------------

The first global route ended with 58 gcells one track over, 46 of them on M4, all in the column
of the west banks (x 32 to 37 um), in the gaps between bank rows that every net between the west
zone and the channel crosses. 100 extra iterations instead of 30 left 46. The platform keeps 25%
of every layer in reserve, set at floorplan, so a different routing-layer setting on the command
line changed nothing. On the same tree database, 10% of M4 held back from a pre-route hook
(flow/scripts/pre_global_route.tcl) ended with no overflow (392,910 um of wire).

Starting utilization
--------------------

CI on a clean clone at 080b813 failed the utilization check: the synthesis filled 47.1% of the old
core against 46% with a tolerance of 1%. The die is fixed at freeze, so the core margin went from
1.08 to 0.54 um (core 81.216 x 201.15 um, 45.9% at synthesis by the plan's count, 46.2% by the
check's), with the M5 straps' offset raised by 0.54 um so that they stay where the top's landings
meet them. Each gap between bank rows grew by 0.27 um. CI passed at d2424b8 (711 s, beside this
run).

Repair at global route
----------------------

On the new core, the tree stage's repair left +4.7 ps on estimates (5 endpoints under its 15 ps
margin) and 771 hold buffers, and global route, with no repair, ended without overflow and with
setup -136.5 ps (TNS -33,158 ps), the worst path ending at the context bank's read gate. After the
detailed route (36 minutes, 16.2 GB) the routed repair's first round met -71.4 ps and hold
-42.3 ps on the flow's extraction, and its second round's sizing stopped at -68.4 ps on the
context pipeline's minimum-key and stamp-count writes, so the rounds were stopped there.

Repair at global route had been switched off after slice48h, where it stopped on GRT-0183 each
time. On this floorplan it ran through (17 minutes at eight threads) and left -33.0 ps (TNS
-1,120.5 ps), and it is on again. Its database was copied into the clone in place of a second
identical run at the same thread count, and the detailed route started from it.

============================== ============= ============== ==========================
stage                          setup ps      TNS ps         note
============================== ============= ============== ==========================
tree (estimates)               +4.7          0              margin 15 ps, 771 hold buffers
global route, no repair        -136.5        -33,158        0 overflow, 396,446 um
detailed route (extraction)    -135.9        -20,202.9      hold -20.9 ps
routed repair, round 1         -71.4         -5,180.3       hold -42.3 ps, 24 slow nets
global route with repair       -33.0         -1,120.5       0 overflow
============================== ============= ============== ==========================

Setup by clock leaf
-------------------

From the global route with repair, the detailed route (36 minutes at eight threads) ended with 0
violations, and the flow's extraction gave setup -30.4 ps (TNS -789.4 ps) and hold +3.2 ps. The
routed repair's first round sized 262 cells and left the worst slack where it was: the context
bank's reads end at ``p2_egress_word`` and the context pipeline's write registers, whose own paths
have up to 747 ps to spare, and every leaf within 30 um of them lies within 7 ps of theirs. The
routed repair now moves such registers onto late twins of their leaves, a copy of the leaf buffer
behind delay buffers on the same branch net (flow/scripts/setup_retap.tcl). On that database the
script made 21 twins for 73 registers and left setup -3.4 ps and hold -2.8 ps before sizing and
hold repair (a trial session on the same parasitics, new clock nets without wire). The repair
rounds were started again from the detailed route with it.

The first round with the twins ended at setup -126.9 ps and hold -22.6 ps at FF after routing,
on paths from ``flow_write_enable`` whose fanout net had come out at 41 fF on a BUFx2 (173 ps of
slew), and the second round stopped on a twin name that the first had taken. The twins are now
named by round and are made only for misses of up to 40 ps: on the first round's result the
script would otherwise have moved 173 registers for the fanout net's miss and left hold at
-125.4 ps, and with the limit it moves 22 and leaves -30.7 ps to the hold repair. Rounds 2 to 6
were run by hand from the first round's database (the loop of ``make slice-repair`` always starts
at round 1), followed by ``make slice-views``.

============================== ============= ============== ==========================
routed repair round            setup ps      hold ps        note
============================== ============= ============== ==========================
detailed route                 -30.4         +3.2           flow's extraction
1 (73 registers on 21 twins)   -126.9        -22.6          one slow fanout net
2 (22 registers on 11 twins)   -86.8         -29.8          -41.8 ps on estimates
3 (79 registers on 31 twins)   -47.8         -13.8          -65.0 ps on estimates
4 (25 registers on 11 twins)   -59.0         -2.9           5 slow nets
============================== ============= ============== ==========================

After the second round the worst paths start at ``p1_valid`` and ``flow_write_enable``, whose
fanout nets (18 and 22 loads, 19 to 43 fF behind BUFx2 and BUFx5 placement buffers) reach the
context bank's read gate, ``p1_due_at_end`` and ``p2_count``. Routing the changed nets cost about
45 ps against the repair's estimates. The routed repair sizes cells but adds no buffers on routed
nets (flow/scripts/slice_repair.tcl), so these nets call for buffering before detailed routing.

The rounds do not converge: each one routes its changed nets at a cost that the next one's sizing
only partly wins back, and setup moves between -47.8 and -86.8 ps after routing. No finished
database exists, so nothing of slice49 is signed off and the ECO stages did not run on it.

