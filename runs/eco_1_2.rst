ECO 1 and ECO 2 on the routed slice: rehearsal on the detailed route
====================================================================

Both ECOs are stages on a routed database (``eco/eco1/eco.tcl`` and ``eco/eco2/eco.tcl``, run by
``make slice-eco1`` and ``make slice-eco2``). This record covers a rehearsal on a copy of the
slice's detailed route (``5_2_route.odb``, before the routed repair), because the repaired and
finished ``build/tre_slice/final.odb`` did not exist during this work. Nothing here is signed off.

Finding the logic
-----------------

The mapped netlist keeps the register names of the RTL and none of the gate or net names, and the
mapper had folded the stamp term of every key compare into the compare tree, so no net carries
``stamp_before``. The base and patched RTL were synthesized to plain gates with their wire names kept;
both netlists and the routed one were cut at the registers, macro outputs and ports, nets were matched by
simulation (random values, and values from a SAT solver that make the wanted term true), and
each match was confirmed by a SAT proof. The scripts then name every existing signal by the cell pin
that drives it.

ECO 1 uses the fact that the patched term is the exact inverse of the base one: on equal sequences
the compare result is inverted, and elsewhere it is unchanged. Each compare's result, or a term of
it, is therefore spliced through an XNOR with "the sequences differ", which is built from the
compare's own span equalities where the netlist has them and from new exclusive ors of the sequence
bits where it does not.

* Root, level-2 insert and pop, level-3 insert: one term each.
* Level-1 insert: two terms, since its node mux reads a term of the compare that its result does
  not pass through. A first version with one flip failed sign-off's equivalence on 42 bits of
  ``g_stage[2].out_node``.
* Level-1 pop: one term. Level-3 pop: its take-left is the AND of two terms that five gates read
  together, so the AND output is flipped (when both children are occupied) and the other four gates
  read it on both inputs. Its sequence bits 0, 2 and 3 exist on no net, so the left and right node
  bits are rebuilt from the raw bank words and the bypass (six AO22).

ECO 2 adds the four ``u_config.watermark`` scan flops on the timeout register's clock leaf
(``clknet_leaf_33``), ahead of timeout bit 0 in its chain, their load and reset logic, the write
decode of address 2 from the existing timeout and window decode, the read of address 2 onto the
response word's sequence bits 0 to 3, the 4-bit compare with the heap count, and the gating of the
arrival decision: the ahead-arrival term, insert and heap-full are cleared at the watermark, and the
expiry action and the partial hold term that the input FIFO reads are forced. The first version
missed two places where the mapper had used the shared terms directly (the count update read the
inverted ahead-arrival term, and the FIFO pointers a partial hold term), which the proofs over
every register found.

Cells and sign-off checks
-------------------------

========================= ============ ============ ===========================================
figure                    ECO 1        ECO 1 + 2    note
========================= ============ ============ ===========================================
cells added               46           94           ECO 2 adds 48, four of them flops
cells moved               0            0            legalization moved only new cells
eco_cells (limit 300)     46           94
frozen                    pass         pass         4 new sinks on ``clknet_leaf_33`` allowed
equiv                     fail         fail         only ``u_input_fifo.g_entry[*].stored[40]``
========================= ============ ============ ===========================================

Sign-off ran with ``--only equiv,frozen,goals`` on the placed rehearsal databases, with a copy of
each configuration whose ``odb`` and ``frozen.start`` point at the rehearsal files (out folders
``build/signoff/ecophys_rehearsal_eco1`` and ``ecophys_rehearsal_eco2``)::

    FAIL  equiv  5 of 6 items passed
          fail registers: 10 of 8159 registers' next states differ from the synthesised netlist:
          u_input_fifo.g_entry[0].stored[40], ...

The ten failing registers are a fault of the base database, not of the ECO. In ``3_place.odb`` the
long-wire buffer ``wire7627`` takes ``dsp_data_q[40]`` (QN pin net ``_06013_``) towards the input
FIFO, and from ``4_cts.odb`` on its input is ``_00453_``, the QN of
``u_context_pipeline.flow_write_flow[4]``, so every FIFO entry's bit 40 stores the wrong register.
The scan re-stitch after the clock tree rewired the buffer's input, and the base slice's own
equivalence fails on the same ten registers. The stitch is fixed in the flow (commit 6e9e00b), so
a rebuilt base clears them.

The ``goals`` check errors on the limits' bench and die-area goals, which need the bench and
placement checks in the same run. The ECO's own goal, ``eco_cells``, was computed (46 and 94).

A first frozen run listed the ECO's cells and the spliced base gates in ``except``, which the check
rejects ("13 frozen.except names that match no change"): its ``logic`` item reports the registers
whose logic changed. The lists now name those registers (411 for ECO 1, 658 for both), and the
spliced gates are named in the configuration's comments.

Timing
------

Worst slack of the paths through the spliced driver pins, before the edit and after it, with
parasitics extracted from the routed wires and the new nets not yet routed (placement only, so the
after figures are estimates that leave out the new wires):

============================ ========== ========== ========== ==========
paths                        setup SS   setup FF   hold SS    hold FF
============================ ========== ========== ========== ==========
ECO 1 compares, before       +231.4     +505.5     +75.7      +28.7
ECO 1 compares, after        +117.5     +433.4     +85.1      +33.0
ECO 2 decision, before       +149.5     +433.7     +65.9      +33.5
ECO 2 decision, first try    -26.9      +351.7     +83.7      +42.9
ECO 2 decision, after        +9.8       +369.6     +83.7      +42.9
============================ ========== ========== ========== ==========

ECO 1 costs about 114 ps on the sift compare at SS, and leaves 117.5 ps, above the 80 ps margin.
ECO 2 first missed by 26.9 ps on the path into ``u_input_fifo.level[2]``, through the inverted
ahead-arrival term, a new NOR3 and OR3 and the AND on the FIFO's partial hold term. Making those
gates SLVT and larger gained only 1.6 ps. The late term now enters the last gate of each forced
term (one OA21 on the hold and inverted expiry terms), which leaves +9.8 ps before the new wires
are routed, so the routed figure must be checked. No hold repair was needed on new paths.

Routing
-------

``route_changed_nets`` did not complete on the rehearsal database. The detailed router's first
pass went from 0 violations at 20% to 648,772 at 30% and 1,050,616 at 60%, all on nets that it had
read with wires (``dsp_data_q[59]``, ``net6210``, small M3 markers), while the same database gave
404 in the routed repair's read-back check and about 2,300 in that stage's first pass. The run was
at 18 GB at 60% and was stopped. The next tries first ran the routed repair's read-back check in
the same session, as that stage does. The first was ended during the check, at 31 GB, when the
slice's own routed repair reached 49 GB beside it, and the second stopped on an error in the ECO's
placement procedure. The third found the same 404 read-back violations as the repair, but the check
left the process at 41 GB, and the kernel's out-of-memory killer ended it in the router's pin
access.

Two probes narrowed the cause. The same procedure, routing again one two-pin net of the unedited
database (``net7624``), stayed at 0 violations to 50% of the first pass. The ECO without the
incremental global-route wrapper (``global_route -start_incremental`` and ``-end_incremental``)
jumped to 648,679 at 30% as before. A third probe extracted parasitics (as the stage does for the
"before" timing) and then rerouted the one net: 650,714 violations at 30%. Removing the extracted
networks from the block before routing did not help (648,679 again), so the extraction itself
changes the routed wires in a way that the router then reads as violations (the incremental route
procedure notes that extraction reorders every wire). The stages now extract only after routing,
and the timing before the ECO comes from a session of its own. The routed repair extracts before
routing too, but runs its read-back check first, which may be why it is not hit. With the change,
the ECO 1 rehearsal's first pass ended with 375 violations and the second was at 330 when the run
was stopped for time, so it was not seen to finish clean. Until a routed run completes, the ECO databases have no wires on their changed nets (154 for
ECO 1), and routing, antennas, DRC, LVS and timing on extracted wires were not checked.

Open
----

* Apply both stages to ``build/tre_slice/final.odb`` once it exists. The driver pins are taken
  from the detailed route and must be checked against the repaired database, where the repair may
  have resized them (their names stay).
* Route the changed nets (above), then run the full configurations.
* The base fault at ``wire7627`` fails equivalence at every level until the base is rebuilt with
  the stitch fix. The scripts name cells of synthesis and placement, which the fix leaves as they
  are, and must be checked against the rebuilt database all the same.

ECO 1 on slice48i
-----------------

``make slice-eco1`` ran the stage of commit 71a6926 on the final database of ``slice48i``, where
the routing, fill, write and closing extraction now follow the order of the routed repair. It
added 46 cells and moved none. The incremental route of the 154 changed nets ended with 0
violations (367, 79 and 62 in the first passes, 42 other nets rerouted).

The whole sign-off run of ``signoff/tre_slice_eco1.toml`` (11 minutes, not recorded) passed the
frozen check (8 of 8), the ECO's goal (46 cells against 300), equivalence and the RTL comparison
against the patched RTL, DRC, LVS, routing, power (33.9 mW) and IR (0.28%). It failed on:

* setup at SS, -76.8 ps on 149 endpoints through the changed compares::

      fail setup/func/SS: -0.076754 ns (at least 0), u_heap_engine.g_level[3].u_level.read_address[7]$_DFFE_PP_/QN
           to u_heap_engine.g_level[2].u_level.write_data[45]$_DFF_P_/D; 149 of 17185 endpoints miss

  Placement estimates had left the changed compares +117.5 ps; the routed paths are not yet read.
  Hold is +3.8 ps at FF, as in the base;
* the base's clock slew, port skew and slew items, which the revision inherits.

ECO 2 has not run on slice48i.

ECO 1 and ECO 2 on slice48j
---------------------------

Both stages ran on the final database of ``slice48j`` (after its fourth repair round, commit
557b3fe). ECO 1 now takes the level-3 pop compare's late equality term (the sequence-equal AND of
the base) at its last OR instead of its first, and every flip is an XNOR2x2 instead of an XNOR2x1
(commit 015700a).

============ ======= ======= =============== =================== ===========================
stage        added   moved   changed nets    setup at SS         hold
============ ======= ======= =============== =================== ===========================
ECO 1        46      0       154, 0 viol.,   -99.9 ps, 199       +35.0 ps on the new cells;
                             36 others       endpoints           +6.6 ps at FF in sign-off
                             rerouted
ECO 2 on     48      0       109, 0 viol.,   -176.2 ps (stage's  +19.5 ps on the new cells
ECO 1                        27 others       extraction)
                             rerouted
============ ======= ======= =============== =================== ===========================

The sign-off run of ``signoff/tre_slice_eco1.toml`` (-j 4, not recorded) ended SIGNOFF OPEN with
24 checks passing: frozen (8 of 8, no change outside the ECO), the 300-cell goal (46), equivalence
and the RTL comparison against the patched RTL, DRC, LVS, routing, IR (0.27% and 0.28%), clock
slew (41.9 ps), port skew (30.6 ps) and slew. It is held open by setup and by the wide run's
pair. The worst path::

    u_heap_engine.g_level[3].u_level.read_address[7] (launch 430.0 ps)
      ... _57480_ AND5 (1,002.6) -> _57572_ AO221 -> _57736_ OA31 -> _57737_ AND2 (1,097.6)
      -> eco1_l3_pop_flip XNOR2x2, 17 loads, 16.7 fF (1,174.3, slew 80.9 ps)
      -> _57747_ NAND2 (1,235.2) -> place5759 BUFx3, 34 loads (1,312.7) -> ... write_data[45]
    required 1,360.9 ps, arrival 1,461.5 ps, slack -100.6 ps (stage extraction)

On ``slice48i`` the worst path ran through the equality term into the flip; with the term moved,
it runs through the base compare itself, whose result reaches the flip at 1,097.6 ps. The flip
costs its own 77 ps and a slower edge into the next two stages. ``scripts/sift_margin.tcl`` keeps
128.0 ps on the compare's path to the read address, but not on this path to level 2's write data,
which is listed as a weakness of that check (pending row ``own_sift_margin``; the check now times
every compare result that ECO 1 inverts). The next step is to fold the inversion into the compare's
last gate, ahead of its fanout.

ECO 2 ran on the ECO 1 database of ``slice48j`` with the same driver names. Its first sign-off run
failed on parasitics, power and IR: the four watermark flops had been created with plain brackets
in their names, where the database holds every register's name with escaped brackets, so the
extraction's pins did not match them (11 nets). Named like the base registers (commit e8f1996), the
stage ran again with the same result after routing (48 cells, 109 nets, 0 violations, setup
-176.2 ps), and the sign-off run of ``signoff/tre_slice_eco2.toml`` (-j 8, not recorded) ended
SIGNOFF OPEN with 24 checks passing: frozen (no change outside the two ECOs), the goal (94 cells
for both against 300), equivalence and the RTL comparison against the ECO 2 RTL, parasitics, DRC,
LVS, routing, power (33.9 mW), IR (0.27% and 0.28%), clocks and electrical. Hold is +2.7 ps at FF
and +12.4 ps at SS. It is held open by setup, -176.2 ps at SS on 326 of 17,193 endpoints, worst
``u_context_pipeline.p1_forward_two`` to ``u_input_fifo.level[2]``, by its record row and by the
wide run's pair.

Third attempt on slice48j (commit 6da16eb)
------------------------------------------

The paths of both misses were read on the routed ECO databases with sign-off's SS parasitics
(OpenROAD sessions on ``build/tre_slice_eco1/final.odb`` and ``build/tre_slice_eco2/final.odb``,
the flow's SDC in picoseconds; the worst slack there equalled sign-off's, -99.9 and -176.2 ps):

* ECO 1 fails on 199 endpoints behind four compares, not one: besides the level-3 pop flip
  (XNOR2x2 of LVT, 77 ps into 17 loads), the level-1 pop flip reaches ``pop_root`` at -74.5 ps
  through its OR5 and OR2 of LVT. Making the flip SLVT gained 16.4 ps. Sizing and threshold swaps
  alone (``repair_timing -setup -skip_buffering``, the routed repair's settings) reached +10.5 ps
  with 168 cells resized, 119 of them threshold swaps, so no further restructure was added.
* ECO 2 fails through the ahead-arrival term (``_41313_``, about 1,200 ps at SS), behind which the
  action adds a NOR2 and an OR2 on the expiry term and an OA21 on the input FIFO's hold term.
  Sizing alone stopped at -38.8 ps with every cell on the path SLVT. With the term moved into the
  last gate of each late load (an OA21 behind the head expiry's AOI211, OAI21 copies for the
  expiry buffer and the hold, and a buffer for the slower loads of the term; 8 cells), sizing
  reached -0.5 ps on the same parasitics, where new nets carry 0.25 fF per micron of their span.

Each ECO stage now ends in the routed repair's rounds (``make slice-eco1``, ``slice-eco2``), with
pins left unswapped and the clock tree's sinks unmoved. The ECO 1 stage routed its 46 SLVT cells
with 0 violations at -83.8 ps (from -99.9 ps), and the first repair round's sizing reached
+20.1 ps on its estimates (107 cells resized, 5 hold buffers), but its incremental route stopped
on DRT-1231 at ``root_pending_node[28]/SI``, a flop that kept its place and nets, in both tries:
with the changed cells' nets only (2,318 and 120 violations in the first two passes), and with the
nets of every cell within 1 um and one row of a changed cell (2,232 nets; 7,811 and 486). The
route now reads the pins that DRT-1231 names from the session's log, rips up their cells' nets and
routes again, at most twice. With it, the first round's route stopped once more at the same pin, ripped up
that flop's nets and finished with 0 violations (2,236 nets routed, 68 others rerouted), and the
round closed at setup +4.3 ps and hold +8.7 ps on its own extraction, so no second round ran.

ECO 1's sign-off run (``signoff/tre_slice_eco1.toml``, commit 3b2f3ac) passed 24 checks, among
them slack in both modes and three corners (setup +4.3 ps at SS, +222.9 ps at TT, +313.8 ps at FF;
hold +9.0 ps at FF, +12.2 ps at SS), clocks, electrical, equivalence, DRC, LVS, routing, IR
(0.28%) and power (33.9 mW). It failed on frozen placement: the repair's legalization moved eight
gates and one read address register by at most 0.5 um, which the configuration now names under
``except`` (commit 2841926); run again with ``--record`` on that commit, it ended SIGNOFF OPEN with
25 checks passing and only the wide run's four rows open (bench, coverage, mutants, gate
simulation; runs/signoff.csv). Its figures: 109 cells added (46 of the ECO, the rest the repair's
hold buffers and fill around them as the check counts them), 9 moved, 84 resized, ``eco_cells``
118 against 300, 2,170 nets rerouted.

============ ======= ======= ========= =============== ========== ==========
ECO 1        added   moved   resized   setup SS        hold FF    route
============ ======= ======= ========= =============== ========== ==========
slice48i     46      0       0         -76.8 ps        +3.8 ps    0 viol.
slice48j     46      0       0         -99.9 ps        +6.6 ps    0 viol.
third        109     9       84        +4.3 ps         +9.0 ps    0 viol.
============ ======= ======= ========= =============== ========== ==========


ECO 2, third attempt
--------------------

``make slice-eco2`` ran the restructured stage (commit 6da16eb; 56 cells) on the ECO 1 database
of the third attempt. The stage routed its 843 changed nets with 0 violations at -144.9 ps (from
-176.2 ps), and the routed repair's first round (113 cells resized, 82 of them threshold swaps,
3 hold buffers) routed 1,070 nets with 0 violations and closed at setup +6.8 ps and hold +7.4 ps,
so no second round ran. The sign-off run of ``signoff/tre_slice_eco2.toml`` with ``--record``
(commit ca7a835, with the repairs' moved gates listed under ``except``) ended SIGNOFF OPEN with
25 checks passing and only the wide run's four rows open: setup +6.8 ps at SS, +212.0 ps at TT,
+314.1 ps at FF; hold +7.4 ps at FF and +14.7 ps at SS; IR 0.28%; power 33.9 mW. Figures for both
ECOs against the base: 175 cells added, 19 moved, 176 resized, ``eco_cells`` 194 against 300,
3,439 nets rerouted.

ECO 1 and ECO 2 on slice49
--------------------------

The slice was rebuilt as ``slice49`` after the stamp counter was widened to 6 bits (commit
baeef0f), so the scripts were derived again for the new netlist. The heap's RTL is unchanged, but
the mapper built every compare anew, and the arrival decision now holds ``stamps_exhausted``. None
of the old cell names carried over, and several old structures did not either: matched against
the old netlist by simulation and SAT, 15 of the 124 logic signals that the old scripts name had
no equal in the new one.

We derived both ECOs the same way as the first time, on the synthesized netlist: cut at registers,
macro outputs and ports, nets matched by simulation and each match proved by SAT. The cell lists
are now written by ``eco/derive/eco_cells.py`` from the synthesized netlist, and the scripts name
each signal by its driving cell as before. Each list was proved equal to the patched RTL on every
register and output (8,188 registers for ECO 1, 8,192 with the watermark) by applying the
``eco.tcl`` lines to the netlists written from the floorplan and clock tree databases of both
slice49 placements.

* ECO 1 has 43 cells. The flip points were found again by flipping candidate nets where the two
  sequences are equal. The level-1 insert compare again needs two terms, since its node mux reads
  two terms of the compare, neither of which passes the other. A single flip, or a pair with the
  compare's result, failed on up to 21 bits of ``g_stage[2].out_node``. The level-3 pop compare
  now has a single flip point, but its sequence bits 2 and 3 and the insert compare's stored bit 2
  exist on no net and are rebuilt from the bank words, the bypass and the pair select.
* ECO 2 has 53 cells. The arrival term of the old scripts no longer exists as a net. The ECO now
  clears the room term (no heap full or stamps exhausted, and not beyond the window) and the full
  term, and forces the expiry's due term and the hold. The release decision reads the room term
  through an inverter, which is given the base room term with the watermark case added. The input
  FIFO's commit reads the hold through an OR3 of twelve loads, so that OR3 keeps the base hold and
  the action enters behind it in both polarities. The four flops take the clock leaf, scan enable
  and scan input of timeout bit 0 from the routed database (``net_of`` in ``eco/eco_edit.tcl``).

The ECO 2 arrival term is late (about 1,130 ps at SS, from the window and ahead compares). With the
action behind an AND3 and the forced terms' OR gates, placement estimates on the first slice49
tree database gave -148.4 ps through the hold and the FIFO commit into ``u_input_fifo.level[2]``.
With the action in the last gate of each forced term and the commit gate restructured as above,
sizing alone (the routed repair's settings on estimates) reached -5.4 ps there. The core was then
widened and the slice placed again, and on that tree database, where the base itself has only
+1.4 ps, the same form reached -31.7 ps. Taking the late terms into the expiry's due term in one
OA31 brought it to -14.5 ps, which is left to the routed repair's rounds.

Both stages were rehearsed on a copy of slice49's detailed route (``5_2_route.odb``, before the
base's routed repair), ECO 2 on the rehearsal's ECO 1 result:

===== ===== ============ =================== ==================== =================
stage cells changed nets first pass, final   slack at the drivers through new cells
===== ===== ============ =================== ==================== =================
ECO 1 43    834 (+38)    1,851, 0 violations -60.9 ps             -92.1 ps
ECO 2 53    911 (+29)    2,409, 0 violations -87.9 ps             -122.3 ps
===== ===== ============ =================== ==================== =================

These are setup figures at SS on the stage's own extraction, on a base that had not been repaired
(its worst path was -136.0 ps after ECO 1), so they only show that both scripts run and route
cleanly on the new database. Sign-off's ``equiv`` and ``frozen`` checks on the rehearsal's ECO 2
database (a copy of ``signoff/tre_slice_eco2.toml`` pointing at it, out folder
``build/signoff/ecoredo_reh_eco2``) both passed: equivalence with the ECO 2 RTL on 6 of 6 items,
and frozen with 659 registers' logic changed and 4 new clock sinks.

The base's routed repair was still running at the end of this work (``slice49`` round 1 at setup
-126.9 ps and hold -22.6 ps, round 2 at -86.8 ps and -29.8 ps), so ``build/tre_slice/final.odb``
of slice49 did not exist, and ``make slice-eco1`` and ``make slice-eco2`` were not run. The
sign-off runs of ``signoff/tre_slice_eco1.toml`` and ``signoff/tre_slice_eco2.toml`` on the ECO
databases were not run either. In their place both stages were run on a copy of the base after its
first repair round (``5_route.odb``, filled and extracted), ECO 2 on that ECO 1 result, each
without the repair rounds and finishing steps that ``eco/rules.mk`` adds. Sign-off then judged
equivalence, frozen, parasitics and slack on each, with copies of the configurations that point at
these databases and at the base copy as ``frozen.start``.

===================== ============ ============ ==================================================
figure                ECO 1        ECO 1 + 2    note
===================== ============ ============ ==================================================
cells added           43           96           ECO 2 adds 53, four of them flops
cells moved           0            0            legalization moved only new cells
nets rerouted         800          1,623
changed nets routed   841 (+41)    928 (+18)    0 violations after the router's passes
setup at SS           -126.9 ps    -218.5 ps    base after its first repair round: -126.9 ps
setup at FF           +274.1 ps    +204.5 ps
hold at FF            -21.5 ps     -26.7 ps     base after its first repair round: -22.6 ps
hold at SS            +16.6 ps     +17.3 ps
equiv, frozen         pass         pass         659 registers' logic and 4 clock sinks allowed
===================== ============ ============ ==================================================

Out folders: ``build/signoff/ecoredo_reh_r1_eco1`` and ``build/signoff/ecoredo_reh_r1_eco2``
(``--only equiv,frozen,parasitics,slack``). ECO 1 adds nothing to the base's misses: its worst
setup path (``flow_write_enable`` to ``p2_egress_word[6]``) and its one hold miss
(``capture_node[46]`` to the scan input of ``p2_expect[10]``) are the base's own, and the stage put
the paths through the new cells at -56.5 ps. ECO 2 is 91.6 ps worse than the base at SS::

    fail setup/func/SS: -0.21854 ns (at least 0), u_context_pipeline.flow_write_enable$_SDFF_PN0_/QN
         to u_input_fifo.credits_owed[2]$_SDFF_PP0_/D; 253 of 17291 endpoints miss

The path runs from the window compare (``_41729_``, 1,334 ps) through ``eco2_ahead_here`` and
``eco2_action_inv`` into ``eco2_commit_n``, a NAND2x1 that now drives the eleven loads of the
FIFO commit's OR3 (13.6 fF, 152.6 ps of slew, 74.5 ps). The script now places a NAND2x2 there. The
routed repair's rounds, which size these cells, were not run on either database, so the figures
above are the stages' own and not those of ``make slice-eco1`` and ``make slice-eco2``.

Open
~~~~

* Run ``make -o slice-final slice-eco1`` and ``make -o slice-eco1 slice-eco2`` in the slice49
  clone once its ``final.odb`` exists, then both sign-off configurations. The slice's own repair
  must close first, since its misses carry into both revisions.
* ECO 2's late arrival term leaves the most work to the repair. If sizing stops short, the next
  step is to take the action into the FIFO's commit loads one gate later, as done for the hold.

ECO 1 on slice50
----------------

``make -o slice-final FLOW_CORES=4 slice-eco1`` ran in the slice50 clone on its signed-off
database. The stage placed ECO 1's 43 cells (662 fillers taken out) and routed their nets. The
first repair round met setup and hold on the flow's extraction (setup +11.4 ps, hold +9.1 ps), with
25 hold buffers and 48 cells resized, 24 of them to a larger size.

The recorded sign-off run (started at commit 0386f03) passes equivalence, LVS, parasitics and
slack, with setup +11.4 ps at SS and hold +7.9 ps at FF in both modes, and fails the frozen check
on placement:

    fail placement: 8 changes: _40746_ (was 49.68 189.0 R0, is 49.68 189.27 MX), _54966_ (was 62.964 121.77 MX, is 62.964 122.31 MX), ...

The repair round locks every cell that keeps its master and place, so the 24 upsized cells were
legalized again and 8 of them moved. The repair must size within each cell's footprint, or leave
a cell whose larger size does not fit in place, and the stage then run again. ECO 2 was started
on this database and was still in its stage at the last landing.

ECO 1 on slice50, in place
--------------------------

The repair rounds after an ECO now lock a resized cell in its place when its new size overlaps no
other cell there, and only the others are placed again (``place_changed_cells`` in
flow/scripts/route_changed_nets.tcl). Two other forms were tried on the stage's database first and
stopped:

================================ ============================================ ====================
form (commit)                    round                                        setup, hold after
                                                                              routing
================================ ============================================ ====================
misfits take their former size   1: 16 resized, 8 in place, 8 given back      -34.6 ps, -4.1 ps
(6fe7a25)                        their size
misfits held at their former     2: setup repaired again around 6, then 2     -15.3 ps, +9.0 ps
size, setup repaired again       held cells; repair itself ended at -17.4 ps
(4b08f79)
misfits move by themselves       1: 8 in place, 8 placed again                +4.9 ps, +9.6 ps
(ea7aee1)
================================ ============================================ ====================

``make -o slice-final FLOW_CORES=4 slice-eco1`` then ran the stage and the rounds again in the
slice50 clone at commit ea7aee1. The first round met setup and hold on the flow's extraction and
routed 0 violations, so no second round ran. Of the base cells, 7 now stand elsewhere (8 were
placed again and one came back to its own place); eco/derive/moved_cells.tcl lists them for the
frozen section's except list of signoff/tre_slice_eco1.toml, and ``signoff run --only frozen``
passes with them named (out folder eco1_51_frozen). A first list that wrote each bracket as a
one-character wildcard failed the check ("1 frozen.except names that match no change"), since
the list takes names as the check prints them.

The recorded sign-off run of ``signoff/tre_slice_eco1.toml`` (-j 3, started at commit b3c4e0e,
out folder eco1_51_rec) ends SIGNOFF PASS with 29 checks passing: frozen (ports, pins, outline,
clock tree, logic and placement unchanged but for the listed registers and the 7 moved cells),
equivalence and the RTL comparison against the ECO 1 RTL, slack in both modes and three corners
(setup +4.9 ps at SS, +225.0 ps at TT, +310.0 ps at FF; hold +9.1 ps at FF, +23.8 ps at SS),
clocks (48.4 ps of clock slew, port skew 42.4 ps), electrical, DRC, LVS, routing, IR (0.22%),
power (34.4 mW), bench, coverage, gate-level simulation, mutants and the ECO's goal. Its figures:
71 cells added, 7 moved, 33 resized, ``eco_cells`` 78 against 300, 1,857 nets rerouted.

ECO 2 on slice50
----------------

``make -o slice-eco1 -o slice-final FLOW_CORES=4 slice-eco2`` ran at commit ea7aee1 on the signed-off
ECO 1 database. The stage placed and routed ECO 2's 53 cells with 0 violations at -85.8 ps at SS
(-84.2 ps in an earlier try on the first ECO 1 database). The repair rounds do not close it:

===== ========================= ========================== =====================================
round repair on estimates       after routing              changes
===== ========================= ========================== =====================================
1     -85.8 to -36.7 ps         -44.6 ps, hold +6.4 ps     278 cells resized (20 in place, 28
                                                           placed again), 5 hold buffers
2     -44.6 to -44.9 ps         stopped                    69 cells resized, no gain
===== ========================= ========================== =====================================

The worst path after the first round, read on its database and extraction, runs from the context
bank's read data through the ahead compare's carry chain (MAJx2 gates) to the XNOR ``_41729_``
at 1,211.5 ps, then through ``eco2_expiry_due`` (OA31x2, 54.6 ps, five loads), the base NAND2
``_41434_``, the FIFO commit's OR3 ``_44693_`` and its twelve-load buffer into
``u_context_pipeline.p2_egress_word[37]`` (-44.6 ps). Every gate on it is already SLVT, so sizing
and threshold swaps have nothing left, and the rounds may not buffer on a routed database (RSZ-0074,
flow/scripts/slice_repair.tcl). The OA31 takes the late compare on its first OR input, and the
base path had +1.6 ps at sign-off, so any gate that ECO 2 puts behind that compare costs about its
own delay. The rounds were stopped after the second; closing ECO 2 needs its logic restructured
so that the watermark case enters behind the late compare, derived and proved as the first time.

In the ECO 1 netlist the base due term ``_41432_`` (AO211, net ``_20550_``) does not read the
compare at all; ECO 2 makes it ``due_base & (XNOR | ahead5 | not_taken)``, so the compare's XNOR
now reaches the five loads of ``_20550_``: the NAND2 ``_41434_`` (whose output feeds the OR3
``_44693_`` of the egress word and two buffers), ``_41440_``, ``_42300_``, ``_42365_`` and the
buffer ``place5994``. For the NAND2 load the identity
``!(due_base & T & B) = !(due_base & B) | !T`` lets the NAND2 keep the base term and the OR3's
output take ``!T = NOR3(XNOR, ahead5, not_taken)`` in an OR2 behind it, which by the gate delays
of the path above would end about 24 ps ahead of the egress word's required time before routing.
The other loads' paths (``p2_expect[25]`` is fourth worst at -41.3 ps) were not read. This
restructure has not been written or proved.

ECO 2 on slice50: why the first round's result stands
-----------------------------------------------------

The first round's database was finished (``do-finish``, ``do-gds``) as it stood and judged by
``signoff/tre_slice_eco2.toml``. The 27 cells that the round placed again, with ECO 1's 7, are
named in the frozen section's except list (eco/derive/moved_cells.tcl, 34 cells).

The recorded sign-off run (-j 3, commit d6a3473, out folder eco2_50_rec) ends SIGNOFF OPEN with
28 checks passing and only setup at SS in the func mode open, under its pending row:

    fail setup/func/SS: -0.044594 ns (at least 0), u_context_pipeline.u_context_bank.u_macro/rdata_out[2]
         to u_context_pipeline.p2_egress_word[37]$_DFFE_PP_/D; 33 of 17291 endpoints miss, by 0.5864 ns in all

============================ =============================================
figure (both ECOs, vs base)  slice50_eco2
============================ =============================================
cells added, moved, resized  129, 34, 263 (``eco_cells`` 163 against 300)
nets rerouted                3,402
setup, func                  -44.6 ps SS, +172.7 ps TT, +271.7 ps FF
setup, shift                 +5,677.7 ps SS
hold                         +8.0 ps FF, +22.0 ps SS
clock slew, port skew        48.5 ps at TT, 42.5 ps at SS
IR, power                    0.22% VDD, 0.21% VSS; 34.4 mW
frozen, equivalence, DRC,    pass (equivalence with the ECO 2 RTL on 6 of 6
LVS, bench, mutants          items)
============================ =============================================

The restructure that the earlier reading proposed was worked through on the round's database and
extraction before it was written, and it cannot close the miss:

* ``eco2_expiry_due`` must settle by 1,221.5 ps at SS for its worst load (slack -44.6 ps at
  1,266.1 ps), and the ahead compare's XNOR ``_41729_`` reaches it at 1,211.5 ps. The gate's other
  late inputs, ``_21101_`` and the not-taken term, fail by 16.6 and 38.1 ps through it. Any gate
  between these terms and the due net costs more than the 10 ps that is left.
* Behind the due net the base broadcasts the term at once. Its five loads are the NAND2
  ``_41434_`` (into a BUFx6f of 28 loads, a BUFx16f and the OR3 ``_44693_``, whose BUFx6f has 12),
  the AND3 ``_42365_`` (a BUFx6f of 7 loads and two more), the AND3 ``_42300_`` (a BUFx3 of 10),
  the AND2 ``_41440_`` (a BUFx12f and an AND3) and the BUFx2 ``place5994`` (12). The 33 endpoints
  that miss (egress word bits, ``p2_expect`` and ``egress_push``) lie behind these buffers, so the
  action would have to enter about 100 gates past them, each derived and proved again. The OR2
  behind the OR3 proposed above serves only one of the NAND2's three loads.
* Every gate on the worst path is SLVT already, and the second round's sizing gained nothing.

The cause is the RTL patch. The watermark action takes the expiry path in the arrival's own cycle,
so the egress word and the next expected sequence now wait for the ahead and window compares,
which the base path reaches with +1.6 ps to spare. The fix is a functional change to eco/eco2: hold
the arrival as now and take the forced pop from a registered decision one cycle later, out of the
compares' cycle, with the bench and doc/interface.rst to match. It has not been made.

ECO 2 on slice50: forced pop from a registered decision (run slice50_eco2r)
---------------------------------------------------------------------------

The ECO's RTL now holds an arrival at the watermark without acting on it, and marks its retry in
a new register, ``forced_pending``, which any other select clears. The FIFO offers the held
arrival at the next select, and the marked retry (``p1_forced``) takes the expiry action and is
held again (commit 385ab3c, doc/plan.rst and doc/interface.rst). The forced pop reads the mark and
the terms that the base's expiry reads, so the ahead compare now feeds only the hold, the FIFO
commit and the mark's D input. The outcomes at the ports are those of the table above, with the
forced pop two cycles after the first hold at the earliest. The bench passes on the new RTL, and a
directed case for arrivals beyond the window, wholly old and clipped at or above the watermark
(commit e0fd007) catches the mutant that survived on ``beyond_window`` in the watermark term
(survivor 101 of the earlier runs).

In gates the stage keeps ECO 2's register, read, compare, room, full, hold and commit cells, and
replaces the OA31 on the due term with an AND2 whose other input is an OR4 of ``p1_forced``'s
QN and the base's inactive, zero-count and closed-or-pending terms. The two new scan flops join
``held_last``'s leaf and chain ahead of it. The first try of the stage stopped on
``cell _34716_ not found``: the select's buffers of synthesis are gone from the routed database,
so the mark reads the select's inverse (``_34713_``) through a new inverter (commit 68f3087).

``make -o slice-eco2-synth -o slice-eco1 -o slice-final FLOW_CORES=8 slice-eco2`` then ran in a
clean clone on the signed-off ECO 1 database. The stage placed 60 new cells and routed 993 nets
with 0 violations in 16 minutes. It read -75.3 ps at SS on placement of the new nets, now on the
hold's path into the input FIFO's pointers (``eco2_hold``, a BUFx2 of 14 loads and RVT gates
behind it), not on the due term. The first repair round met setup and hold on the flow's
extraction in 19 minutes (76 cells resized, 59 of them to a faster threshold, 12 hold buffers, 6
resized cells kept in place and 6 placed again, 742 nets routed with 0 violations):

    Routed repair, round 1: setup 10.0 ps, hold 8.2 ps, 0 nets past 320 ps of slew

The recorded sign-off run of ``signoff/tre_slice_eco2.toml`` (-j 6, commit 3b485ef, out folder
eco2r_rec) ends SIGNOFF PASS with 29 checks passing, and the pending row of ECO 2's setup is
removed.

============================ ======================== ===========================
figure (both ECOs, vs base)  slice50_eco2 (d6a3473)   slice50_eco2r (3b485ef)
============================ ======================== ===========================
verdict                      OPEN, setup at SS        PASS
cells added, moved, resized  129, 34, 263             143, 13, 96
``eco_cells`` (limit 300)    163                      156
nets rerouted                3,402                    3,156
setup, func                  -44.6 ps SS, +271.7 FF   +10.0 ps SS, +222.6 TT, +311.3 FF
setup, shift                 +5,677.7 ps SS           +5,678.6 ps SS
hold                         +8.0 ps FF, +22.0 SS     +9.6 ps FF, +22.1 SS
clock slew, port skew        48.5 ps, 42.5 ps         49.7 ps at TT, 41.5 ps at SS
IR, power                    0.22%, 0.21%; 34.4 mW    0.22% VDD, 0.21% VSS; 34.4 mW
mutants (all, control)       26 of 30, 16 of 20       26 of 30, 17 of 20
============================ ======================== ===========================

The worst setup path now runs from ``p1_forward_two`` to ``p2_egress_word[57]``, a base path. The
frozen section names the two new flops and the 13 cells that the ECOs' repair rounds placed again
(7 of ECO 1, 6 of ECO 2). The mutation check's survivors are the base's listed ones (8, 26, 28,
90, 98, 107) and survivor 30, an inverted bit of flow 15's stamp counter, which the earlier ECO 2
runs had too. After the recorded run, the watermark stimulus gained three arrivals of one
sequence on flow 15 behind an earlier insert, which must leave latest first (commit c590c07). The
inverted bit swaps two of them, and a run of the mutation check alone on that commit catches
27 of 30 (survivors 8, 26 and 28 left) and 17 of 20 control mutants.

Scan chains of both ECOs
------------------------

``make own-scan-shift-eco1`` and ``make own-scan-shift-eco2`` trace and flush every chain of the
final ECO databases (scripts/scan_shift.py, run at commit cc5d4b9). Both pass with 0 errors. ECO 1
adds no flop (4 chains of 2,047, 8,188 flops); ECO 2's six flops land in chain 1, which grows to
2,053 (8,194 flops, 2,153 shift cycles).
