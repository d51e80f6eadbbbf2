Slice run slice48j: leaves at their registers, port registers, slew on routed nets
==================================================================================

The recorded sign-off of ``slice48i`` (runs/slice_route_48h.rst) failed on three items:

* clock slew at TT, 102.2 ps on 70 register clock pins against 60 ps;
* port skew at SS, 62.6 ps on 2 of 202 port registers against 53.3 ps;
* slew, 8 pins up to 369.8 ps at SS against the kit's 320 ps.

Diagnosis
---------

The three were read on ``slice48i``'s routed database with sign-off's extracted parasitics.

**Clock slew.** All 70 pins hang on six leaf buffers of gated subtrees (three flow registers'
gates and three entries of the head-match FIFO). Each BUFx12 drove 11 to 19 registers whose
bounding box was at most 10 x 19 um, but the buffer stood 34 to 41 um from its farthest register.
The tree builder clusters the main tree's registers to 16 within 20 um, but builds a gate's
subtree as an H-tree whose leaf buffers stand at the branch points. Of 652 gated leaves, 140
reached farther than 20 um; of the main tree's 124 leaves, 4 did. The routed leaf nets run 54% on
M3, 32% on M2 and 13% on M4, about 37 ohm/um, where the estimates take M5 at 19 ohm/um.

**Port skew.** Sign-off's 202 port registers are the endpoints of the data inputs, the
startpoints of the outputs and the chains' first and last flops. The late one,
``u_context_pipeline.p3_word[2]``, is the first flop of chain 1, on ``clknet_leaf_46``, whose
input net ``clknet_4_14`` runs 100 um (75 um on M5) to six leaf buffers and reached them with 80 ps
of slew at TT. Placement estimates had put all port registers within 10 ps of their mean.

**Slew.** All eight pins are loads of one net, ``_12850_``, driven by an INVx4 at (18, 112) to
12 loads up to 40 um away and routed with 31 fF of wire. The routed repair judged slew on
placement estimates only, where the net stayed under the repair's margin.

Changes (commits 015700a to 557b3fe)
------------------------------------

* After the tree, a leaf buffer farther than the leaf diameter (20 um) from one of its registers
  moves to the centre of its registers, and where the registers themselves spread wider, half of
  them go to a twin buffer on the same input net (flow/scripts/clock_leaf_place.tcl). No level is
  added.
* The port registers are found as sign-off finds them and held within the port skew of their mean:
  after the tree and the stitch on estimates (15 ps), and in each routed repair round on the
  extracted parasitics (40 ps) (flow/scripts/port_register_retap.tcl, shared with the top).
* Each routed repair round finds the nets whose extracted slew passes 288 ps (320 ps less 10%) and
  gives their drivers twice the drive of the same function and threshold, or a BUFx4 beside a
  driver that has no larger size. A round is met only with no net past 320 ps.
* Each round reads the port budgets again once the extracted parasitics are loaded (see
  Sign-off).

Two tool problems of the routed repair came up on the way and are worked round in the scripts:

* a resized cell whose state was taken after the resize stayed locked over its neighbour, and
  legalization stopped on DPL-0033: the cell state and the incremental global router now come
  before every edit;
* the incremental detailed router stopped twice on DRT-1231 (no access point) at the scan input
  of an unchanged flop, ``u_heap_engine.root_pending_node[28]``, with or without a free site
  beside moved cells. With pin access computed again before the changed nets' global route, its
  first pass left 2 violations where it had left 423, and the round routed 2,775 nets with 0
  violations. The insertion of a buffer without a name crashed in the tool's name maker, so the
  slew buffer is named.

Stages
------

The run starts from ``slice48i``'s placement (commit 015700a and later, eight threads).

============== ======= ==================================================================
stage          minutes result
============== ======= ==================================================================
clock tree     about 5 179 leaves moved, 65 of them split, longest reach 44.7 to 25.0 um;
                       797 leaves, 796 hops between leaves on the chains; 1 port register
                       moved; 703 hold buffers; setup +15.5 ps, hold +10.0 ps on estimates
global route   5.0     no overflow, 387,116 um; setup -101.4 ps, hold -52.9 ps on the
                       router's own parasitics
detailed route 24.4    0 violations after 43 passes, peak 16.0 GB
repair round 1 ~15     before: setup -94.9, hold -52.7 ps; 10 drivers resized and 2 buffered
                       for slew; 508 hold buffers, 290 cells resized; 2,775 nets routed, 67
                       other nets rerouted; after: setup -20.0, hold +5.0 ps
repair round 2 ~12     1 hold buffer, 15 resized; 57 nets; setup -7.8, hold +5.2 ps
repair round 3 ~10     10 nets; setup +7.5, hold +5.2 ps, no net past 320 ps
============== ======= ==================================================================

Setup and hold in the table are the flow's own extraction with the flow's constraints.

Sign-off
--------

The recorded run on the database after round 3 (``signoff run signoff/tre_slice.toml --record
-j 6``, 14 minutes) ended FAIL, but not on the three items above: clock slew, port skew and slew
pass, and the checks only ask for their pending rows to go. It failed on hold at the dsp_data
inputs instead: -20.0 ps at SS on 23 endpoints and -13.4 ps at FF on 82, worst ``dsp_data[20]``
to ``dsp_data_q[20]``. The repair round had read the constraints before the extracted parasitics,
so its port budgets counted from a mean clock arrival other than sign-off's; each round now reads
them again after the parasitics.

A fourth round ran on the database of the third with that change (commit 557b3fe): 88 hold
buffers at the dsp_data inputs, 276 nets routed with 0 violations, setup +10.5 ps and hold
+5.2 ps in the flow's extraction, no net past 320 ps. The slice's ``make slice-repair`` now runs up
to four rounds. A clean build, with the constraints read after the parasitics from the first round
on, has not been run.

Sign-off of the database after round 4 (``--record``): setup +10.5 ps at SS, hold +6.5 ps, every
slack item of both modes and three corners, clock slew, port skew and slew pass. The first run on
it ended FAIL only because the pending list still held the three rows of ``slice48i``; they are
removed, and the recorded run of the table below is the one the README cites (``signoff run
signoff/tre_slice.toml --record -j 6``, 13 minutes, verdict SIGNOFF OPEN):

===================== ================================= ==================================
item                  slice48i                          slice48j
===================== ================================= ==================================
setup at SS           +7.7 ps                           +10.5 ps, TNS 0
hold at SS / FF       +7.7 / +3.8 ps                    +10.0 / +6.5 ps, both modes
shift setup           +5,618.3 ps                       +5,640.5 ps (output), +5,704.5 ps
clock slew at TT      102.2 ps on 70 pins               41.9 ps, none over 60
port skew at SS       62.6 ps on 2 of 202               30.6 ps, none over 53.3
worst slew at SS      369.8 ps, 8 pins over             278.8 ps, none over 320
IR drop VDD / VSS     0.27% / 0.28%                     0.27% / 0.28% (1.92 / 1.95 mV)
power at TT           33.9 mW                           33.9 mW
DRC, LVS, routing     pass                              pass
equivalence, RTL      pass                              pass
open                  --                                bench, coverage, mutants and gate
                                                        simulation, on the wide run's
                                                        saturated tie pair only
===================== ================================= ==================================

Cells
-----

======================== ============ ============
stage                    slice48i     slice48j
======================== ============ ============
synthesis                34,461       34,461
after the clock tree     37,125       37,267
routed and repaired      37,605       37,867
hold buffers             912          1,300
======================== ============ ============

The counts leave out the 3,579 tap cells and the fillers. The hold buffers are 703 at the tree,
508 in the first round, 1 in the second and 88 at the dsp_data inputs in the fourth.
