Slice global route at 48 flows
==============================

The clock-tree database of the ``slice48`` run (commit 694880d) went on to global routing, which
did not converge and was stopped after two rounds of its 30 extra iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_head_match...
    [INFO GRT-0102] Start extra iteration 24/30

Diagnosis
---------

The congestion reports of iterations 5 and 25 were read by place. Nearly all overflow lies in the
band x = 20 to 40 um, which is the west bank column and its edges, and it is horizontal. The
banks block M1 to M4, so every net between the west zone (ports, input FIFO, queues) and the
channel (context pipeline, heap) must cross the column in the gaps between bank rows, on M4 and
the little of M2 that the rails leave. With 3 um gaps that is about 60 M4 tracks a gap.

============================ =============== ================
overflow                     iteration 5     iteration 25
============================ =============== ================
gcells with overflow         1,566           1,551
total overflow               7,007           11,785
share at x = 30 to 40 um     88%             84%
rows y = 160 to 200 um       80%             36%
============================ =============== ================

Fix
---

The banks leave 43.3 um of the core's height. ``flow/scripts/slice_macros.tcl`` now keeps the 12 um
north band and a 6 um south band and shares the rest between the four row gaps, which gives
6.3 um each (commit 9803d43), about 130 M4 tracks a gap. The next run also hangs the banks' clock
gates on the register tree ahead of the leaves (commit 5e97c67). Detailed routing, DRC and every
later check were not reached in this run.
