Top from netlist to layout, first runs
======================================

The top was taken through the flow with the outline derived again from the 48-flow slice (die
202.77 x 871.29 um, doc/plan.rst, Top). Since the slice of the current RTL was still being built,
the first runs used the previous slice database (the rehearsal route of run ``slice48b``, commit cf9acfa, whose netlist predates the frozen RTL). Run ``top_r1``
used abstract and timing views written from that slice's clock tree database, run ``top_r2`` views
written from its routed and extracted database, both one corner to a session and without a driving
cell. Every figure below is from ``top_r2`` unless it says
otherwise. Setup is at SS with 5% OCV, hold at FF, from the flow's own reports.

Floorplan
---------

The slices are placed by query, and ``place_macro`` moves each one by up to half an M4 pitch to put
its pins on tracks. With 12 um asked, one channel came out at 12.042 um, over the specification's
limit. The channels are now asked one pitch under and measured after placement:

====================== ============ ============
channel above slice    asked 12.0   asked 11.952
====================== ============ ============
1 and 5                11.994 um    11.946 um
2 and 6                12.042 um    11.994 um
3 and 7                11.994 um    11.946 um
====================== ============ ============

The grid's stacked vias from M5 to M8 came out of pdngen as ``via6_7_120_1600_24_2_66_66``, V6 cuts
on a 66 nm pitch (34 nm apart against the 45 nm that the deck wants). With ``-cut_pitch 0.078`` on
both M5 to M8 connections they are ``via6_7_120_1600_20_1_78_78``. The M8 straps land on every
slice M5 strap that they cross, 8,636 stacks in all.

Scan paths in the flow
----------------------

The flow times scan at the functional period, so that shift hold gets repaired. Three kinds of
scan path cannot meet that period and are no functional paths:

* ``scan_en`` into the slices, whose own enable tree takes about 590 ps (floorplan, slack -230 ps).
* ``scan_en`` into the top's 9,819 scan enables across the die (placement, slack -447 ps on
  most of them).
* Slice 7's ``scan_out`` back to the north-west corner (placement, slack -662 ps).

In the flow only, these paths now get two cycles for setup with hold kept at the launch edge, and
the enable's path into the clk_ref divider has no setup check. Sign-off's shift mode times all of
them at 10 ns. The step of chain 4 from clk_core into the clk_ref divider meets the two clocks'
edges 0.4 ps apart at the functional periods, so the flow bounds it like the opposite crossing.

Clock tree
----------

The stock tree builder put the slices and the 174 clock gates on one tree and padded the register
tree to match the slices' insertion (``top_r1``, 4_cts slice views)::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 182 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 247 delay buffers

The slices now come off clk_core before the tree is built and get a trunk of their own down the
middle of the spine, and the early side is delayed at its root until the top's registers are
within 10 ps of the slice pins plus the slice's insertion (the middle of the slow view's clock tree
path, 337.3 ps)::

    slice insertion 337.3 ps, top registers against slice registers before balance -67.5 ps
    top registers against slice registers after 2 delay buffers -8.2 ps

The first run with the trunk stitched chain 4 by location, hopping between the gated branches,
which the tree builder balances against each other only coarsely (register arrivals 724 to 928 ps
at SS). Most scan inputs missed hold and repair stopped::

    [INFO RSZ-0046] Found 8686 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Chain 4 now takes the flops behind each clock gate as one run (1,644 runs for 9,819 flops).

=================================== ================ ================ ================
figure                              stock tree (r1)  trunk, location  trunk, runs
=================================== ================ ================ ================
top register arrival at SS, mean    1,107 ps         790 ps           --
slice clock pins at SS              625 to 666 ps    435 to 460 ps    --
top against slice registers         about +90 ps     +5.6 ps          -8.2 ps
hold endpoints after the tree       14,435           8,686            1,144
hold buffers after the tree         stopped          8,560, stopped   2,383
=================================== ================ ================ ================

Global route
------------

Global routing finished without overflow. The top uses M6 and M7 only where it crosses the slices,
and little at that::

    M5             1143587        147090           12.86%             0 /  0 /  0
    M6             1933146          1360            0.07%             0 /  0 /  0
    M7             3256907         15627            0.48%             0 /  0 /  0
    Total         10305262        758066            7.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 498470 um

Repair at global route fixed four setup endpoints and added 447 hold buffers. The report then
shows no setup, hold, slew or capacitance violation, with a worst setup slack of +5.3 ps.

Detailed route of the rehearsal
-------------------------------

Detailed routing of ``top_r2`` grew to 19 GB in its first pass and was ended by the kernel's
out-of-memory killer, while two other 14 GB jobs ran on the machine::

    Completing 20% with 3676 violations.
    elapsed time = 00:10:37, memory = 18935.67 (MB).
    Command terminated by signal 9

The slice's own router peaked at about 14 GB, so the size is the router's and not a fault of the
top. The rehearsal therefore stopped at global route, and the remaining time went to the run on
the current slice build.

Run on the current slice build
------------------------------

Run ``top_1`` used the slice views and GDS of the current build in ``build/tre_slice``, with the
flow's own makefile called for the top alone, since ``make top-final`` would have written the
slice's views again.

================== ========== ==========================================================
stage              minutes    result
================== ========== ==========================================================
synthesis          1.9        31,471 cells, 4,708 um2
floorplan          3.1        channels 11.946 to 11.994 um, no setup violation
placement          15.9       WNS -118 ps at global placement, none after detailed
clock tree         6.8        balance -80.8 to +4.6 ps with 3 buffers, 2,182 hold buffers
global route       14.8       no overflow, WNS +3.7 ps, 469 hold buffers, hold +9.6 ps
================== ========== ==========================================================

At global route the report shows no setup, hold, slew or capacitance violation. Timed with
placement parasitics on that database, the worst hold at the slice crossings is +18.8 ps into the
slices (``egr_credit`` of slice 2) and +9.9 ps out of them (a release entry of row 2's merge).

Detailed routing of ``top_1`` started from that database at six threads. Its first pass was much
slower than the slice's and grew past 21 GB::

    Completing 80% with 9647 violations.
    elapsed time = 00:35:58, memory = 22162.94 (MB).

It had not finished when this record was written, so the top has no routed database, DRC count or
GDS yet. The next run starts from ``5_1_grt.odb`` of ``build/tre_top``.

Not run or not checked
----------------------

* Detailed routing, fill, the final report with its IR analysis and the GDS merge with the slice
  GDS have not completed for any run.

* Sign-off was not run on the top, nor the deck's DRC and LVS, IR drop, or flat timing across the
  hierarchy. The V6 spacing fix is judged from the via names only.
* Every figure rests on slice views, so paths inside the slices are not seen here, and the banks'
  typical-only model makes the slice views estimates.
* The top's register tree is about 790 ps deep at SS and spreads over about 200 ps, because of the
  gated branches. That spread costs hold buffers and OCV margin.
* The top holds 36,685 placed cells besides taps and slices at global route, over the 32,000 of
  its locked limit and the 16,000 that the requirements estimate.

Run top_2: routed to GDS and signed off
---------------------------------------

Run ``top_2`` (commit 0103fe8, six threads) took the top from synthesis to GDS on the views of
``slice48c``, with the slice's M5 obstruction opened over its supply straps. The opening did not
change the router's first pass (3,947 violations at 20%, against 3,971 in ``top_1``), so the via
stacks were not the cause of its time. Detailed routing took 214 minutes at 25.4 GB and ended with
0 violations::

    Completing 100% with 11496 violations.    (first pass, 57 minutes)
    Completing 100% with 1542 violations.     (second pass, 72 minutes)
    Completing 100% with 0 violations.

Sign-off (``signoff run signoff/tre_top.toml --record``) ran on that layout with the views of
``slice48f``. Passed: placement, size, structure, design, bench, grid, equiv, parasitics,
corners, coverage, gatesim, exceptions, constrained, sdc, power, rtl, mutants, LVS (trace) and
routing. Failed: crossings (six unlisted crossings), macros (the abstract's obstruction extents
differ between the two slice runs), electrical (35 slew pins at SS, scan_out[4] unbuffered),
slack, clocks and IR drop (3.41% with the default feed). The worst setup path runs from the north
merge into the clk_ref toggle's scan input (-867.7 ps at SS), slice 7's scan outputs miss their
output budget by up to 453 ps, and hold misses by up to 37.9 ps at FF on 271 endpoints. DRC had
not finished when this record was written. Flat timing and the top's scan shift were not run.
