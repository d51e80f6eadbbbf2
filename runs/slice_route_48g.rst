Slice run slice48g: earlier bank clocks, tighter clock leaves
=============================================================

Run ``slice48f`` ended with the sift step at 60.5 ps of slack against its 80 ps margin and the
context read 14.3 ps short at SS, both paths that start at a bank's read data. The banks' inputs
had room: over 590 ps of setup slack on the heap banks and 28.7 ps on the context bank. Thirteen
clock leaves that placement estimates had read under the 40 ps split limit reached up to 92.8 ps
of slew at TT after extraction.

``slice48g`` (commit eaf4cef for the clocks, 84a7785 for the repair cap, six threads) started
from the placement of ``slice48f`` and changed only the clock tree stage:

* heap banks lead the register leaves by 80 ps and the context bank by 60 ps, each within 20 ps;
* slow clock leaves are split at a 30 ps estimate instead of 40 ps;
* repair may add buffers up to 30% of the instances, since hold repair on the scan inputs
  stopped at the default 20% cap (8,193 buffers) in the first try of this run.

The RTL is that of ``slice48f``. Its netlist is therefore older than the occupancy map's rewrite
for Icarus (commit e38b13e), and sign-off's RTL comparison checks the two against each other.

Stages
------

================== ========== ============================================================
stage              minutes    result
================== ========== ============================================================
clock tree         18.7       banks 55.6 to 88.3 ps ahead, 91 leaves split, 8,429 hold
                              buffers; setup -5.3 ps before and -157.4 ps after hold repair
global route       25.7       no overflow, setup +2.5 ps, 709 more hold buffers
detailed route     82.5       0 violations in 15 passes (9,350, 1,308, 781, 32, ...)
final report       4.5        setup +5.6 ps, TNS 0, one hold miss of 0.3 ps, 50,247 cells
================== ========== ============================================================

The abstract written from this run is identical to the one the top's run ``top_3`` was placed
with, since its obstructions now cover the whole die.

Own checks
----------

================== ======== ================================================================
check              result   figure
================== ======== ================================================================
sift margin        pass     90.4 ps at SS with sign-off's parasitics, 80 ps required
SLVT share         pass     11.0% of 46,668 cells
clock insertion    pass     registers 386.0 ps mean at SS, banks 66.0 ps ahead on average
utilization        pass     47.0% at the start, 49.3% of the core in standard cells routed
scan shift         pass     4 chains, 8,141 flops, 2,136 shift cycles, 0 protocol errors
================== ======== ================================================================

Sign-off
--------

The whole sign-off run (``signoff run signoff/tre_slice.toml --record -j 5``) took 32 minutes
and ended FAIL on hold alone, with clock slew open:

===================== ================================= ==================================
item                  slice48f                          slice48g
===================== ================================= ==================================
setup at SS           -14.3 ps, 35 endpoints            +5.6 ps
hold at SS / FF       met                               -14.0 ps (15 endpoints) / -10.0 ps
clock slew at TT      92.8 ps on 149 pins               67.9 ps on 14 pins
sift margin           60.5 ps                           90.4 ps
RTL comparison        pass (RTL of 9dd074c)             pass against the current RTL
DRC, LVS, IR, power   pass                              pass, 34.5 mW
===================== ================================= ==================================

The hold misses all run from a ``dsp_data`` input port into its pin register::

    fail hold/func/SS: -0.014036 ns (at least 0), dsp_data[17] to dsp_data_q[17]$_DFF_P_/D;
         15 of 17189 endpoints miss, by 0.07754 ns in all

The flow's hold repair met them on its own estimates at global route. They are the routed
repair's work, which has not run on this layout.
