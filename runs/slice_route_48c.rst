Slice run slice48c: first full pass to GDS
==========================================

Run ``slice48c`` took the slice from the frozen RTL (commit 9b827b5, heap keys compared by a
tree) through every stage to GDS and its timing views, at eight threads, with the flow as
committed at 9b827b5. Only the RTL differs from ``slice48b``.

Stages
------

================== ========== ===================================================
stage              minutes    result
================== ========== ===================================================
synthesis          2.5        34,305 cells, 7,405 um2 with the banks
floorplan          2.1        46.5% starting utilization
global placement   5.9
clock tree         11.5       7,687 hold buffers, banks 40 ps ahead
global route       30.0       no overflow, WNS -27.6 ps after repair (52 endpoints)
detailed route     66.7       0 violations in 7 passes (13,511, 1,625, 1,072, 15)
final report       6.3        WNS -33.0 ps, TNS -757 ps, 52 setup endpoints
================== ========== ===================================================

The final database holds 45,285 standard cells, 10.2% of them SLVT
(``scripts/vt_mix.py``). Global routing used 40% of M2, 52% of M3, 16% of M4 and 13% of M5.

Sift compare
------------

The tree compare took the sift step from 14.5 to 22.0 ps of setup slack after the clock tree
(``scripts/sift_margin.tcl`` on ``cts.odb``), still far from 80 ps. At synthesis the flow's
mapper gave back most of what the tree saved, because it sees the banks' read data arrive at
time zero and trades the compare's depth for area::

    synthesis, ideal clock, SS       flat     levels mapped alone
    sift step slack                  156 ps   322 ps
    sift step slack after placement  14.9 ps  47.7 ps
    cells at synthesis               34,305   34,840

The second column is run ``slice48d``, which stopped at the clock tree on the bank clock gate
(banks 18.9 to 55.3 ps ahead, the gate allows 20 to 60). Its synthesis script is
``flow/scripts/slice_synth.tcl``, not yet in the configuration.

Routed repair
-------------

A repair stage on the routed database (``flow/scripts/slice_repair.tcl``) met setup (+5.2 ps
with extracted parasitics, 44 cells resized) and hold (487 buffers), buffered six scan ports and
split eight slow clock leaves. Its incremental detailed route then reported every via and crashed
after the first pass::

    Completing 100% with 1360272 violations.
    Segmentation fault      openroad ... slice_repair.tcl

The final database is therefore the unrepaired one. The scan port buffers and the clock leaf
split now run after the tree instead, which no run has yet taken through routing.

Not checked in this run: the repair stage's effect on a routed database, and IR drop with the
top's real grid above the slice.
