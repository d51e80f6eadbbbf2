Slice run slice52: a build of one commit from an empty folder
=============================================================

``slice52`` builds the slice from an empty work folder in a clean clone, by ``make slice-views``,
to show that the committed flow rebuilds the delivered slice (``slice50``, runs/slice_route_50.rst),
which had reused ``slice49``'s synthesis and placement and ran its later stages at the commits
that changed them.

Synthesis, floorplan, placement, clock tree and detailed route ran at commit 2d984fb with three
threads. The route was stopped twice to leave the machine's memory to the top's routes, and the
build went on from the route with ``make -o slice-route FLOW_CORES=8 slice-views`` at commit
94bca0b. The commits between them change only the scripts of the stages after the route (the
top's repeater step, the rounds' stop on an unchanged round and the incremental route's single
pass over each net), so every stage's inputs are those of 94bca0b.

=================== ===================================================================
stage               result
=================== ===================================================================
synthesis           34,845 cells
detailed route      0 violations
repair round 1      setup -0.3 to -52.0 ps, hold -0.6 to +7.5 ps, 8 hold buffers, 2,720 nets routed
repair round 2      -20.4 ps, hold +7.7 ps, 148 nets routed
repair round 3      +11.7 ps, hold +7.7 ps, 176 nets routed, met
clock pin stage     7 pins moved to nearby leaves, 2 buffered; setup +1.6 ps, hold +7.7 ps
=================== ===================================================================

The final netlist is identical to ``slice50``'s (``6_final.v``, same checksum), and so is the
final SPEF but for its date line.

A sign-off run of ``signoff/tre_slice.toml`` from the clone (-j 10, not recorded, out folder
s52_slice) ends **SIGNOFF PASS** with 28 checks passing. Its ``record`` check compares its figures
with ``slice50``'s recorded row in runs/signoff.csv and passes on all 19. The clone has no locked
limits beside it, so its ``lock`` check had nothing to compare (N/A); the recorded run of
``slice50`` passed it.
