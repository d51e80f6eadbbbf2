Top run top_9: routed hold rounds and clock pin stage on top_8
===============================================================

``top_9`` starts from the detailed route of ``top_8`` (runs/top_route_8.rst, slice50's views) and
runs the top's routed repair (``top-repair`` in flow/rules.mk): the slice's repair rounds for hold
and routed slew only (``TRE_REPAIR_HOLD_ONLY`` in flow/tre_top/config.mk), then the slice's clock
pin stage (flow/scripts/clock_pin_repair.tcl), then the flow's ``do-finish`` and ``do-gds``. It ran
in a clean clone at eight threads, by ``make -o top-route FLOW_CORES=8 top-repair``, then
``top-final`` and ``top-views`` with the earlier targets left out (``-o``).

First attempt (commit 2d984fb)
------------------------------

The first round's extraction of ``top_8``'s routing read setup +28.6 ps and hold -11.9 ps (sign-off
of ``top_8``: hold -9.7 ps at FF). Its slew step found 94 drivers of nets over 288 ps (90% of the
kit's 320 ps), resized 86 and put a BUFx4 beside 8, and the hold repair inserted 332 buffers on 184
endpoints. The route of the 6,578 changed nets stopped once on DRT-1231 at
``u_north_merge.row_queue[3].u_release.g_entry[4].stored[11]/SI``, ripped up that flop's nets and
ended with 0 violations after 1 h 40 min, and the round closed at:

    Routed repair, round 1: setup -109.5 ps, hold 8.7 ps, 80 nets past 320 ps of slew

The worst path runs from ``scan_in[2]`` through one of the new BUFx4 (``repair_1_slew_1``), which
took the 52.5 fF net to ``slices[0].u_slice/scan_in[2]`` from a BUFx16f and reached that pin with
908.7 ps of slew and 299.0 ps of wire delay. All of the first 30 loads over 320 ps, listed from
the round's database and extraction, were slice input pins (``scan_in``, ``age_time`` and
``dsp_data`` of slices 0 to 3), for which the slice's Liberty sets no slew limit; sign-off's
electrical check passed on ``top_8``. These are the nets that the rounds' first form found on
``top_6`` (signoff/pending, own_top_repair_slew). The run was stopped after that round.

The rounds now judge routed slew only at the kit's cells' pins when they repair hold only
(commit af609d7), and the run began again from ``top_8``'s detailed route.

Second attempt (commit af609d7)
-------------------------------

The first round's slew step resized 2 drivers and buffered none, and the hold repair inserted 207
buffers on 183 endpoints (6,225 changed nets, with the nets of their neighbours).
Its route of the 6,225 changed nets stopped on DRT-1231 at the same scan input in its third pass,
ripped up that flop's nets and began again. In its second try the session was stopped by the
kernel's out-of-memory killer (29.5 GB resident) while ECO 1's sign-off run and ECO 2's stage ran
beside it, after 1 h 25 min.

Third attempt (commit af609d7)
------------------------------

Started again from ``top_8``'s detailed route with the same inputs, it repeated the first round's
repair (207 hold buffers, 6,225 changed nets) and was paused during its detailed route while ECO 2's
repair rounds ran, since both routes together pass the machine's 47 GB. Resumed, the route stopped
on DRT-1231 at the same scan input once more, began again and ended with 0 violations (6,229 nets
routed, 324 others rerouted). The round closed at:

    Routed repair, round 1: setup -13.7 ps, hold 6.0 ps, 0 nets past 320 ps of slew

Hold is met on the round's extraction (from -11.9 ps). Setup misses on one endpoint (TNS -13.7 ps)::

    scan_in[1] (in, 1,467.7 ps) -> wire2647 BUFx16f (1,491.5 ps), 47.8 fF
      -> slices[0].u_slice/scan_in[1]: 234.9 ps of wire, 708.8 ps of slew, arrival 1,726.4 ps
    required 1,712.8 ps, slack -13.7 ps (SS, func)

The route of that long net from the port to slice 0's pin, already the worst path at ``top_8``'s
global route, lost about 42 ps against the extraction of ``top_8``'s routing, and no size of its
BUFx16f driver is larger, so the net needs a repeater. Rounds 2 to 6 changed nothing, since the
rounds repair only hold and slew at the top, and ``top-repair`` stopped after the sixth
(``REPAIR FAILED``); a round that changes nothing should end the loop. The clock pin stage has
therefore not run. The round's database stays in the run's work folder; the top has no repaired
database that passes, and its sign-off has not been run again.

Clock pins ahead of the clock pin stage
---------------------------------------

The clock pin stage's selection was read, without edits, on ``top_8``'s final database with the
SS parasitics of its sign-off run: 7 register clock pins pass its 55 ps at SS (5 pass 60 ps at TT
in sign-off), worst ``rows[3].u_row_merge.side_queue[0].u_egress.write_pointer[1]`` at 166.5 ps on
a two-pin net from the BUFx16f ``wire7633``. Five of them hang on three BUFx12f and BUFx16f
repeaters of the clock (``wire7627``, ``wire7632``, ``wire7633``), and two on split leaves. None has a leaf of the same source within 12 um and 10 ps, so the stage
would buffer all 7 halfway to their drivers.

Round 2 and the clock pin stage (commits 408a8d4 and 7e846be)
-------------------------------------------------------------

The top's rounds now put a repeater halfway along a long net into a slice input pin when that pin
is a setup endpoint under the 20 ps margin and the net's one load is more than 100 um from its
driver, ahead of hold repair (flow/scripts/slice_repair.tcl). The rounds also stop, as failed, at a
round that changed nothing. Round 1 takes no repeater on ``top_8``'s routing (its worst endpoint
is +28.6 ps), so the third attempt's round-1 database is the round-1 result of the new scripts as
well, and the run went on from it in the same clone with rounds 2 and on, eight threads as before.

Round 2 read the round-1 extraction and placed one BUFx16f (``repair_2_repeater_0``) at
(84.5, 802.7) um in the spine, halfway along the 275.6 um from ``wire2647`` to
``slices[0].u_slice/scan_in[1]``. Hold repair found nothing under its 5 ps margin. The route of the
225 changed nets (with their neighbours' nets) passed 876, 598, 889, 598, 595 and 1 violations and
ended with 0 after 78 minutes (230 nets routed, 260 others rerouted), and the round met:

    Routed repair, round 2: setup 22.6 ps, hold 5.5 ps, 0 nets past 320 ps of slew

The clock pin stage then buffered the 7 register clock pins over 55 ps at SS (worst
``rows[3].u_row_merge.side_queue[0].u_egress.write_pointer[1]`` at 166.6 ps), each halfway to its
driver, and stopped on a segmentation fault in the global router (``grt::GlobalRouter::findNets``).
The stage hands the incremental route the old clock net of each buffered pin twice, once as a net
of the new buffer and once as the pin's old net; on the slice the same stage had buffered 2 pins
without harm. The route now takes each net once (commit 7e846be), and the stage ran again on the
round-2 database.

Clock pin stage and finish (commit 7e846be)
-------------------------------------------

The stage ran again on the round-2 database, at eight threads, in a side folder with the
committed scripts (and one printed line that counted the nets given twice, 274 for 267). It buffered
the same 7 pins, routed 267 nets with 0 violations (1,256, 530 and 514 violations in the first
passes, 86 other nets rerouted) and closed at:

    Clock pin stage: setup 21.9 ps, hold 5.7 ps, 0 register clock pins over 55 ps at SS

Its database and extraction were copied into the run's folder, where ``top-final`` (``do-finish``,
``do-gds``) and ``top-views`` ran with the earlier targets left out. runs/top_9_routed.png shows the
routed top (scripts/draw_layout.py at 1 pixel per um).

Sign-off
--------

The recorded sign-off run of ``signoff/tre_top.toml`` (-j 8, commit 6eaf01b, out folder top9_rec,
on the views and GDS of ``slice50``) ends **SIGNOFF PASS** with 29 checks passing, among them
slack in both modes and three corners, clocks, electrical, DRC (258 rules, 0 markers), LVS,
routing, equivalence, IR, power, the bench, gate-level simulation, mutants and the level item on
the slice's recorded PASS.

======================== ================================ ====================================
figure                   top_8 (sign-off, not finished)   top_9 (sign-off)
======================== ================================ ====================================
setup, func              met                              +18.8 ps SS, +86.7 ps TT, +124.7 ps FF
setup, shift             met                              +4,964.6 ps SS
hold                     -9.7 ps FF on 32 endpoints       +6.9 ps FF, +20.1 ps SS
clock slew at registers  164.4 ps at TT on 5 pins         49.4 ps at TT, 0 of 7,551 over
port register skew       pass                             23.8 ps at SS
IR                       pass                             2.03% VDD, 2.02% VSS (14.2 mV)
power                    --                               284.5 mW (TT, workload run)
DRC, LVS                 not finished                     0 markers, pass
placed cells (top)       43,144 routed                    43,451; 278,922 at all levels
======================== ================================ ====================================

The worst setup path is now ``scan_in[3]`` into ``slices[0].u_slice/scan_in[3]`` (+18.8 ps), a net
of the same kind as the one that round 2 repeated, which round 2 read above its 20 ps margin.
Hold is worst inside ``u_north_merge`` at FF.

Flat timing
-----------

``scripts/flat_timing.py`` read this sign-off's parasitics with those of ``slice50``'s sign-off
(out folder build/own/flat_timing_top9) and fails in three of its four sessions:

================= ======================================= =====================================
session           top_5 on slice48j                       top_9 on slice50
================= ======================================= =====================================
func SS           setup -158.3 ps, hold -32.3 ps          setup -110.7 ps (TNS -204.8 ps), hold +20.1 ps
func FF, shift FF hold -40.8 ps                           hold -2.8 ps (TNS -7.6 ps), setup +42.4 ps
shift SS          --                                      pass
================= ======================================= =====================================

The five setup endpoints are inside the slices behind their input pins::

    slices[0].u_slice/u_egress_queue.u_fifo.g_entry[4].stored[73]$_DFF_P_/SI   -110.65
    slices[0].u_slice/u_head_match.u_fifo.g_entry[2].stored[10]$_DFF_P_/SI      -46.89
    slices[4].u_slice/u_head_match.u_fifo.g_entry[2].stored[10]$_DFF_P_/SI      -25.35
    slices[2].u_slice/u_flow_registers.g_flow[12].stored_age_stamp[8]$_DFF_P_/SI -9.13
    slices[7].u_slice/age_time_q[10]$_DFF_P_/D                                   -6.63

These are the scan chains' first flops and an ``age_time`` capture register, reached over the long
top nets into ``scan_in`` and ``age_time`` pins. The top's own sign-off times these nets to the pin
on the slice's Liberty, which does not model the pins' input slew, and the slow edge (up to about
700 ps at SS on such nets) costs its delay inside the slice. The hold misses are at
``age_time_q[14]`` and ``[9]`` of slices 4 and 0 at FF, where the top's sign-off has +6.9 ps or
more. The slices' registers sit -17.9 to +8.4 ps from the top's at SS, so the tree itself is
matched. The fix, not yet made, is a repeater on every long net into a slice input pin whose slew
passes the kit's 320 ps (the rounds now repeat only a net under the setup margin) and a larger hold
margin at slice input pins in the top's rounds.
