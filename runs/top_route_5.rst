Top run top_5: the tree and global route on the views of slice48j
=================================================================

``top_5`` starts from the placement of ``top_4`` (runs/top_route_4.rst) and builds the clock tree
and global route again on the timing views of ``slice48j``, written from its routed database
after the third repair round (commit 3609a19 for the slice's flow, 015700a for the top's). The
abstract is the same as before. Six threads.

What changed against ``top_4``:

* the slice's views are those of a routed slice instead of its clock tree stage; the slice's
  register insertion (``max_clock_tree_path`` at SS) is 449.0 ps against 389.0 ps;
* the port registers are found as sign-off finds them (the timing endpoints of the inputs and the
  startpoints of the outputs), through the retap script that the slice now shares
  (flow/scripts/port_register_retap.tcl): 182 registers instead of the 82 that the walk through
  buffers found.

Stages
------

============== ======= ==================================================================
stage          minutes result
============== ======= ==================================================================
clock tree     6.1     17 trunk repeaters; the top's registers 275.4 ps early against the
                       slices' registers before the balance, +8.6 ps after 13 delay buffers;
                       31 leaves split; port registers 985.9 to 1,110.7 ps brought to 1,023.1
                       to 1,089.6 ps (mean 1,076.2 ps, 131 moved); 6,111 hold buffers, hold
                       -164.8 ps left on a scan input of a row merge, as in ``top_4``
global route   19.3    no overflow (M2 10.1%, M3 25.0%, M4 5.0%, M5 11.5%, M6 and M7 0.2%);
                       setup -6.8 ps on two endpoints (slice 0's ``scan_in[0]``, TNS
                       -8.9 ps), hold +19.6 ps after 1,138 more hold buffers
============== ======= ==================================================================

The port registers end within 46.6 ps of their mean on estimates, inside the 53.3 ps of the port
budgets, but the retap's 15 ps tolerance moved 131 of 182; a tolerance nearer the limit would move
fewer.

runs/top_5_global_route.png is the layout after global route (one pixel per micron): slices in
grey with their pin edge in red, the spine's logic between them.

Detailed route and finish
-------------------------

The detailed route ran alone from the global route's database (``make do-5_2_route`` at 6 threads,
70.2 minutes, peak 27.0 GB) and ended with 0 violations after its seventh pass; fill, the flow's
final report and the GDS merge followed (``do-5_3_fillcell``, ``do-finish``, ``do-gds``). The flow's
final report, on its own extraction with both corners loaded, gives:

* setup +48.8 ps worst and TNS 0 (SS);
* hold -36.4 ps at FF from the ``scan_en`` input to ``rows[0].u_row_merge.slice_release_credit[0]``,
  a path that sign-off's modes hold by case analysis (``scan_en`` is 0 in func and 1 in shift), and
  +26.5 ps on the next path;
* slew: worst slack 45.4 ps against the 320 ps limit;
* design area 139,482 um2 at 80% utilization of the core.

The setup miss of the global route (-6.8 ps at slice 0's ``scan_in[0]``) is gone after detailed
routing, as the closing notes of the sign-off tool lead one to expect (20 to 45 ps better).
runs/top_5_routed.png is the routed database's placement, drawn as the global route's picture;
sign-off's figures are in the run table (runs/index.rst) once its run ends.

Flat timing
-----------

``make own-flat-timing`` (scripts/flat_timing.py on sign-off's parasitics of ``top_5`` and
``slice48j``, run at commit 0e7fd95) ended FAIL:

====== ====== ============================= ===================================================
mode   corner setup                         hold
====== ====== ============================= ===================================================
func   SS     -158.3 ps, TNS -1,856.4 ps    -32.3 ps, TNS -66.3 ps
func   FF     +81.9 ps                      -40.8 ps, TNS -729.7 ps
shift  SS     +4,506.3 ps                   -32.3 ps
shift  FF     +4,941.9 ps                   -40.8 ps
====== ====== ============================= ===================================================

The hold paths are those of the top's own report, into slice 0's and slice 4's ``dsp_data_q[8]``
(-40.8 ps at FF), and the slices' credit registers. The setup paths end at
``dsp_data_q[54]`` and ``age_time_q[9]`` inside slices 3 and 7, the two bottom slices of the
spine, where the top's sign-off, which reads the slice's Liberty at its pins, found +45.8 ps.
The worst of them runs from ``u_spine_down.slice_data[593]`` through two BUFx3 into
slice 3's ``dsp_data[54]``, whose first cell is ``hold8944``, an HB4xp67 delay cell, at 633.0 ps
in the flat session, where the slice's view is written without a driving cell and so with a sharp
input edge. The cell is one of 597 HB4xp67 in ``slice48j``: the routed repair's script
(flow/scripts/slice_repair.tcl) did not set the flow's excluded cells (``*xp*_ASAP7*`` among
them), which the flow's own stages set each time, so its hold repair used them. The script sets
them now; the delivered slice still holds those cells, and the slice's Liberty understates their
delay behind a slow edge. The rest of the gap between the two views was not measured. At FF the
slices' registers are clocked -6.3 to +25.6 ps from the top's (mean arrivals of 605.5 to
637.4 ps against 611.8 ps).
