Top run top_8: the top on slice50's views
==========================================

``top_8`` builds the top from its RTL in the clean clone of ``slice50``, on that run's views, with
the port register feed (flow/scripts/port_register_feed.tcl, runs/top_cts_7.rst, top_7g), by
``make FLOW_CORES=8 -o slice-views top-views``.

Tree stage
----------

The balance read the slice's insertion as 473.8 ps (449.0 ps for slice48j) and ended with the top's
registers 8.3 ps ahead of the slices' after 11 delay buffers. The feed tapped
``clknet_1_1_1_clk_core_regs`` at 726.9 ps and built 22 port leaves (5 on its trunk) with 42 delay
cells, which put the port registers -15.1 to +13.7 ps from the mean of all registers (995.9 ps) on
estimates. The retap then moved 12 of them.

The hold repair found 11,427 endpoints under its 20 ps margin, with hold TNS -272 ns (top_7g on
slice48j's views: -238 ns), and stopped on RSZ-0060 after 10,299 buffers at its cap of 30% of the
instances. With the cap at 50% (commit 133ea09) it inserted 15,033 hold buffers and left -139.7 ps
on ``rows[3].u_row_merge.side_queue[0].u_egress.write_pointer[1]`` at its scan input.

Routing
-------

============================== ============= ============== ==========================
stage                          setup ps      TNS ps         note
============================== ============= ============== ==========================
global route with repair       -53.4         -175.3         0 overflow, 2,522 hold buffers
detailed route                 --            --             0 violations, 378,792 um
============================== ============= ============== ==========================

The worst setup at global route ends at ``slices[0].u_slice/scan_in[1]`` (3 endpoints). The
detailed route took 55 minutes at eight threads (28.0 GB).

The slice's views were written again twice while the top routed (the clock pin stage of
runs/slice_route_50.rst). The flow's makefile takes its extra LEF and Liberty files as inputs of
every stage, so the ``finish`` target began placement, the tree stage and global route again on
the newer files. That session was stopped, and the top was finished from its routed database with
the flow's ``do-finish`` and ``do-gds`` targets, with the final slice's GDS merged in.

runs/top_8_routed.png shows the routed top (scripts/draw_layout.py at 1 pixel per um): slices in
grey with their pin edge in red, and the spine between them mostly green, the tree stage's and
global route's 17,555 hold buffers.

Sign-off
--------

The recorded sign-off run (started at commit e898882) did not finish: the session ended while its
DRC check ran, so it gave no verdict and wrote no row to runs/signoff.csv. Of the checks that
ended, it passes port register skew for the first time, with setup, LVS, IR, the bench, gate-level simulation and the mutants. It misses:

    fail hold/func/FF: -0.009742 ns (at least 0), rows[2].u_row_merge.side_queue[0].u_egress.g_entry[4].stored[13]$_DFF_P_/QN to rows[2].u_row_merge.row_egress_word[13]$_DFFE_PP_/D; 32 of 16029 endpoints miss
    fail slew/func/TT: 164.44 ps (at most 60), rows[3].u_row_merge.side_queue[0].u_egress.write_pointer[1]$_SDFFE_PN0P_/CLK; 5 of 7551 pins over

Gate-level simulation failed only on the pending row that top_5's netlist had left, which is now
taken out. The next step is a routed stage on this database with the slice's clock pin repair and
a hold repair on the 32 endpoints. Its detailed route needs about 28 GB, so it did not run beside
the ECO stages.
