Top run top_13: the engine on the base slice's views
====================================================

``top_13`` lays out the top from its synthesis on the views of the base slice with the issue
slot change (run ``slice54_slots``, runs/slice_slots_54.rst), by the flow of ``top_12``
unchanged, in the working build folder. Two starts were lost with the machine's build folder: the
first early, the second (commit 4c1bd43) in its first routed repair round. The third started from
an empty folder at commit fb53ba2, on the base slice rebuilt there with the same netlist checksum,
at 14 threads. Its steps up to the first repair round gave the second start's figures exactly,
at the other thread count.

======================== ======= ======= ======= ======= ==========================================
step                     threads took    threads took    result (both starts)
                         (2nd)   (2nd)   (3rd)   (3rd)
======================== ======= ======= ======= ======= ==========================================
synthesis                4       1 min   4       1 min   --
floorplan to clock tree  6       15 min  14      13 min  7,921 hold buffers at the clock tree stage
global route             4       2 h 19  14      24 min  2,518 hold buffers at global route
detailed route                   min             44 min  0 violations; routed setup +29.7 ps and
                                                         hold -8.1 ps on the flow's extraction;
                                                         peak 29.5 GB in the third start
routed repair round 1    6       --      14      --      190 repeaters on nets into slice pins
                                                         (slew), 120 hold buffers, 3 cells
                                                         resized; 4,759 changed nets to route
======================== ======= ======= ======= ======= ==========================================

The second start's detailed route ran at four threads beside ECO 2's stage and repair rounds, to
keep both routers within the machine's memory (about 25 GB and 16 GB as the logs report them);
the third shared the machine only with a sign-off run of the slice, during its clock tree stage
and global route.

In the second start, round 1's detailed route, after 48 minutes at six threads (27 GB), reported
three register pins without an access point (DRT-1231: D of ``u_north_merge.row_queue[1].u_egress.g_entry[0].stored[79]``
and of ``rows[0].u_row_merge.side_queue[0].u_egress.g_entry[1].stored[24]``, SE of
``rows[0].u_row_merge.row_egress_word[44]``) and went on routing. In the third start the round's
detailed route stopped on the same three pins after its second pass (1,465 violations left, 38
minutes after the round began, 31.5 GB peak), and the round's script routed those cells' nets
again with the changed nets and started the route anew (flow/scripts/route_changed_nets.tcl,
detailed route). Why those pins lose their access beside the round's new repeaters and hold
buffers was not read before this record was written.

Open
----

The repair rounds, the clock pin stage, the finishing steps and the views, the recorded sign-off
run of ``signoff/tre_top.toml`` and the own scripts that read the top (engine scan shift, Vt mix,
clock insertion, flat timing) had not run when this was written. ``top_12`` on ``slice50``'s
views stays the signed-off engine until they pass.
