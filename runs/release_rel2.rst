Release run rel2: make signoff's steps in one clean clone
=========================================================

``rel2`` runs the steps of ``make signoff`` (scripts/rules.mk, full sign-off) in one clean clone
with an empty home folder, for release 1.0. The steps take longer than a working session
together, so they run in order as separate make calls in the clone, each later call with the
targets before it marked done (``make -o TARGET``), since the slice's chain of phony targets would
otherwise run its repair and finishing stages again. The clone's build folder is kept between
sessions. Nothing of this run is recorded yet.

Synthesis, floorplan, placement, clock tree and detailed route of the slice, and the top's
synthesis, ran at commit fcf6860 with six threads. The slice's first repair round was stopped to
leave memory to a top route, and the repair and every later step ran again from the route at
commit ede1510, which changes only the top's part of the repair script over fcf6860.

=================== ===================================================================
step                result
=================== ===================================================================
slice synthesis     34,845 cells
repair round 1      setup -52.0 ps, hold +7.5 ps
repair round 2      setup -20.4 ps, hold +7.7 ps
repair round 3      setup +11.7 ps, hold +7.7 ps, met
clock pin stage     setup +1.6 ps, hold +7.7 ps, 0 register clock pins over 55 ps at SS
final netlist       identical to ``slice50``'s (``6_final.v``, same checksum); final SPEF
                    identical but for its date line
=================== ===================================================================

The rounds give the figures of run ``slice52`` (runs/slice_route_52.rst) round for round.

The slice's sign-off step (``make signoff-slice``, that is ``signoff run signoff/tre_slice.toml``
from the clone, its default out folder, commit ede1510) ends **SIGNOFF PASS** with 29 checks
passing, among them ``lock`` and ``record``, whose 19 figures all match ``slice50``'s recorded
row in runs/signoff.csv (setup +1.6 ps at SS, hold +7.5 ps at FF). Both ECO stages and the
top's flow were running when this record was written.
