Top run top_6: routed repair of top_5
=====================================

``top_6`` is the routed database of ``top_5`` (runs/top_route_5.rst) taken through the top's new
routed repair stage (``make top-repair``: flow/scripts/extract_routed.tcl and
flow/scripts/slice_repair.tcl with flow/scripts/routed_clock_repair.tcl, commit 7211357), in a
work folder of its own, at eight threads. One round ran. It made setup, hold and port skew worse,
so ``top_6`` is not signed off, ``top_5`` stays the top's best database, and ``make top-final``
does not run the stage. Its sign-off run of ``top_5`` (commit 842919a) left
three classes open: hold into slice 0, port register skew and clock pin slew.

Diagnosis
---------

Port register skew. Sign-off measured 65.9 ps at SS on 101 of 182 port registers against 53.3 ps.
Its figures are the mean of each register's late and early clock arrival, against the mean of all
7,551 registers of ``clk_core`` (0.891 ns), which is also the reference from which the port
budgets count (``at_mean_arrival`` in constraints/tre_top.sdc; "signoff help timing", clocks).
Timed again on sign-off's SS parasitics, the port registers lay between 887 and 957 ps on that
measure, with their own mean near 942 ps: the clock tree stage had balanced them to their own mean
(flow/scripts/port_register_retap.tcl), which lay about 50 ps late. The cause is the north port
leaves (``clkbuf_leaf_3``, ``_4``, ``_5``, ``_8``, ``_9``, ``_11``, ``_12``): they hang behind a
BUFx12 that the tree stage's leaf split had put 92 um north of their branch buffer, which adds
73.6 ps (late arrival at SS, 872.6 to 946.2 ps), where the leaves beside them on the same branch
(``clkbuf_leaf_6``, ``_7``, ``_10``) reach their registers at about 930 ps.

Clock slew. Of the 62 pins over 60 ps at TT, 59 sit on five leaves of 37 to 49 loads (the same
north port leaves and one split of ``u_north_merge``), whose extracted slew is 62 to 84 ps; two
registers hang alone on long nets of the pre-tree repeater chain (``wire7627`` and ``wire7635``:
114.2 and 139.2 ps), and a few clock gates sit on such nets too (71 to 83 ps). At SS the same pins
read 2 to 3 ps slower than at TT.

Hold. The 35 endpoints under 0 at FF are slice 0's ``dsp_data`` inputs behind
``u_spine_down.lower_data`` and two paths inside ``u_north_merge.row_queue[2].u_release``; the flow
had no repair stage after routing, and its global route repair, on estimates, had left them above 0.

Fixes (flow/scripts/routed_clock_repair.tcl)
--------------------------------------------

* A leaf whose port registers arrive more than 40 ps after the mean of all registers (late arrival
  at SS) is fed from the net ahead of its driving buffer: nine leaves, seven of them the north port
  leaves, now hang on the branch buffer itself.
* A clock net with a register or clock gate pin over 52 ps at SS is split: with four loads or more,
  a copy of its driver fed from the driver's input takes the slowest half (eight nets); with fewer,
  each slow pin gets a BUFx12f beside it (seven pins).
* The routed repair then runs as in the slice: drivers of slow signal nets sized up, hold repaired
  with a 10 ps margin at both corners, setup without rebuffering, changed cells legalized with the
  others locked, and the changed nets and their neighbours' routed again.

Round 1
-------

========================= ==================================================================
step                      result
========================= ==================================================================
extraction                43,954 nets (OpenRCX), 5 minutes
port leaves               worst +69.1 ps over the mean of all registers (late arrival at SS,
                          950.1 ps), 169 of 182 over 40 ps; nine leaves fed one level higher
clock pin slew            eight clock nets split, seven clock pins buffered
signal slew               95 drivers sized up and 8 buffered (a weakness: sign-off's electrical
                          check passed on ``top_5``, and this count was not read further)
hold                      466 endpoints, 332 hold buffers, worst -1.8 ps left at slice 0's
                          ``scan_in[3]`` against the 10 ps margin
setup                     -18.6 ps on 27 endpoints after the hold buffers, met by 67 threshold
                          swaps
legalization              450 cells placed again, 43,478 locked
incremental route         7,262 changed nets and their neighbours'; the detailed route stopped
                          twice on DRT-1231 in its third pass (a pin of an unchanged flop in the
                          row merge queues without an access point: ``stored[72]/D``, then
                          ``stored[56]/SE`` and ``stored[11]/SI``), and the third attempt
                          ended with 0 violations; about three hours of routing in all (the
                          last attempt 66.5 minutes), peak 29.5 GB
after routing             setup -98.2 ps, hold -63.7 ps (both corners), port registers worst
                          +77.3 ps over the mean, 110 over 40 ps; one clock pin over 52 ps at SS
========================= ==================================================================

The finished database (``do-finish``, ``do-gds``) was then timed alone on the flow's extraction
(constraints/tre_top.sdc in the func mode, one corner a session, the arrival measure of sign-off,
as a check before sign-off; these are not sign-off's figures):

====== ========= ========= ===================================== =============================
corner setup ps  hold ps   port registers                        clock pins over 60 ps
====== ========= ========= ===================================== =============================
SS     -101.1    -10.0     worst +69.4 ps, 85 of 182 over 53.3   1 (66.6 ps)
FF     +94.3     -60.2     worst +74.5 ps, 89 of 182 over 53.3   1 (62.2 ps)
====== ========= ========= ===================================== =============================

The same look at ``top_5`` at TT gave the figures of its sign-off run (setup +147.7 ps, hold
-18.5 ps, port registers +58.0 ps with 22 over, clock slew 139.2 ps), so it reads the layout as
sign-off does. Only the clock pin slew improved: from 139.2 ps on 62 pins to one clock gate pin
(``u_config.u_responses.g_entry[0].u_gate.u_icg``) at 66.6 ps at SS.

Why it failed
-------------

* The port leaves did not come earlier. Fed from the branch buffer ``clkbuf_3_5_1``, which now
  drives 19 BUFx24 inputs, among them the four copies of split leaves, across 92 um, they see a
  slow input edge, and the stage judged them on changed nets that had no parasitics yet. Their
  registers ended later than before. The port leaves need a driver of their own, sized for the
  wire to the north edge and timed on an estimate of that wire before routing, or, better, the
  port registers balanced to the mean of all registers at the clock tree stage.
* Hold at FF worsened at the port registers that capture (``u_dispatch.port_word[65]/SI``,
  -60.2 ps) for the same reason: their clock arrived later than the repair had assumed.
* Setup at SS failed at slice 0's ``scan_in[1]`` and ``scan_in[2]`` (-101.1 ps), behind hold
  buffers that the repair put on the scan path from the flow's constraints, which time scan at the
  functional period with ``scan_en`` free.

Next attempt
------------

Balance the port registers to the mean of all registers in the clock tree stage
(flow/scripts/port_register_retap.tcl still targets their own mean), give the north port leaves a
buffer of their own there, and keep the routed repair to hold with the sign-off modes' case
analysis, on a database whose clock already meets its items.
