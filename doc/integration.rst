===============================
Corbridge-TRE integration notes
===============================

The engine reorders the TCP segment descriptors of one 400G port. It is a hard
macro of 202.77 x 871.29 um that holds eight hardened slices of 82.296 x
202.23 um, each with 48 flows, 384 in all. The stream processor carries two
engines, one per port. Each sits between the classifier, the inspection
cluster and the buffer manager. Its behaviour at the ports and registers is
given in the interface note (Corbridge-TRE port interface), and these notes
cover what chip integration needs beyond that.

Ports and edges
===============

Every wide interface is on the north edge, facing the inspection cluster. The
west edge carries the resets, ``clk_ref`` and scan. The east and south edges
have no pins.

==================== ========================================== ====== ===== =============================
Interface            Ports                                      Edge   Layer Neighbour
==================== ========================================== ====== ===== =============================
descriptor in        ``in_valid``, ``in_data[79:0]``,           north  M5    classifier, adjacent
                     ``in_ready``
descriptor out       ``out_valid``, ``out_data[79:0]``,         north  M5    inspection cluster, adjacent
                     ``out_credit``
release              ``rel_valid``, ``rel_handle[16:0]``        north  M5    buffer manager, across the die
core clock           ``clk_core``                               north  M5    packet-bus clock
reference clock      ``clk_ref``                                west   M4    chip timestamp unit
resets               ``rst_core_n``, ``rst_ref_n``              west   M4    chip reset control
scan                 ``scan_en``, ``scan_in[4:0]``,             west   M4    test controller
                     ``scan_out[4:0]``
==================== ========================================== ====== ===== =============================

Every functional input and output is registered at the pin.

North pin order
---------------

The north edge follows the inspection cluster's bus order, MSB to the west. The
183 pins, west to east:

===== ======= ===================================
From  To      Pins
===== ======= ===================================
1     80      ``in_data[79]`` to ``in_data[0]``
81    81      ``in_valid``
82    82      ``in_ready``
83    83      ``clk_core``
84    163     ``out_data[79]`` to ``out_data[0]``
164   164     ``out_valid``
165   165     ``out_credit``
166   182     ``rel_handle[16]`` to ``rel_handle[0]``
183   183     ``rel_valid``
===== ======= ===================================

The pins sit on M5 tracks 1.056 um (22 tracks) apart, starting 2 um from the
west corner. ``clk_core`` lands 88.6 um from the west corner, over the engine's
spine (83.4 to 119.4 um).

The west edge pins sit on M4, 1 um apart, starting 2 um below the north corner,
in the order ``rst_core_n``, ``rst_ref_n``, ``clk_ref``, ``scan_en``,
``scan_in[4]`` to ``scan_in[0]`` and ``scan_out[4]`` to ``scan_out[0]``. All
of them lie beside the north band.

Slice pins
----------

The slice's 207 pins are on M4 along its west edge, 0.816 um (17 tracks) apart
between 2 um margins, in six groups 4 um apart. North to south:

=============== ====================================================== =====
Group           Ports                                                  Pins
=============== ====================================================== =====
dispatch        ``dsp_valid``, ``dsp_data[76:0]``, ``dsp_credit``      79
time            ``age_time[15:0]``                                     16
clock and reset ``clk_core``, ``rst_n``                                2
egress          ``egr_valid``, ``egr_data[79:0]``, ``egr_credit``      82
release         ``rls_valid``, ``rls_handle[16:0]``, ``rls_credit``    19
scan            ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``       9
=============== ====================================================== =====

In the engine, slices 0 to 3 form the west column, mirrored (MY), and slices 4
to 7 the east column (R0), both north to south, so every slice's pin edge faces
the spine.

Port budgets
============

Budgets count from the mean clock arrival at the level's own registers. The
written constraints tie them to the register nearest that mean
(``-reference_pin``). Every input is driven by a BUFx4_ASAP7_75t_R and every
output loaded by 5 fF, at both levels and in both modes. In the ``func`` mode
``scan_en`` is held at 0. In the ``shift`` mode it is held at 1 and every clock
runs at 10 ns.

Engine:

================================================ ======================== ======================
Ports                                            ``func``                 ``shift``
================================================ ======================== ======================
``in_valid``, ``in_data``, ``out_credit``        input 430 ps, min 0      input 4,000 ps, min 0
``in_ready``, ``out_valid``, ``out_data``        output 480 ps, min 0     output 4,000 ps, min 0
``rel_valid``, ``rel_handle``                    output 580 ps, min 0     output 4,000 ps, min 0
``scan_en``, ``scan_in``                         input 533.3 ps, min 0    input 4,000 ps, min 0
``scan_out``                                     output 533.3 ps, min 0,  output 4,000 ps, min 0
                                                 two cycles for setup
``rst_core_n``, ``rst_ref_n``                    1,066.6 ps to the        10 ns to the
                                                 synchronizers, no hold   synchronizers, no hold
================================================ ======================== ======================

``scan_out`` gets two cycles in the ``func`` mode because its chain ends still
toggle there. The tester keeps ``scan_en`` two ``clk_core`` periods clear of
any shift edge and strobes ``scan_out`` two periods after its launching edge,
as the interface note requires (Top ports).

Slice:

=================== ========================= =========================
Ports               ``func``                  ``shift``
=================== ========================= =========================
every input         max 533.3 ps, min 24 ps   max 4,000 ps, min 24 ps
every output        max 533.3 ps, min 0       max 4,000 ps, min 0
=================== ========================= =========================

The top holds the other half of every slice crossing, so it repairs hold there
with buffers beside its spine registers. The 24 ps minimum is explained under
Clocks.

Clocks
======

=============== =========== ======================================= ==========================
Clock           Frequency   Source                                  Use in the engine
=============== =========== ======================================= ==========================
``clk_core``    937.5 MHz   stream processor's packet-bus clock     every functional register
``clk_ref``     156.25 MHz  chip timestamp unit                     one divider, crossed into
                                                                    ``clk_core`` as a tick
=============== =========== ======================================= ==========================

The two clocks are asynchronous. The only crossing is the tick, through a
two-flop synchronizer, and it is bounded to one ``clk_core`` period with no
hold check. In the ``shift`` mode every clock runs at 100 MHz.

The slice's register insertion on ``clk_core`` is in its timing views
(``min_clock_tree_path`` and ``max_clock_tree_path``), and
``make own-clock-insertion-slice`` measures it on the routed slice. The top's
tree reaches each slice's ``clk_core`` pin early by that insertion, so the
top's spine registers and the slice's registers are clocked together, within
the 10 ps to which the top balances its trunk. A spine register drives a slice
input with no logic between, so at zero skew the earliest data reaches the
slice pin one clock-to-output after the edge. That is 24 ps for the fastest
spine register at FF (SDFHx4 LVT, ``CLK`` to ``QN`` falling), which is the
slice's minimum input delay. Any skew beyond the balance is repaired by hold
buffers in the top.

The engine's own insertion on ``clk_core``, which the chip tree must allow for
at the classifier and the inspection cluster, is given in the engine's timing
views once the top is routed to its final database.

Resets
======

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the engine, so the chip may release them at any time.

============== ======================= ===================================================
Reset          Minimum low time        Clock that must run during it
============== ======================= ===================================================
``rst_core_n`` 8 ``clk_core`` cycles   ``clk_core``
``rst_ref_n``  4 ``clk_ref`` cycles    ``clk_ref``
============== ======================= ===================================================

``rst_core_n`` must be the same reset as the inspection cluster's input buffer
and the buffer manager's free list. After a core reset the engine restarts with
16 output credits, which is only right if the cluster's buffer is empty, and it
never releases the handles that were resident at reset, which is only right if
the free list is rebuilt at the same time. ``in_ready`` stays low for up to 100
``clk_core`` cycles after the release while the slices clear their flow
contexts.

Inside the engine the core reset passes the synchronizer, a register in the
north band, a register after the second slice row and the registers at each
slice's pins, so the outputs fall by the second ``clk_core`` edge after
``rst_core_n`` falls and every slice is held for at least the minimum time.

``rst_ref_n`` alone only stops the aging time while it is held.

Credits and flow control
========================

* Descriptor in: valid/ready. ``in_ready`` comes from a register.
* Flow slots. The classifier should use flow indices 0 to 47 within each
  slice. A segment to flow 48 to 63 is released and counted in
  ``CNT_CLOSED``.
* Latency. An in-order segment leaves 15 cycles after its transfer for slices
  in rows 3 and 4, and 13 for rows 1 and 2, with no contention.
* Descriptor out: credits. The engine holds 16 credits after reset, and the
  inspection cluster's input buffer must hold at least 16 words. A credit
  returned within 8 cycles of its word keeps the output at one word per cycle.
  The cluster must return no more credits than words received.
* Release: no back-pressure. The buffer manager must take one handle in every
  cycle.

Scan
====

The engine has five chains. Chains 0 to 3 run through chains 0 to 3 of the
eight slices in series, slice 0 first, with no top flop between. Chain 4 holds
the top's own flops. The reset synchronizers and the ``clk_ref`` divider are
outside the chains. Clock gates take ``scan_en`` on their test enable.

The slice's flops are cut into four chains of equal count, the last shorter by
the remainder. The slice's 8,139 flops give about 2,035 a chain, so engine
chains 0 to 3 hold about 16,300 flops each. Chain 4's length follows the top's own flop
count. The scan flop (SDFH) has only an inverting output, so a chain's polarity
follows its length.

Lengths change with every run, so the exact figures are taken from that run's
logs and checks:

* The slice's clock tree log gives the flops per chain (``scan chains by clock
  leaf``), and the top's global placement log gives chain 4 (``scan chain 4``).
* ``make own-scan-shift-slice`` and ``make own-scan-shift-top`` trace every
  chain in the final netlist, print its length and end-to-end polarity, and
  shift a pattern through it.

Layers, power and keep-outs
===========================

================ ============================================================
Layers           Use
================ ============================================================
M1 to M5         slice routing and slice power straps (M5)
M6 and M7        top signal routing over the slices, M1 to M7 elsewhere
M8 and M9        top power grid, bumps on M9
================ ============================================================

* The engine's abstract obstructs every layer it uses over its whole outline.
  No chip wiring or grid may cross the engine, and its supply is taken only
  from the bumps (see Bump plan).
* Inside the engine the top routes no signal on M1 to M5 over a slice, and
  keeps its cells 1 um clear of every slice. The slice's abstract obstructs M1
  to M5 over the whole slice, with M5 opened over its supply straps where the
  top's grid lands.
* Inside a slice no standard cell stands within 2.0 um (x) and 1.5 um (y) of
  a bank.

The 3% static IR limit is split between the levels, because their drops add:

============ ========= =============
Level        Share     At TT 0.7 V
============ ========= =============
slice        0.6%      4.2 mV
top          2.4%      16.8 mV
============ ========= =============

The slice's analysis is fed where the top's M5 to M8 stacks land on its
straps, and the top's at the bumps as planned below. The chip must add no drop
of its own between the bumps and the engine's M9 straps.

Bump plan
=========

The engine takes its supply from the chip's bumps straight onto its own M9 straps, with no chip
grid in between. The bumps are planned as below, and the engine's static IR analysis is fed in exactly
this way.

=============== ===========================================================================
Item            Plan
=============== ===========================================================================
Pitch           40 um in both directions for each rail
Placement       checkerboard, ``VDD`` at (10 + 40i, 10 + 40j) um and ``VSS`` at
                (30 + 40i, 30 + 40j) um from the engine's lower-left corner
Count           110 for each rail (5 columns of 22)
Pad             round, 15 um across
Landing         the M9 straps of the bump's own rail under its pad, two or three of the
                1.76 um straps that repeat every 6.08 um, over the pad's whole width
=============== ===========================================================================

The pad's via to M9 must cover every strap of its rail under the pad along the pad's width. A pad
that meets one strap at one point adds drop that the engine's analysis does not count. The
analysis feeds each bump at points 1 um apart along every such strap.

Hand-off views
==============

Three levels are handed off: the base slice, the base engine (top with eight
base slices) and the slice after both ECOs. ``make views`` builds all three,
and ``make slice-views``, ``make top-views`` and ``make slice-eco2-views``
build one each. The views of a level go to its own folder,
``build/tre_slice/views``, ``build/tre_top/views`` and
``build/tre_slice_eco2/views``. The ECO slice keeps the module name, so its
files are named ``tre_slice`` as well. No view is committed.

================ ========================================= ============================================
View             File                                      Content
================ ========================================= ============================================
GDS              ``NAME.gds``                              the level's final GDS, the top's with the
                                                           slice's GDS merged in
LEF              ``NAME.lef``                              abstract with pins, supply straps and the
                                                           obstructions above
Liberty          ``NAME_slow.lib``, ``NAME_fast.lib``      timing model at SS and at FF, with the
                                                           register insertion
Netlist          ``NAME.v``                                final netlist with scan, without fill and
                                                           tap cells
SPEF             ``NAME.spef``                             the flow's extraction of the final database
                                                           (OpenRCX with the kit's rules)
SDC              ``NAME_func.sdc``, ``NAME_shift.sdc``     the constraints of each mode, written flat
================ ========================================= ============================================

Each view is written from the level's final database with its SPEF. The
Liberty is written one corner to a session, because with several corners
loaded every view takes the slow clock-to-output. Its constraints are read
without the driving cell, whose delay the model writer would add to every arc.
The base slice also gets a typical view (``tre_slice_typical.lib``), which the
top's layout reads.

Each SDC is the level's constraints read in the mode that sign-off uses, with
the routed clock tree, and written out by the timer. It holds the clocks, the
case analysis on ``scan_en``, the derates, the driving cell and load, the
exceptions and the port budgets above. The flow's own constraints, which leave
``scan_en`` free, are not a hand-off view.

Each view target runs after its level's flow target (``slice-final``,
``top-final`` and the ECO stages), so on a clean checkout ``make views`` builds
every level first. Note that the slice's views are inputs of the top's flow,
so new slice views make the top's flow run again from synthesis.

Open items
==========

The engine is not signed off; doc/release.rst gives the standing of each delivered database and
the README its figures. The slice and both ECO revisions pass every physical and timing check of
their sign-off and are held open only by the function item below. The open items are these:

* Function. When more than 31 segments are inserted into one flow whose heap never empties, two
  segments with one sequence number can leave by heap position instead of arrival order. This
  fails one bench run at both levels and in both ECOs, and coverage, mutants and gate-level
  simulation are not judged while it fails. The planned fix releases and counts such an arrival,
  after release 1.0.
* Engine hold. The delivered top misses hold at FF by up to 26.4 ps (8.5 ps at SS) on 35 of slice
  0's ``dsp_data`` inputs behind the spine's down registers. These paths are inside the engine
  and are not seen in its Liberty.
* Engine port registers. The registers behind the top's ports arrive up to 65.9 ps after the mean
  clock arrival of all the engine's registers at SS (53.3 ps allowed), late on 101 of 182. The
  port budgets above count from that mean, so at an output a late register launches its data
  that much later, out of the output's setup budget, and at an input it captures that much later,
  out of the input's hold margin.
* Engine clock slew. 62 register clock pins of the top reach up to 139.2 ps at TT against 60 ps.
* Slice input cells. The delivered slice holds 597 HB4xp67 delay cells from its hold repair,
  cells the flow otherwise leaves out. Behind a slow edge they are much slower than the slice's
  Liberty, which is written for a sharp input edge, says: flat timing of the engine finds setup
  -158.3 ps at SS into slices 3 and 7.
* Slice insertion. The slice's register insertion at SS is about 410 ps mean, well above the
  planned 250 ps; the top balances against it, and its ``max_clock_tree_path`` (449 ps at SS) is
  the figure to use.
* Rebuild. The committed flow rebuilds the slice 12.3 ps short of setup at SS; the delivered
  slice was built across the flow's fixes. ``make signoff`` from a clean checkout has not been run.
* Verification. A few surviving mutants are shown to leave the ports unchanged in every bench run,
  by simulation and not by proof.
* Cell counts. Both levels are well above the planned estimates.
* Views. The top's constraints set the input driving cell in every session, so the engine's
  Liberty still counts a BUFx4 delay on its input arcs.

The databases built since on the current RTL change several of these items. The slice (``slice50``),
both ECOs on it (``slice50_eco1`` and ``slice50_eco2r``) and the engine built on its views
(``top_10`` and, after it, ``top_11`` and ``top_12``) are each signed off, and none of them holds an HB4xp67 delay
cell. The slice rebuilds from an empty folder at one commit to the same netlist and parasitics
(run ``slice52``). In ``top_12`` hold, port register skew and clock slew pass (hold +8.3 ps at
FF, 23.8 ps of port skew, 49.4 ps of clock slew), every slice input pin is reached with less
than 320 ps of slew, and flat timing across the hierarchy passes (setup +1.6 ps at SS, hold
+5.7 ps at FF). What an integrator must keep:

* Slice clock variation. The slice's Liberty views are written without the timing derates, so
  they carry no OCV on the slice's own clock insertion and paths, which flat timing derates. The
  top's constraints (constraints/tre_top.sdc, slice views) therefore give each slice's
  ``clk_core`` pin 92 ps of setup and 18 ps of hold uncertainty, 60 ps and 10 ps more than the
  other clock pins, and the top's written constraints (``tre_top_func.sdc``) carry them. An
  integrator who times the engine with the slice's Liberty should keep them. On ``top_11`` flat
  timing still found -0.01 ps at SS on the scan chain hop from slice 3 to slice 4, where the
  engine's own timing kept +25.6 ps: on the net that crosses slice 3's edge, the flat path is
  51 ps slower than the view and the top's extraction make it, a gap whose cause is not settled.
  ``top_12``'s rounds size the nets into slice pins to a 40 ps setup margin, and flat timing
  passes on it. The slice's Liberty does not model an input's slew either, so the edge at each
  slice pin must stay sharp.

The issue slot change (doc/plan.rst, Changes after freeze) is an ECO on ``slice50``'s routed
database and gives the current base slice, ``slice54_slots`` (SIGNOFF PASS at commit 73b79b0, and
again on its rebuild at 4c1bd43); its pins, abstract, clock tree and scan chains are those of
``slice50``. Both ECOs on it are signed off (``slice54_eco1`` at c1442ef, ``slice54_eco2`` at
9413b84). The engine on the new slice's views (run ``top_13``) is not signed off, so the signed-off
engine is still ``top_12``, whose slices lack the change and fall to 0.451 heap operations per
cycle when pops come in bursts (0.502 with it).

ECO 2 adds six scan flops to the slice: the four ``WATERMARK`` bits ahead of ``timeout`` bit 0 in
its chain, and ``forced_pending`` and ``p1_forced`` ahead of ``held_last`` in its chain.
