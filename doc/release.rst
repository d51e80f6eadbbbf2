==========================
Corbridge-TRE release 1.0
==========================

Release 1.0 hands off the engine (``tre_top`` with eight ``tre_slice``) and the slice after both
functional ECOs. **It is not signed off.** No level reaches SIGNOFF PASS, and the run that the
release calls for, ``make signoff`` from a clean checkout, has not been made. The release goes out
from the best routed databases, each with a recorded sign-off run, and this note says which they
are, what each run's verdict was and what stays open.

What is delivered
=================

=================== ================ =========================== ===================== =====================
Revision            Level            Routed database (run)       Figures from commit   Sign-off verdict
=================== ================ =========================== ===================== =====================
base                ``tre_slice``    ``slice48j``                557b3fe               SIGNOFF OPEN
base                ``tre_top``      ``top_5``                   2765780               SIGNOFF OPEN
ECO 1               ``tre_slice``    ``slice48j_eco1``           2841926               SIGNOFF OPEN
ECO 1 and ECO 2     ``tre_slice``    ``slice48j_eco2``           ca7a835               SIGNOFF OPEN
=================== ================ =========================== ===================== =====================

Each verdict is that of the level's recorded run (``signoff run signoff/NAME.toml --record``),
whose figures are in runs/signoff.csv; runs/index.rst lists the runs and their records. The hand-off
views of each revision (GDS, abstract, Liberty at SS and FF, netlist, SPEF, SDC of each mode) are
written by ``make views`` from those databases and are not committed; doc/integration.rst says what
each view holds. The views of ``top_5`` were written by that target's recipe (``level_views`` in
flow/rules.mk) on ``top_5``'s final files, since ``make top-views`` first runs the top's flow.

Standing of each level
======================

* Slice (``slice48j``): every physical and timing check of sign-off passes: setup +10.5 ps at SS
  with TNS 0, hold +6.5 ps at FF and +10.0 ps at SS in both modes, DRC 0, LVS, equivalence and the
  RTL comparison pass, IR 0.27% on VDD and 0.28% on VSS, SLVT 14.6%. The verdict is OPEN only on
  the bench's wide run and the three checks that it keeps from being judged (coverage, mutants,
  gate-level simulation).
* ECO 1 and ECO 2: both stages add or move at most 300 cells (118 for ECO 1, 194 for both) and
  their recorded runs are OPEN on the same four rows only: ECO 1 setup +4.3 ps at SS and hold
  +9.0 ps at FF, ECO 2 setup +6.8 ps at SS and hold +7.4 ps at FF.
* Top (``top_5``, on the views of ``slice48j``): its recorded run (commit 2765780) passed 22
  checks, among them DRC (0 markers), LVS, routing, equivalence, clock crossings, electrical, IR
  (2.00%, 14.0 mV at the bumps) and power (280.1 mW). Setup is met (+45.8 ps at SS, TNS 0). It
  misses hold at FF by 26.4 ps (8.5 ps at SS) into slice 0's ``dsp_data`` inputs, port register
  skew (65.9 ps against 53.3 ps at SS) and clock pin slew (139.2 ps at TT against 60 ps on 62
  pins), and the level item waits for the slice's OPEN run; these and the wide run's four rows are
  the pending rows under which it is OPEN. Flat timing across the hierarchy, an own check, fails
  (setup -158.3 ps at SS into slices 3 and 7, hold -40.8 ps at FF; runs/top_route_5.rst).

What stays open
===============

* Function. When more than 31 segments are inserted into one flow whose heap never empties, two
  segments with one sequence number can leave by heap position instead of arrival order (the
  saturated insert stamps, doc/design_review.rst). The bench's wide run fails on it at every level
  and in both ECOs, so coverage, mutants and gate-level simulation are not judged.
* Reproduction. ``make signoff`` from a clean checkout (every level and both ECOs to GDS and views,
  then all four sign-off configurations and the own scripts) has not been run. The first clean
  build of the slice (run ``slice_clean1``, runs/slice_clean_1.rst) ends its repair rounds 12.3 ps
  short of setup at SS, so the committed flow does not yet rebuild the delivered slice.
* Top: hold into slice 0, port register skew and clock pin slew, with their cause and one failed
  routed repair (run ``top_6``, runs/top_route_6.rst).
* Slice cells. The delivered slice and both ECOs hold HB4xp67 delay cells from their hold repair
  (597 in the base slice), cells that the flow otherwise leaves out, and the slice's Liberty
  understates them behind a slow input edge (doc/integration.rst, open items).
* The rows of signoff/pending, each with its figure and reason, and the open items of
  doc/integration.rst.

After the release
=================

The tie limit is fixed in the RTL (commit baeef0f): the stamp counter runs to 32, and an ahead
arrival is released in ``CNT_FULL`` once a flow's 32 stamps are used while its heap holds a node
(doc/plan.rst, Changes after freeze). The bench, coverage and mutation checks pass on it at both
levels, and both ECO benches pass. Every database listed above predates that change, so the next
release is built again from it: the slice first (run ``slice49``, runs/slice_route_49.rst), then
both ECO stages and the top on the new slice's views.

On that RTL the slice is signed off (run ``slice50``, runs/slice_route_50.rst, SIGNOFF PASS at
commit 168ff03), and so is ECO 1 on it (run ``slice50_eco1``, runs/eco_1_2.rst, SIGNOFF PASS at
commit b3c4e0e). ECO 2 now takes its forced pop from a registered decision, and on the ECO 1
database (run ``slice50_eco2r``) it is signed off too (SIGNOFF PASS at commit 3b485ef: setup
+10.0 ps at SS, hold +9.6 ps at FF, 156 cells added or moved). The top built on the slice's views
and repaired after routing (run ``top_10``, runs/top_route_10.rst) is signed off as well (SIGNOFF
PASS at commit 68f3087: setup +42.6 ps at SS, hold +8.6 ps at FF, IR 2.03%), and so is its next
run with the slices' missing OCV as uncertainty at their clock pins (run ``top_11``,
runs/top_route_11.rst, SIGNOFF PASS at commit fcf6860: setup +21.4 ps at SS, hold +8.3 ps at FF)
and the run after it with a wider setup margin on the scan nets into slices (run ``top_12``,
runs/top_route_12.rst, SIGNOFF PASS at commit ede1510: setup +37.2 ps at SS, hold +8.3 ps at FF),
on which flat timing across the hierarchy passes (setup +1.6 ps at SS, hold +5.7 ps at FF). The slice built from an empty folder at one commit
(run ``slice52``, runs/slice_route_52.rst) reproduces ``slice50``'s netlist and parasitics and
passes sign-off. No new release is cut until ``make signoff`` has run from a clean checkout; the
flows alone take longer than a working session, so its steps run in order in one clean clone,
each later step with the earlier ones marked done, and the clone's build folder is kept between
sessions.
