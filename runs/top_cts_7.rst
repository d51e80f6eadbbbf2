Top trials top_7: the clock tree stage against port skew and clock slew
=======================================================================

The ``top_7`` trials build the top's clock tree again from the placement of ``top_5``, on the
views of ``slice48j``, to find a tree that holds the port registers near the mean clock arrival of
all registers and keeps register clock slew under 60 ps at TT. Each trial ran the clock tree stage
(about 5 minutes at four or six threads), and one also ran global route. None went further, and
none is delivered. Figures are the flow's placement estimates at SS unless stated.

What top_5 gave at sign-off: port register skew 65.9 ps against 53.3 ps, and 62 register clock pins
up to 139.2 ps of slew at TT, on leaves of 37 to 49 registers and two registers that hung on the
pre-tree repeater chain behind a split buffer.

============ ======================================== ================================================
trial        change against top_5                     result
============ ======================================== ================================================
top_7        retap aimed at all registers' mean;      hold repair at the tree stopped on RSZ-0060
             branch nets not split; clusters of 16    (buffer limit) after 10,274 hold buffers, worst
             within 20 um (as the slice)              hold -127.5 ps at u_dispatch.port_word[3]
top_7b       as top_7, scan chain 4 stitched again    same stop (10,274 buffers); 11,742 endpoints
             by clock leaf after the tree             under the 20 ps hold margin before repair
top_7c       as top_7b without the cluster limits     6,581 hold buffers, stage completed; 718 leaves
                                                      against 749 with the limits
top_7d       retap aimed at all registers' mean;      port registers 1,009.5 to 1,075.8 ps against
             branch nets not split                    all registers' mean 1,024.1 ps (top_5: 1,023.1
                                                      to 1,089.6 ps); 6,607 hold buffers at the tree;
                                                      global route: setup -12.5 ps, 2,484 more hold
                                                      buffers (top_5: -6.8 ps, 1,138)
top_7e       port registers on leaves of their own    port leaves 1,019.1 to 1,094.3 ps against
             (at most 12 registers within 20 um),     1,024.2 ps after three passes, and the hold
             each hung on the nearest branch of the   repair stopped on RSZ-0060 after 10,284
             ungated tree with the right arrival      buffers
top_7f       retap aimed at all registers' mean, a    port registers 1,014.4 to 1,097.8 ps against
             leaf takes registers only below 20       1,025.9 ps, 207 moves (with the limit alone and
             loads, a full leaf gets a twin on its    no twins: 993.0 to 1,110.6 ps)
             branch net
============ ======================================== ================================================

What was learned:

* All 182 port registers sit on the ungated register tree (``clk_core_regs``), about 30 buffers
  below the clock port. On top_7d the three busiest port leaves carried 39, 24 and 24 of them.
* Aiming the retap at the mean of all registers, which sign-off measures against, brings the
  latest port register to +51.7 ps on estimates, where top_5's retap left it at 1,089.6 ps, 65.5 ps
  after top_7d's mean of all registers on the same placement. That change is committed
  (flow/scripts/port_register_retap.tcl). Estimates ran about 20 ps short of sign-off on top_5, so
  this alone is not expected to meet 53.3 ps.
* The tree itself is balanced between its gated and ungated parts: on top_7d the 6,092 gated
  registers average 1,024.9 ps and the 1,456 ungated ones 1,027.9 ps. It is the ungated tree's
  northern leaves, where the port registers sit, that come out 20 to 50 ps late, and no leaf
  within 30 um of them is earlier.
* About 11,500 endpoints start the tree stage's hold repair under its 20 ps margin whatever the
  scan order, so the scan hops are not their cause, unlike the slice's. Their cause is still to be
  read. Every change that moves clock leaves pushed the repair toward its buffer limit.
* In top_7e the latest new port leaf came out 70 ps after the mean, because no branch within
  80 um of it gave a nearer arrival under the script's rule, so new leaves need a tap higher in
  the tree than the nearby branches.

Where the tree stage's hold buffers go, on top_7d's tree database (``4_cts.odb``, 14,642 cells
named ``hold*``, counted by the register pin that each chain ends on, indices folded):

====== =========================================================================
cells  endpoint
====== =========================================================================
3,080  ``rows[].u_row_merge.side_queue[].u_egress.g_entry[].stored[]`` D
3,055  ``rows[].u_row_merge.side_queue[].u_egress.g_entry[].stored[]`` SI
1,239  ``u_north_merge.row_queue[].u_egress.g_entry[].stored[]`` SI
680    ``rows[].u_row_merge.side_queue[].u_release.g_entry[].stored[]`` D
674    ``rows[].u_row_merge.side_queue[].u_release.g_entry[].stored[]`` SI
====== =========================================================================

So the row merges' side queues, written from the slices' egress and release ports and clocked
through one clock gate per entry, take most of them at both their data and their scan inputs. Their
data comes from the slices' ports, and the scan chain walks each entry's flops by location across
the leaves under its clock gate. Which clock arrivals set these hold paths was not read.

Not kept: the cluster limits, the scan restitch, the split rule, the port leaves and the leaf
limit with twins (the scripts are not committed). The next attempt should first time the side queue entries' data and scan paths
at the tree stage (launch from the slice's registers and from the entry's neighbours, capture on
the entry's gated leaf), then give the port registers a feed from high in the ungated tree with delay to the mean, and judge it at
global route with sign-off's port skew measure.
