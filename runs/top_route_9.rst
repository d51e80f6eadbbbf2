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

Hold is met on the round's extraction (from -11.9 ps). Setup misses on one endpoint (TNS -13.7 ps):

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
