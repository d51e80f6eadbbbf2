Slice runs slice48e and slice48f: heap levels mapped alone, RTL comparison, repair margins
==========================================================================================

Both runs used eight threads. ``slice48e`` (commit 15a5ed5) put the heap levels' own mapping
(``flow/scripts/slice_synth.tcl``) into the configuration, gave repair margins for setup (15 ps),
slew (30%) and capacitance (20%), and added a second measured pass to the bank clock taps. It
stopped at the clock tree. ``slice48f`` (commit 9dd074c) added the RTL and synthesis changes for
sign-off's RTL comparison and the bank tap fix below, and went through to GDS and timing views.

RTL comparison
--------------

Sign-off's ``rtl`` check failed on run ``slice48c`` with 889 next states unmatched. It was run
alone on synthesized netlists (``--only rtl``, each netlist put in a copy of the configuration)
to find the causes one at a time:

============================================================= ============ ===================
netlist                                                       result       next states failed
============================================================= ============ ===================
slice48c, final                                               FAIL         889
occupancy map packed, levels flattened after their mapping    FAIL         720
and ``-nofsm``                                                FAIL         221
and level 1 takes the root index as a constant                PASS         0 (3 of 26,103 by
                                                                           random cycles)
============================================================= ============ ===================

* The occupancy map, an unpacked array, became a memory that synthesis recut into six words of
  120 bits, so ``occupancy[1][0]`` named different bits in the RTL and the netlist.
* Yosys recoded the issue queue's staged index one-hot.
* The stage register that holds the root's index only ever loads 1. Synthesis removed it, and
  the comparison could not match the RTL's register (named ``left_child[1]`` there) to anything,
  which left level 2's reads and everything after them unproved.

The bench passes on the changed RTL, and the slice's mutant check still catches 27 of 30 and
17 of 20 with the same survivors.

Bank clock taps
---------------

In ``slice48e`` one level-1 bank ended 95.6 ps ahead of the registers against the 40 +/- 20 ps
lead, since the passes chose taps by arrivals read before any move::

    Bank clocks, estimate pass: banks 12.0 to 96.8 ps ahead
    Bank clocks, measured pass: banks 26.8 to 96.2 ps ahead
    Bank clocks, measured pass: banks 27.1 to 96.4 ps ahead

Every tap within 30 um of that bank was early. The taps' arrivals are now read before each
pass, and such a bank gets delay buffers ahead of its tap buffer. Rerun on the placement of
``slice48e``, three delay buffers brought all banks to 23.7 to 44.5 ps ahead. In ``slice48f``
the banks came out 21.7 to 51.1 ps ahead without any.

Stages of slice48f
------------------

================== ========== =========================================================
stage              minutes    result
================== ========== =========================================================
synthesis          2.5        34,683 cells, 7,482 um2 with the banks
floorplan          2.9
placement          10.5
clock tree         12.6       WNS -18.7 ps after repair (75 endpoints), 7,932 hold buffers
global route       20.8       no overflow, WNS -23.5 ps after repair (80 endpoints)
detailed route     49.8       0 violations in 19 passes (9,620, 1,359, 988, 29, ...)
final report       5.0        WNS -14.3 ps, TNS -217.5 ps, worst hold -2.5 ps
================== ========== =========================================================

Global routing used 40.6% of M2, 51.4% of M3, 16.6% of M4 and 13.7% of M5. The slew and
capacitance margins left 20 slew violations to repair at global route, where ``slice48c`` had
left 36 pins over the limit after routing.

The sift step had 67.0 ps of setup slack at global route with placement parasitics
(``scripts/sift_margin.tcl``), against 30.6 ps for ``slice48c`` after routing. It runs from a
level-1 bank's read data through the key compare into level 2's read address, and the bank's
clock pin arrives 48 ps ahead of the registers'.

Routed repair
-------------

The repair stage (``flow/scripts/slice_repair.tcl``) was run three times on the routed database
of ``slice48f``:

* With rebuffering allowed, repair stopped on a net whose global route the incremental router did
  not hold (RSZ-0074, "found route to 1 pins, expected 3").
* Without rebuffering, and with a hold margin of 10 ps, 453 hold endpoints were found and the
  incremental global route ended with congestion (GRT-0116).
* Without rebuffering, with a hold margin of 3 ps and congestion allowed, repair met setup on its
  own parasitics (WNS +8.0 ps with five cells resized and 17 pin swaps) and changed 46 nets. The
  detailed router then reported 598,346 violations at 30% of its first pass and was stopped.

The router treats the whole routed block as new when it runs again on it, as in ``slice48c``. So
the final database is the unrepaired one, and the repair stage stays outside the chain to it.
