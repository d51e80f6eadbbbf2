Top runs top_2 (sign-off) and top_3: scan out of clk_ref, clock rows, hold and slew margins
============================================================================================

Sign-off of top_2
-----------------

The whole sign-off run of ``top_2`` (commit 0103fe8, views of ``slice48f``) was repeated with the
top's crossings listed and its IR run fed at bumps, and recorded (``signoff run
signoff/tre_top.toml --record -j 6``, commit 5cdfa8a for the configuration). It took 139 minutes,
of which DRC took most. The verdict was FAIL, on these items:

============== =====================================================================================
check          result
============== =====================================================================================
crossings      one unlisted: ``u_timebase.ref_toggle`` (clk_ref) onto ``scan_out[4]``
macros         the abstract of ``slice48c`` differs from that of ``slice48f`` in its obstructions
electrical     35 pins over the 320 ps slew limit at SS, worst 360.7 ps; ``scan_out[4]`` unbuffered
slack          setup -867.7 ps at SS into the clk_ref toggle's scan input; slice 7's ``scan_out``
               453 ps late; hold -27.7 ps at SS and -37.9 ps at FF (271 endpoints); shift hold
               -515.5 ps from the toggle into its synchronizer
clocks         port register skew 82.9 ps against 53.3 ps; 47 clock pins at up to 149.9 ps at TT
ir             6.42% on VDD and 5.66% on VSS against 2.4%, worst inside slice 5
drc            2,444 markers beyond the stock blocks' rules: 1,990 of M6.W.2, 454 of V7.M7.EN.1
levels         the slice's recorded run is older than the RTL (commit e38b13e)
============== =====================================================================================

Bench, equivalence, RTL comparison, gate simulation, coverage, mutants, LVS (trace), routing,
power (284.4 mW) and the SDC checks passed.

The IR drop is worse than the 3.41% of the first reading, which fed each rail along the whole
length of its ten M9 pin shapes. The plan's bumps (one per rail every 40 um, 110 per rail,
``signoff/tre_top.power.toml``) are the fairer feed. The grid itself was not changed.

The M6.W.2 markers sit on the crossings of the top's M5 straps (x = 2.04 um + 3.84 um steps) with
its M8 straps (y = 3.08 um + 10 um steps), for example at (109.56, 313.08), so they come from the
M5 to M8 via stacks, whose M6 landing is as tall as the 1.6 um M8 strap. No fix was tried in a
run yet.

Own checks on top_2
-------------------

========================== ======== ==================================================================
check                      result   figure
========================== ======== ==================================================================
scan shift (5 chains)      pass     74,947 flops, 96 bits each, 16,388 shift cycles, 0 protocol errors
SLVT share                 pass     10.8% of 402,727 cells, with eight copies of the slice
clock insertion            pass     registers 701.3 ps mean at SS, slice pins 301.8 ps ahead
flat timing, func SS       fail     setup -867.7 ps, hold -9.4 ps
flat timing, func FF       fail     setup -586.8 ps, hold -41.7 ps
flat timing, shift         fail     8,348 of 9,823 top register clock pins without a clock arrival
                                    (first run, before the fix below)
========================== ======== ==================================================================

Flat timing put the slices' registers of rows 0 and 1 some 80 to 107 ps after the top's and those
of rows 2 and 3 some 19 to 37 ps after, so the two halves of the slice trunk differ by about
65 ps. The shift sessions got no clock arrival past the top's clock gates: a constant 1 on an
ICGx1's SE pin stops the clock in the timer. The script now holds the shift enable on the scan
flops' SE pins alone. Run again on top_2 with the slices of ``slice48g``, the shift sessions are
judged:

============ ============ ============ ======================================================
session      setup ps     hold ps      worst hold endpoint
============ ============ ============ ======================================================
func SS      -867.7       -33.5        slice input pins
shift SS     +4,456.6     -33.5        slice input pins
func FF      -586.8       -68.8        ``slices[4]`` ``dsp_data_q[18]``
shift FF     +4,894.6     -68.8        ``slices[4]`` ``dsp_data_q[18]``
============ ============ ============ ======================================================

With these slices, rows 0 and 1 are clocked 115 to 129 ps after the top's registers and rows 2
and 3 some 34 to 47 ps after, which is where the hold misses on the slices' inputs come from.

Changes for top_3
-----------------

* The clk_ref divider stays a plain flop, so no scan path crosses between the clocks. Chain 4
  ends on a clk_core flop, and the shift mode treats the toggle's path into the synchronizer's
  deselected D pin as false (commit 91de691).
* ``scan_out`` keeps its two-cycle setup in the functional mode, where the chains' ends still
  toggle.
* Clock leaves are split at 40 ps before the balance, each row's slice tap is delayed to the
  latest row, and the scan ports get buffers (commit 84a7785).
* Repair margins: hold 20 ps, slew 30%, capacitance 20%, and a 30% cap on buffers.
* The slice abstract obstructs each layer over the whole die (commit 42ddc55), so a new slice run
  leaves it unchanged.

A separate clock tree for the 182 port registers was tried in the clock tree stage on the
placement of ``top_2``. It balanced them to the registers' mean (-12.2 ps after 24 delay
buffers), but the port registers' neighbours in the north band stay late, which left hold misses
of up to 213 ps on scan inputs next to them. Together with a 40 ps hold margin it put 14,245
endpoints under repair and ran out of buffers, so it was dropped. Port register skew stays open.

============== ============ ==================================================================
stage          minutes      result
============== ============ ==================================================================
synthesis      1.5          clk_ref flops kept out of scan: 9,818 swapped, 5 kept
placement      13.8         chain 4 of 9,818 flops in 1,644 runs
clock tree     9.4          rows 2 and 3 delayed one buffer each, 47 leaves split, 9,854 hold
                            buffers, one scan input left at -213.6 ps
global route   33.8         no overflow, setup met, hold +20.0 ps after 1,794 more buffers
============== ============ ==================================================================

The first detailed route was killed by the kernel for memory after 53 minutes, at 25.2 GB, while
the slice's detailed route and the sign-off DRC ran beside it. It was started again from the
global route alone.
The second detailed route followed the path of ``top_2`` one iteration for another and ended with
0 violations after 156 minutes at nine threads, with a peak of 29.0 GB:

========================= ============ ============
violations after          top_2        top_3
========================= ============ ============
initial route             16,947       17,179
optimization 1            1,991        2,397
optimization 2            1,126        1,481
optimization 3            19           16
end                       0            0
========================= ============ ============

The flow's final report, on its own parasitics and the views of ``slice48f``, gives setup
+25.4 ps and TNS 0, and hold -62.8 ps on the path from row 2's merge into slice 6's input pins,
the crossing where flat timing of ``top_2`` also found its hold misses. The layout has 55,097
standard cells with taps and fill. Sign-off and flat timing of ``top_3`` have not run. Its GDS carries the slice GDS of
``slice48f``; the sign-off run is meant for the views and GDS of ``slice48g``, whose abstract is
the same.
