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
routed repair round 1    6       --      14      80 min  190 repeaters on nets into slice pins
                                                         (slew), 120 hold buffers, 3 cells
                                                         resized; 4,779 nets routed and 374 others
                                                         rerouted, 0 violations; after it setup
                                                         -84.2 ps, hold -1.4 ps, 21 nets over
                                                         320 ps (third start only)
routed repair round 2    --      --      14      48 min  20 repeaters, 20 drivers resized and 1
                                                         buffered for slew, 20 cells sized for
                                                         setup, 6 hold buffers; 1,391 nets routed
                                                         and 276 others rerouted, 0 violations;
                                                         after it setup -151.2 ps, hold +2.6 ps,
                                                         3 nets over 320 ps
routed repair round 3    --      --      14      --      11 drivers resized for slew, 1
                                                         repeater, 22 cells sized for setup
                                                         (-131.7 to -40.0 ps on estimates), 1
                                                         hold buffer; 315 changed nets to route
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
detailed route). The second attempt stopped on the same pins and one more, D of
``rows[0].u_row_merge.side_queue[0].u_egress.g_entry[2].stored[64]``; the third, the last that the
script allows, passed its third pass with 1,299 violations and ended with 0, 80 minutes after the
round began.

What was read of the cause: in the round's placement (the round's script run up to its routing,
database written aside) the four flops and every cell within 2 um of them keep the places and
masters they had, and no cell of the round lies there. On the routed database before the round,
no other net's wire lies on the three D pins (M1 and M2 within the pin's box), and two other
nets' M2 stubs cross the SE pin. So the pins do not lose their access to a new neighbour, and for
the D pins not to a neighbour's wire either; why the router's pin access finds none for them
after the round's ``pin_access`` was not found.

After round 1 setup is -84.2 ps on four scan inputs of slice 0 (``scan_in[3]`` the worst),
where the round's repeaters and routing changed the nets, hold -1.4 ps at ``u_dispatch``, and
15 slice input pins and 6 other nets are over 320 ps of slew (up to 846.5 ps on slice 3's
``dsp_data[27]``). Round 2 sizes the four scan paths to +19.5 ps on its estimates and puts 19
repeaters on the slow slice inputs. Its route passed on the first attempt, and after it setup is
-151.2 ps: 34 endpoints under the margin, the worst ``slices[3].u_slice/scan_en``, which round 3's
sizing takes only to -40.0 ps on its estimates. The rounds are moving setup away from closure on
the scan nets into slices (+29.7, -84.2, -151.2 ps), as the rounds' first form did in run
``top_6``.

The worst path after round 2, read on round 2's database with the extraction that round 3 reads
(SS, ``report_checks`` to ``slices[3].u_slice/scan_en``), shows the cause. The engine's
``scan_en`` tree runs through BUFx12f and BUFx16f buffers placed by the flow. Round 2's slew step
found a slow load behind ``place7475``, a BUFx16f that drives one long net, and since the BUFx16f
has no stronger size, the step put a BUFx4 beside it (``repair_2_slew_026371``,
flow/scripts/slice_repair.tcl, ``driver_buffer``) to drive the net instead. The BUFx4 drives
33.0 fF with 83.1 ps of output slew and 374.0 ps at the next buffer's input, and the net adds
121.7 ps of wire delay: the arrival at the slice pin is 2,346.5 ps against 2,195.3 ps required
(92 ps of pin uncertainty, 331.3 ps of setup in the slice's Liberty). A buffer beside a driver
that is already the strongest of its kind makes a long net slower; such a net needs a repeater
along it, as the rounds give the nets into slice pins. The rounds' slew step was not changed in
this start. Round 3 was stopped in its route, and the rounds started again with the changes
below.

Rounds with estimates for the changed nets (commit 316e185)
------------------------------------------------------------

Two diagnostic sessions on round 2's database, with the extraction that round 3 reads, put a
BUFx16f repeater halfway along the net from ``place7475`` to ``place7473`` before any repair. Made
with the database's own calls, as the rounds made their repeaters, the repeater's output net had
no wire in the session's timing: the slew at ``place7473/A`` fell from 390.9 ps to 14.4 ps and
the slack at ``slices[3].u_slice/scan_en`` rose from -151.2 ps to -24.5 ps, with
``est::set_parasitics_src`` at ``none``, ``placement`` or ``global_routing`` alike, and a repair
command after it did not estimate the net either. The rounds' logs say the same thing at each
repair command (EST-0027, "no estimated parasitics. Using wire load models"), and by that message a
round judged every net that it made or changed, its hold buffers' among them, without wire (the
hold buffers' nets were not read one by one). Round 1 had hold at
-23.1 ps on ``slices[0].u_slice/scan_in[3]`` and repaired it on such nets, and after its route
setup there was -84.2 ps. Inserted by the resizer (``insert_buffer``) with the estimate source at
``placement``, the same repeater read -88.0 ps, with 64.7 ps of slew at ``place7473/A``, and the
other nets kept their extracted values (-151.2 ps before the repeater). With the source at
``global_routing`` the insertion stopped the session (floating point exception in the detailed
placer's legalization, ``pointOffMacro``).

Commit 316e185 changes the rounds at the top only (flow/scripts/slice_repair.tcl): the estimate
source is ``placement`` after the extraction is read, the repeaters on nets into slice pins are
inserted by the resizer, and the slew step gives each slow load of a driver that has no stronger
size a repeater halfway along the net instead of a buffer beside the driver. The slice's rounds
take none of these branches, so the slice's stages were not run again. The rounds then ran again
from the router's own result in the same build folder, at 14 threads.

===== ================== =============== ======== ============= =========== ==================== =========
round repeaters          cells resized   hold     changed nets  route       setup, hold after    nets over
                                         buffers  (routed,      (attempts)  (routed, extracted)  320 ps
                                                  others)
===== ================== =============== ======== ============= =========== ==================== =========
1     190 (slew)         1 slew, 4 setup 93       4,561, 337    3           -16.0 ps, +1.2 ps    24
2     19 slew, 1 setup,  19 slew, 5      2        999, 282      1           +4.0 ps, +6.8 ps     2
      1 slow load        setup
3     1 slew, 2 setup    12 slew, 2      0        358, 91       1           -12.5 ps, +6.8 ps    0
                         setup
4     0                  2 slew          --       4 to route    --          stopped in its route --
===== ================== =============== ======== ============= =========== ==================== =========

Round 1's route stopped on the same pins without access as before and passed on its third
attempt; each round's detailed route took 32 to 35 minutes at 14 threads and peaked at 30 to
32 GB. Setup after round 1 is 68 ps better than in the rounds' earlier form, hold stays met from
round 1 on, and slew is met after round 3, so the estimates for the changed nets did what they
were meant to.

The -12.5 ps after round 3 is on ``slices[0].u_slice/scan_in[1]``, read on round 3's database
with the extraction that round 4 reads (SS): from the port, ``wire2647`` and ``wire7512``
(BUFx16f), then ``repair_2_repeater_026549`` (40.2 ps) and ``repair_3_repeater_026571``
(26.3 ps), which rounds 2 and 3 put on that net at +6.1 ps (241.7 um from its driver) and at
+4.0 ps (123.1 um), reaching the pin at 1,710.4 ps against 1,698.0 ps required. Every cell on the
path is already the strongest size at the fastest threshold, so round 4's sizing changed nothing,
and the round was stopped. A repeater halfway along an RC wire saves about half of the wire's
delay and costs its own 22 to 44 ps on these nets, so on a net whose wire takes less than about
80 ps it loses setup. Commit 58852de gives the rounds' setup step that bound: a net into a slice
pin gets a repeater for setup only where its wire takes at least 80 ps on the path. The rounds
then started again from the router's own result, at 14 threads.

At commit 58852de round 1 gave round 1's figures above exactly (the same pins without access, the
third attempt passing, setup -16.0 ps, hold +1.2 ps, 24 nets over 320 ps), in 105 minutes beside
a CI run. Round 2's setup step found 120.4 ps of wire on the 241.7 um ``scan_in[1]`` net into
slice 0 and put its repeater there as before, and made the same changes as round 2 above
(999 nets to route), and after its route setup is +4.0 ps, hold +6.8 ps and 2 nets are over
320 ps, as in round 2 above. Round 3, where the bound first applies, did not end: the machine's
build folder was lost during it, and with it the routed database, round 2's result and the base
slice's views.

End of the run
--------------

The run ended there. Its best figures are those after round 2 at commit 58852de: setup +4.0 ps
and hold +6.8 ps on the rounds' extraction, 2 nets over 320 ps, routing with 0 violations. The
clock pin stage, the finishing steps, the views, a sign-off run of ``signoff/tre_top.toml`` and
the own scripts that read the top (engine scan shift, Vt mix, clock insertion, flat timing) did
not run on it. Nothing of the run is left to continue from, so the top on the base slice's views
is laid out again from an empty folder as a new run. ``top_12`` on ``slice50``'s views is the
only signed-off engine.
