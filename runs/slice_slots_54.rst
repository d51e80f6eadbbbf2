Slice run slice54: the frozen layout and the issue slot ECO
===========================================================

``slice54`` lays out the slice's frozen netlist again and applies the issue slot change to its
routed database as an ECO (``eco/issue_slots``), which gives the base slice in ``build/tre_slice``.

Cause
-----

The workload's pop-burst phases (commit 7178549) measured ``heap_ops_per_cycle`` at 0.451 to
0.452 on the frozen RTL, against the bound of 0.5. With only pops queued, a pop issued in step
cycle c gives its result in c+5 and its commit is taken in c+7. The issue queue stages its choice
for the step cycle c+8 in c+7, from the registered count of outstanding pops, which still held
that pop. So no pop was staged for c+8, each of the four pop slots turned over in 10 cycles, and
pops alone issued 0.4 a cycle. The select's issue claim held an issuing insert's entry for one
cycle after it left in the same way.

============================================ ============ ==============
workload window (heap operations per cycle)  frozen RTL   issue slot RTL
============================================ ============ ==============
three inserts and the segment that ends them 0.508        0.509
chains of two, 16 flows                      0.452        0.502
chains of four, 47 flows                     0.451        0.502
wholly old chains, 47 flows                  0.451        0.503
ties to the root, 47 flows                   0.451        0.504
============================================ ============ ==============

Frozen layout
-------------

The slice's stages from synthesis to the clock pin stage ran in a clean clone at commit 70a25ef
with eight threads. Its RTL is the frozen RTL that make now rebuilds from ``rtl/`` with
``eco/issue_slots/rtl.patch`` taken back, and the flow's scripts are those of the later commits,
so its work folder became ``build/tre_slice_frozen``. It gives ``slice50``'s figures round for
round (detailed route -0.3 ps, repair rounds -52.0, -20.4 and +11.7 ps, clock pin stage +1.6 ps
setup and +7.7 ps hold), and its final netlist has ``slice50``'s checksum (``6_final.v``,
d9b76c6e).

First form
----------

The first form of the change (commit aa91281) freed a pop slot when its commit was taken in the
staging cycle and counted an insert issued in the select cycle from the issue fire. Its ECO of
three cells missed setup at SS by 231.9 and 190.8 ps after its incremental route, because both
terms arrive late:

========================================= ========= ===========================================
path (SS, flow's extraction)              slack ps  late term
========================================= ========= ===========================================
``release_push`` to ``op_node[16]``       -231.9    commit take at 963.5 ps, then the issue
                                                    choice and the operation mux (621 ps)
``history_flow[0][14]`` to the context    -190.8    issue fire at 980.9 ps, into the select and
bank's read gate                                    a clock gate setup of 74 ps
========================================= ========= ===========================================

The run was stopped in its first repair round.

Second form
-----------

The change now stages a pop while head match offers a commit, which is normally taken in that
cycle, and lets the step cycle fire a pop only with the registered count below four. The issued
insert comes from the stage register, since a staged insert always issues (commit 1f81c58). Both
new terms start at registers. The ECO splices the issue fire through an OA21, adds an inverter of
it for the stage register's hold, a NAND3 decode of head match's level with an OR into the eight
eligibility terms, a NOR3 for the issued insert and an AO21 into the issue claim, and replaces
the shared select term's AND4 by an AND3. Before the run, the edit list applied to the frozen
synthesized netlist matched a synthesis of the new RTL on every register's next state in 2,048
random states (a scratch simulation, not part of the project), and the bench's runs fail on two
wrong forms of the rules (doc/plan.rst, Murphi models).

============================== ============= ============= ======================================
stage                          setup ps      hold ps       changes
============================== ============= ============= ======================================
ECO stage                      +2.1          +7.7          7 cells added, 1 replaced, 114 fillers
                                                           removed, 190 nets routed, new cells'
                                                           paths +19.8 ps
repair round 1                 +3.6          +8.6          12 resized (3 threshold swaps), 4 of
                                                           them placed again, 995 nets routed,
                                                           met
============================== ============= ============= ======================================

Figures are the flow's extraction at SS and FF.

Sign-off
--------

The recorded run of ``signoff/tre_slice.toml`` at commit 73b79b0 (``--record -j 6``, 21 minutes)
ends **SIGNOFF PASS** with 29 checks passing: equivalence with the synthesized RTL (6 of 6), RTL
comparison, the frozen table against ``build/tre_slice_frozen/final.odb`` and ``eco_cells`` at 35
against 300 (31 cells added, 7 of them the ECO's and 24 hold buffers, 1 removed, 11 resized,
4 moved).

=============================== ================= =================
figure                          ``slice50``       ``slice54_slots``
=============================== ================= =================
setup at SS                     +1.6 ps           +3.6 ps
hold at FF                      +7.5 ps           +8.6 ps
clock slew at TT                49.1 ps           48.4 ps
port register skew at SS        42.5 ps           41.6 ps
IR drop VDD, VSS                0.22%, 0.21%      0.26%, 0.24%
power (workload run, TT)        34.4 mW           36.1 mW
``heap_ops_per_cycle``          0.508             0.502
=============================== ================= =================

The workload run of the issue slot RTL is longer (13,572 cycles against 9,684), with four more
heap phases, so its power is not comparable one to one. A first sign-off run was stopped when
eco/derive/moved_cells.tcl found the 4 cells that the repair round had placed again, which the
table then named. The next run (commit 9da4c18) failed on the frozen table alone: 79 registers
that it did not list (the aging scanner, the heap engine's capture registers behind the issue
fire's clock gate, and the context bank), and two clock gate names that match no change. Both
were fixed in the table, and ``--only frozen`` passed before the recorded run.

Rebuild at commit 4c1bd43
-------------------------

The machine's build folder was lost, so ``make slice-views`` ran again from an empty one at commit
4c1bd43, eight threads, in 3 h 13 min (frozen layout 2 h 31 min, issue slot ECO and views 40
min). Every step gave the figures above: detailed route -0.3 ps, repair rounds -52.0, -20.4 and
+11.7 ps, the ECO's round +3.6 ps setup and +8.6 ps hold. The frozen netlist has ``slice50``'s
checksum again (``6_final.v``, d9b76c6e), and the base slice's final netlist has checksum
3f1c07e7, which later rebuilds can be held to.

A sign-off run of ``signoff/tre_slice.toml`` at 4c1bd43 (``--record -j 6``, 16 minutes) on the
rebuilt database ends **SIGNOFF PASS** with 29 checks passing, and its 18 recorded figures are
those written at 73b79b0, so runs/signoff.csv did not change.

Rebuild at commit fb53ba2
-------------------------

The build folder was lost again, and ``make FLOW_CORES=8 slice-views`` ran from an empty one at
commit fb53ba2 in 3 h 54 min, on a machine slower than the one before. The figures were those
above round for round, and both final netlists have the checksums given there (MD5 prefixes
d9b76c6e and 3f1c07e7). A sign-off run of ``signoff/tre_slice.toml`` on this database (-j 4, out
folder ``build/signoff/s54_slice``, not recorded, 27 minutes) ends **SIGNOFF PASS** with 30
checks passing, its ``record`` check among them: setup +3.6 ps, hold +8.6 ps, 35 ECO cells.
