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

Not done
--------

Detailed route (about 156 minutes and 29 GB in ``top_3``) was not started, because the slice's
repair and the ECO stages ran in the same hours on the same 47 GB. The top's sign-off, flat
timing, and its IR and DRC on a routed database wait for it. The views of the slice were written
again after its fourth repair round, which added hold buffers at the dsp_data inputs only; the
top's tree reads the slice's insertion, which did not change (449.0 ps).
