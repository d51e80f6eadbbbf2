Slice with wider row gaps and early bank clocks
===============================================

The slice of commit 9803d43 was run from synthesis (``make slice-final``, eight threads) with the
row gaps shared out to 6.3 um and the banks' clock gates hung on the register tree ahead of the
leaves (``flow/scripts/bank_clocks.tcl``).

Placement and clock tree
------------------------

====================================== ================ =================
figure (SS unless stated)              slice48          slice48b
====================================== ================ =================
setup WNS / TNS, global placement      -21.7 / -270 ps  -15.1 / -267 ps
setup WNS / TNS after the tree         -10.9 / -29.7 ps +0.04 / 0 ps
hold buffers (FF, 10 ps margin)        7,830            7,223
register insertion, mean               about 320 ps     374 ps
bank clock pins against registers      54 ps late       42.3 ps ahead
sift compare slack                     +2.0 ps          +14.5 ps
====================================== ================ =================

The bank clocks now lead as the plan asks, and setup is met after the tree. The sift compare
keeps only 14.5 ps of the 80 ps that the tie-rule change needs, so the compare itself must get
shorter in the RTL. Insertion stays well above the plan's 250 ps, because the gated branches pass
an RVT clock gate.

Global route
------------

The wider gaps took the overflow from 1,551 gcells to 14. What was left sat in the corner north of
the context bank's pin edge (x = 36 to 37 um, y = 188 to 192 um), where per-flow clock nets with
the tree's double-width rule met the nets from the north band. In the second round of extra
iterations the router stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [ERROR GRT-0183] Net net15139: heap underflow during 3D maze routing.

============================ =============== ================
overflow                     iteration 5     iteration 25
============================ =============== ================
gcells with overflow         41              14
total overflow               1,558           1,023
============================ =============== ================

The same error has been seen to go away once the tree's non-default rules are taken off, and the
rule also costs tracks in the congested corner, so ``flow/scripts/pre_global_route.tcl`` now
takes it off every net (224 nets) before global routing. Routing was started again from this
run's clock-tree database.

Second global route
-------------------

With the rule taken off 224 nets, global routing from the same clock tree finished with no
overflow on any layer, and repair at global route met setup again::

    [INFO GRT-0096] Final congestion report:
    Total          1528387        507681           33.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 371312 um

================================== =====================
figure (SS, global-route wires)    value
================================== =====================
overflow                           0
setup WNS / TNS after repair       +0.115 ps / 0 ps
hold buffers added at this stage   687
layer usage M2 / M3 / M4 / M5      41% / 54% / 17% / 15%
================================== =====================

Detailed routing was started from this database.

Detailed routing, first pass
----------------------------

The first pass of detailed routing took 21 minutes at six threads and left 13,383 violations,
most of them on M2 (end-of-line keep-out, shorts and rechecks), which the router's later passes
work on::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   1234     55    421     20     62      2      4
    eolKeepOut           0   4221      0    551      0    196      0      0
    [INFO DRT-0199]   Number of violations = 13383.

Detailed routing, finished
--------------------------

Routing was taken up again from the same global route, as a rehearsal only: its netlist came from
the RTL before the slice and the top shared one gated FIFO, so no commit rebuilds it. The router
reached zero violations in 26 passes (13,383, 1,532, 820, 19, then one to three until the last)
and took 66 minutes at six threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The flow's final report, with extracted parasitics, and a whole sign-off run on this database
(outside the repository's configuration, with the same checks and limits) gave:

==================================== ==============================
figure                               value
==================================== ==============================
setup WNS / TNS, func, SS            -19.4 ps / -230 ps, 33 endpoints
hold WNS, FF                         +4.7 ps
routing, DRC (38 windows), LVS       pass
IR drop, antenna, grid, placement    pass
power on the workload                34.5 mW
==================================== ==============================

The sign-off run also failed these, each of which now has a fix in the flow:

- electrical: four scan ports (``scan_in[0]``, ``scan_out[1]`` to ``scan_out[3]``) meet a flop
  with no buffer, because chains are stitched after the ports are buffered, and one scan input
  pin has 332 ps of slew against 320.
- clocks: 12 register clock pins see 91 ps of slew at TT against 60. The worst leaf net is a
  ``BUFx12`` driving 13 flops of one flow over 17 fF of wire.
- structure: the three slice-field bits of the output word are constant by design and were not
  listed.
- rtl: expected, since the netlist is older than the RTL.

The routed-repair stage (``flow/scripts/slice_repair.tcl``) now runs on the routed database
ahead of the finishing steps. On this database it added four scan port buffers, split 13 clock
leaves slower than 55 ps at SS, and repaired 51 setup endpoints by resizing and 404 hold
endpoints under a 10 ps margin.
