ECO 1 and ECO 2 on the base slice with the issue slot change
============================================================

Both customer ECOs run again on the base slice of run ``slice54_slots`` (runs/slice_slots_54.rst),
by their unchanged scripts: the issue slot ECO adds cells named ``slots_*`` and removes one, and
none of the cells or nets that ``eco/eco1/eco.tcl`` and ``eco/eco2/eco.tcl`` name. Their patches
apply to ``rtl/`` with offsets only, and both ECO benches pass on it (``make check-function-eco1
check-function-eco2``).

ECO 1
-----

Run ``slice54_eco1`` (``make slice-eco1`` at commit 40ed857, eight threads):

============================== ============= ============= ======================================
stage                          setup ps      hold ps       changes
============================== ============= ============= ======================================
ECO stage                      -60.5         +8.6          43 cells added, 838 nets routed,
                                                           0 violations
repair round 1                 +11.9         +8.0          35 resized (20 threshold swaps), 2 hold
                                                           buffers, 4 cells placed again, met
============================== ============= ============= ======================================

Figures are the flow's extraction at SS and FF. The four cells that the round placed again differ from those of
``slice50_eco1``, so the frozen table of signoff/tre_slice_eco1.toml names the new four
(eco/derive/moved_cells.tcl), and ``--only frozen,equiv`` passed before the recorded run.

The recorded run of ``signoff/tre_slice_eco1.toml`` at commit c1442ef ends **SIGNOFF PASS** with
29 checks passing:

=============================== ================== ==================
figure                          ``slice50_eco1``   ``slice54_eco1``
=============================== ================== ==================
setup at SS                     +4.9 ps            +11.9 ps
hold at FF                      +9.1 ps            +6.7 ps
``eco_cells`` (limit 300)       78                 52 (48 added, 4 moved)
cells resized                   33                 25
clock slew at TT                --                 49.2 ps
port register skew at SS        --                 42.2 ps
IR drop VDD, VSS                --                 0.26%, 0.24%
=============================== ================== ==================

``make slice-eco1`` ran again at commit 4c1bd43 on the rebuilt base (runs/slice_slots_54.rst,
Rebuild), eight threads, in 58 minutes: the stage and its round gave the figures above, and
eco/derive/moved_cells.tcl finds the same four cells placed again. Its final netlist has checksum
6cde33bc; no checksum was kept of the first run, so the sign-off at c1442ef is carried over on
these figures, not on a byte comparison.

ECO 2
-----

Run ``slice54_eco2`` (``make slice-eco2-views`` on the rebuilt ``slice54_eco1``, commit 4c1bd43,
eight threads; its first start was lost with the build folder in its first round):

============================== ============= ============= ======================================
stage                          setup ps      hold ps       changes
============================== ============= ============= ======================================
ECO stage                      -49.3         +2.0          60 cells placed (ECO 2), 0 route
                                                           violations
repair round 1                 -35.1         +5.4          34 resized (27 threshold swaps), 1
                                                           hold and 3 slew buffers, 4 placed again
repair round 2                 -25.8         +5.9          53 resized (27 threshold swaps), 1
                                                           slew buffer, 11 placed again
repair round 3                 +2.1          -6.5          93 resized (71 threshold swaps), 8
                                                           placed again
repair round 4                 +3.8          +6.5          24 resized (11 threshold swaps), 1 hold
                                                           buffer, 3 placed again, met
============================== ============= ============= ======================================

The sizing of rounds 1 and 2 ended at +19.6 and +11.7 ps on its own estimate, and each routed
result came out 45 to 55 ps worse. After round 2 the worst paths (read on a copy of its database
and extraction) run from the context bank's read word through ECO 2's expiry term
(``eco2_expiry_due``) and the check stage's output mux into ``p2_egress_word`` (-25.8 ps on bit
57); three of its cells were still regular threshold. Round 3 swapped 71 thresholds and met
setup, and its placing again cost 6.5 ps of hold at FF, which round 4's hold buffer repaired. The
stage, four rounds, finishing and views took 2 h 20 min (07:58 to 10:17 on the machine's clock). The
final netlist has checksum 8733557b.

eco/derive/moved_cells.tcl finds 25 cells of the base slice placed again in the final database (4
of them ECO 1's), which the frozen table of signoff/tre_slice_eco2.toml now names in place of
``slice50_eco2r``'s 13, and ``--only frozen,equiv`` passed before the recorded run.

The recorded run of ``signoff/tre_slice_eco2.toml`` at commit 9413b84 (``--record -j 6``, 15
minutes) ends **SIGNOFF PASS** with 29 checks passing:

=============================== ==================== ==================
figure                          ``slice50_eco2r``    ``slice54_eco2``
=============================== ==================== ==================
setup at SS, FF                 +10.0 ps, +311.3 ps  +3.8 ps, +305.5 ps
hold at FF, SS                  +9.6 ps, +22.1 ps    +5.8 ps, +24.1 ps
``eco_cells`` (limit 300)       156                  140 (115 added, 25 moved)
cells resized                   96                   205
clock slew at TT                --                   48.3 ps
port register skew at SS        --                   41.9 ps
IR drop                         --                   0.26% (1.8 mV)
=============================== ==================== ==================

``make own-scan-shift-eco2`` on the final database (commit 9413b84) ends SCAN SHIFT PASS: 4
chains, 8,194 flops, 0 errors in 2,153 shift cycles.
