Top run top_14: the engine on the base slice's views, from an empty folder
==========================================================================

``top_14`` lays out the top on the views of the base slice ``slice54_slots``
(runs/slice_slots_54.rst) from an empty build folder, by the flow of commit 157b1e7: the flow of
``top_13`` at 58852de, whose routed repair rounds give a repeater for setup only to a net into a
slice pin whose wire takes at least 80 ps (runs/top_route_13.rst). ``top_13``'s routed database
was lost in its third round, so nothing of it is reused.

The base slice
--------------

``make FLOW_CORES=8 slice-views`` ran from an empty folder at commit 6b69a71 (whose slice flow is
that of 157b1e7) in 3 h 15 min. The frozen netlist (``6_final.v``) and the base slice's final
netlist have the checksums written in runs/slice_slots_54.rst (MD5 prefixes d9b76c6e and
3f1c07e7). A sign-off run of ``signoff/tre_slice.toml`` on it (``-j 2``, out folder
``build/signoff/tre_slice``, not recorded, beside the top's first steps) ends **SIGNOFF PASS**
with 30 checks passing, and its 18 figures are those recorded in runs/signoff.csv (setup
+3.6 ps at SS, hold +8.6 ps at FF, 35 ECO cells).

The top's steps
---------------

``make -o slice-views FLOW_CORES=14 top-views`` at commit 157b1e7. The synthesized top netlist
has MD5 prefix 1f7b5cb1.

======================== ======= ========= ===============================================
step                     threads took      result
======================== ======= ========= ===============================================
synthesis                14      1 min     --
floorplan to clock tree  14      14 min    7,921 hold buffers at the clock tree stage
global route             14      22 min    2,518 hold buffers at global route
detailed route           14      41 min    0 violations; setup +29.7 ps and hold -8.1 ps
                                           on the flow's extraction; peak 28.8 GiB
routed repair round 1    14      --        had not ended when this record was last changed
======================== ======= ========= ===============================================

Every figure up to the routed repair is that of ``top_13``'s third start (runs/top_route_13.rst),
at the same thread count.

Open
----

The routed repair rounds, the clock pin stage, the finishing steps and the views, the recorded
sign-off run of ``signoff/tre_top.toml`` and the own scripts that read the top (engine scan
shift, Vt mix and clock insertion of the top, flat timing) had not ended when this record was
last changed. ``top_12`` on ``slice50``'s views is the only signed-off engine until they pass.
