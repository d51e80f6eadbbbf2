Top run top_12: a wider setup margin on the scan nets into slices
=================================================================

``top_12`` starts from ``top_11``'s final routed database (runs/top_route_11.rst) and runs one
more round of the top's routed repair at commit ede1510, then the clock pin stage, ``do-finish``,
``do-gds`` and the views, at eight threads in the same clean clone. The round is numbered on from
``top_11``'s (8).

Cause and fix
-------------

Flat timing of ``top_11`` missed setup by 0.01 ps at SS on the chain hop from slice 3's
``scan_out[0]`` to a scan flop inside slice 4, where the top's own timing, with the slice clock
pins' 92 ps of uncertainty, kept +25.6 ps: on the net that crosses slice 3's edge the flat path
reaches the first top buffer 51 ps later than the top's timing on the slice's view. The top's
rounds had sized for setup only under a 20 ps margin. flow/scripts/slice_repair.tcl now gives the
top's sizing step a 40 ps setup margin (the slice's rounds keep 20 ps).

===== ========== ================= ============ ================ ==================== =============
round repeaters  cells resized     hold buffers changed nets     setup, hold after    nets over
                                                                 (routed, extracted)  320 ps
===== ========== ================= ============ ================ ==================== =============
8     0          9 (5 up, 4 VT)    0            39               +40.1 ps, +3.9 ps    0
===== ========== ================= ============ ================ ==================== =============

The sizing step found 5 endpoints under 40 ps, all scan nets into slices, and left one of them,
``slices[0].u_slice/scan_in[3]``, at +30.0 ps on its estimates. The round's detailed route took
36 minutes and peaked at 28.6 GB. The clock pin stage found no register clock pin over the limit.

Sign-off
--------

The recorded sign-off run of ``signoff/tre_top.toml`` (-j 6, commit ede1510, out folder
top12_rec) ends SIGNOFF PASS with 29 checks passing.

======================== ========================= =========================
figure                   top_11 (fcf6860)          top_12 (ede1510)
======================== ========================= =========================
setup, func              +21.4 ps SS, +99.1 TT,    +37.2 ps SS, +99.3 TT, +139.8 FF
                         +139.5 FF                 (``scan_in[0]`` into slice 0)
setup, shift             +4,948.4 ps SS            +4,952.2 ps SS
hold                     +8.3 ps FF, +20.3 SS      +8.3 ps FF, +20.1 SS
clock slew, port skew    49.4 ps, 23.7 ps          49.4 ps at TT, 23.8 ps at SS
IR                       2.03%, 2.02%              2.03% VDD, 2.02% VSS
DRC, LVS                 0, pass                   0, pass
cells placed at the top  43,685                    43,685
power                    284.8 mW                  284.8 mW
======================== ========================= =========================

Flat timing
-----------

``scripts/flat_timing.py --top build/signoff/top12_rec --block build/signoff/s50_slice_rec`` (out
folder build/own/flat_timing_top12) ends FLAT TIMING PASS in both modes at SS and FF:

========= ====================== ======================
mode      SS                     FF
========= ====================== ======================
func      setup +1.6 ps,         setup +180.1 ps,
          hold +20.1 ps          hold +5.7 ps
shift     setup +4,458.3 ps,     setup +4,888.7 ps,
          hold +20.1 ps          hold +5.7 ps
========= ====================== ======================

The worst setup path is now the slice's own, ``u_context_pipeline.p2_egress_word[57]`` inside
slices 0, 3, 4, 5 and 7 at +1.56 ps, the slice's sign-off figure (+1.6 ps, run ``slice50``); no
path that crosses a slice's edge is worse. The cause of the 51 ps on the net that leaves slice 3
(runs/top_route_11.rst, flat timing) was not settled; the 40 ps margin covers it on this
database, and the pin uncertainty and the margin are what a later top keeps.
