Top run top_10: sharp edges and hold margin at the slice pins
=============================================================

``top_10`` starts from ``top_9``'s final database (runs/top_route_9.rst) and runs further rounds
of the top's routed repair at commit 62d1b5e, then the clock pin stage, ``do-finish``, ``do-gds``
and the views, at eight threads in a clean clone. The rounds are numbered on from ``top_9``'s
(3 to 5), so that their repeaters get names of their own.

Cause
-----

Flat timing of ``top_9`` with sign-off's parasitics (scripts/flat_timing.py) failed setup by
110.7 ps at SS and hold by 2.8 ps at FF, while the top's own sign-off on the slice's Liberty
passed. The slice's Liberty does not model the slew at its inputs, so the top never saw what a
slow edge costs behind a slice pin. A read of ``top_9``'s routing and extraction found 187 slice
input pins over 288 ps (90% of the kit's 320 ps), up to 862.8 ps. Most were ``dsp_data`` and
``age_time`` nets on which one BUFx3 from placement drives four slices over 250 um, and the slice
chains' ``scan_in`` nets from the slice before (211 um). A stronger driver does not help on such
wires: ``slices[0].u_slice/scan_in[3]`` had a BUFx16f and still 713.9 ps.

Fix
---

The rounds (flow/scripts/slice_repair.tcl) now put a repeater halfway along the net of every
slice input pin whose extracted slew passes 288 ps, one for each such pin, and count slice pins
over 320 ps in the round's end state. Hold at a slice's pins gets 10 ps more margin through an
18 ps hold uncertainty at each slice's clock pin for the session.

===== ========== ================= ============ ================ ==================== =============
round repeaters  drivers resized   hold buffers changed nets     setup, hold after    nets over
                                                                 (routed, extracted)  320 ps
===== ========== ================= ============ ================ ==================== =============
3     187        0                 16           2,239            +42.5 ps, +4.7 ps    30 (25 slice)
4     25         24                1            855              +42.3 ps, +5.6 ps    4 (2 slice)
5     2          12                0            453              +42.6 ps, +5.2 ps    0
===== ========== ================= ============ ================ ==================== =============

The hold figures include the extra 10 ps at the slice pins. Each round's detailed route took
34 to 37 minutes and peaked at 28.4 to 29.2 GB. Round 3's detailed placement of the repeaters
moved their neighbours, and the changed nets' new routes took some nets that had reached their
slices with about 200 ps of slew (``dsp_data[14]`` of slices 3 and 7, for example) to 850 ps,
which rounds 4 and 5 repaired. The clock pin stage found no register clock pin over the limit.

Sign-off
--------

The recorded sign-off run of ``signoff/tre_top.toml`` (-j 6, commit 68f3087, out folder
top10_rec) ends SIGNOFF PASS with 29 checks passing. The electrical check's worst slew is now a
repeater's input (``repair_4_repeater_8/A``, 297.3 ps at SS).

======================== ========================= =========================
figure                   top_9 (6eaf01b)           top_10 (68f3087)
======================== ========================= =========================
setup, func              +18.8 ps SS               +42.6 ps SS, +145.4 TT, +194.8 FF
setup, shift             +4,964.6 ps SS            +4,948.3 ps SS
hold                     +6.9 ps FF, +20.1 SS      +8.6 ps FF, +20.1 SS
clock slew, port skew    49.4 ps, 23.8 ps          49.4 ps at TT, 23.8 ps at SS
IR                       2.03%, 2.02%              2.03% VDD, 2.02% VSS
DRC, LVS                 0, pass                   0, pass
cells placed at the top  43,451                    43,682
power                    284.5 mW                  284.8 mW
======================== ========================= =========================

Flat timing
-----------

``scripts/flat_timing.py --top build/signoff/top10_rec --block build/signoff/s50_slice_rec`` (out
folder build/own/flat_timing_top10) passes the shift mode and the FF corner (hold +5.3 ps, from
-2.8 ps on ``top_9``) and still fails setup in the func mode at SS, now by 18.1 ps on two
endpoints (from -110.7 ps on five):

    slices[4].u_slice/u_flow_registers.g_flow[12].stored_age_stamp[8]$_DFF_P_/SI ... -18.10 (VIOLATED)
    slices[0].u_slice/u_head_match.u_fifo.g_entry[2].stored[10]$_DFF_P_/SI ... -16.39 (VIOLATED)

Both are scan inputs of chain flops. The first path leaves slice 3's chain 0 and crosses the die
to slice 4 through a BUFx6f, four BUFx3 of about 90 ps each and a round-4 repeater; the second
comes from the ``scan_in[2]`` port through two BUFx2 hold buffers. Their edges at the slice pins
are now sharp. What remains sits in the slice's view. Its setup arc at ``scan_in[0]`` is a
scalar -238.5 ps at SS, while the flat path from that pin of slice 4 gives 147.5 ps of data
(late), 22.7 ps of library setup and 357.2 ps of clock insertion inside the slice (early), that is
-187.0 ps: the view is 51.5 ps kinder. The view writer (``write_timing_model``) leaves the
constraints' timing derates out: a slow view written with both derates set to 1.0 is identical,
byte for byte, to the delivered one. So the slice's views carry no OCV on the slice's own clock
insertion and data paths, and the top's timing derates only its own wires and cells. About 40 ps
of the gap above is the 5% on the capture insertion, the rest on the data path, and the
launching slice adds its share on the clock-to-output arc. The top's own timing therefore keeps
about +34 ps at this pin where flat timing finds -18.1 ps, and the rounds, which repair no setup
at the top, had no reason to strengthen the four BUFx3 on the net. The next step is a setup and
hold uncertainty at each slice's clock pin in constraints/tre_top.sdc for the OCV that the views
leave out (about 5% of the slice's insertion and path on each side, some 50 to 60 ps), which
makes the top's rounds and sign-off see these paths, with the weak buffers on them sized up. It
has not been made. On ``top_10``'s routing and the flow's extraction, 40 ps more setup uncertainty
at the slice clock pins leaves setup at +2.5 ps at SS, and 55 ps more at -12.5 ps on 3 endpoints,
so the repair it asks for is small.
