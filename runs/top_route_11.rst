Top run top_11: the slices' missing OCV in the top's constraints
================================================================

``top_11`` starts from ``top_10``'s final database (runs/top_route_10.rst) and runs further
rounds of the top's routed repair at commit fcf6860, then the clock pin stage, ``do-finish``,
``do-gds`` and the views, at eight threads in a clean clone. The rounds are numbered on from
``top_10``'s (6 and 7).

Cause
-----

Flat timing of ``top_10`` failed setup by 18.1 ps at SS in the func mode on two chain flops' scan
inputs inside slices 4 and 0, where the top's own timing on the slice's Liberty kept about
+34 ps. The slice's views are written without the timing derates (a view written with them at
1.0 is identical), so they carry no OCV on the slice's own clock insertion and paths, and the
top's rounds, which repaired no setup, had no reason to strengthen the nets behind those pins
(runs/top_route_10.rst, flat timing).

Fix
---

* constraints/tre_top.sdc (slice views): each slice's clock pin carries 60 ps more setup
  uncertainty (92 ps) and 10 ps more hold uncertainty (18 ps) than the other clock pins, wherever
  the slice is read as its Liberty view: in the flow, in sign-off and in the written constraints.
  Flat timing reads the slice's netlist, whose cells the derates reach, and so skips it. The hold
  part replaces the 18 ps that the rounds set for their own session.
* flow/scripts/slice_repair.tcl: the top's rounds (``TRE_REPAIR_TOP``, formerly hold only) now
  repair setup by sizing alone before hold, with the slice's 20 ps setup margin.

On ``top_10``'s routing and the flow's extraction, the new constraints left setup at -17.5 ps on
3 endpoints and 5 under the 20 ps margin, all scan nets into slices: ``slices[0]``'s
``scan_in[2]`` and ``scan_in[3]`` and the ``scan_en`` of slices 3 and 7 (which the func mode
holds at 0), and ``slices[4]``'s ``scan_in[0]``.

===== ========== ================= ============ ================ ==================== =============
round repeaters  cells resized     hold buffers changed nets     setup, hold after    nets over
                 (setup; slew)                                   (routed, extracted)  320 ps
===== ========== ================= ============ ================ ==================== =============
6     2          5 VT swaps; 4     0            233              -17.9 ps, +2.5 ps    0
7     0          9 (3 up, 6 VT)    1            13               +21.0 ps, +5.2 ps    0
===== ========== ================= ============ ================ ==================== =============

The figures include the 92 ps and 18 ps at the slice pins. Round 6's two repeaters went on the
``scan_in[2]`` and ``scan_in[3]`` nets of slice 0 (140 um from their drivers). The resizer judged
the repeaters' new nets without parasitics (``EST-0027``: wire load models) and had the round
met; routed and extracted, ``scan_in[3]`` stayed at -17.9 ps, and round 7 sized its path up. This
is a weakness of the rounds at the top: a net that a round creates is judged without its wire
until the next round reads its extraction. Each round's detailed route took 40 and 37 minutes and
peaked at 28.7 and 29.0 GB. The clock pin stage found no register clock pin over the limit.

Sign-off
--------

The recorded sign-off run of ``signoff/tre_top.toml`` (-j 6, commit fcf6860, out folder
top11_rec) ends SIGNOFF PASS with 29 checks passing. Its effective constraints hold the 92 ps and
18 ps at each of the eight slice clock pins.

======================== ========================= =========================
figure                   top_10 (68f3087)          top_11 (fcf6860)
======================== ========================= =========================
setup, func              +42.6 ps SS, +145.4 TT,   +21.4 ps SS, +99.1 TT, +139.5 FF
                         +194.8 FF                 (``scan_in[3]`` into slice 0)
setup, shift             +4,948.3 ps SS            +4,948.4 ps SS
hold                     +8.6 ps FF, +20.1 SS      +8.3 ps FF, +20.3 SS
clock slew, port skew    49.4 ps, 23.8 ps          49.4 ps at TT, 23.7 ps at SS
IR                       2.03%, 2.02%              2.03% VDD, 2.02% VSS
DRC, LVS                 0, pass                   0, pass
power                    284.8 mW                  284.8 mW
======================== ========================= =========================

Flat timing
-----------

``scripts/flat_timing.py --top build/signoff/top11_rec --block build/signoff/s50_slice_rec`` (out
folder build/own/flat_timing_top11) passes the shift mode and the FF corner (hold +5.4 ps) and
fails setup in the func mode at SS by 0.01 ps on one endpoint (from -18.1 ps on two):

    slices[4].u_slice/u_flow_registers.g_flow[12].stored_age_stamp[8]$_DFF_P_/SI ... -0.01 (VIOLATED)

It is the chain hop from slice 3's ``scan_out[0]`` to slice 4's ``scan_in[0]``, where the top's
own timing keeps +25.6 ps with the 92 ps of uncertainty. Timed path by path on sign-off's SS
parasitics, the two agree on the top's buffers and the slice's path behind its pin (147.5 ps), and
the view's clock-to-output arc is derated by the constraints' 5% (680.3 ps against 647.9 ps with
the derate at 1.0). They differ at the net that crosses slice 3's edge: the flat path reaches the
output of the first top buffer on it (``place7220``, a BUFx6f) 51 ps later than the top's timing
on the view, with 168.8 ps through that buffer and the wire ahead of it, against 60.6 ps. The
slice's internal part of that net, from its last BUFx16f to the pin, is in the view's arc at the
view's own load; which of the two timings holds the truer wire there has not been settled. The
next run (``top_12``) gives the sizing step of the top's rounds a 40 ps setup margin, which
strengthens the buffers on this hop and on the other scan nets into slices.
