Slice placement at 64 flows
===========================

The first run of the slice through synthesis, floorplan and global placement, with ``FLOWS`` at
its planned 64. It ran on the RTL of commit 919a956 with the flow scripts of commit 7c9d003, at
four threads, with the outline then in ``flow/tre_slice/config.mk`` (84.78 x 208.71 um die).

What it showed
--------------

Synthesis gave 36,543 cells and 7,858 um2 of cells and banks, against the 24,000 cells that the
requirements estimate. The flow's ABC script maps for delay and adds buffers, and the per-flow
registers (occupancy maps, minimum keys, stamp counters, aging shadow) are about 60 bits a flow::

    36543 7.86E+03 cells
    Chip area for module '\tre_slice': 7857.960520

At global placement the slice missed setup at SS by 19.6 ps, within the 5% of the period that the plan
allows at this stage. The failing paths run from the context bank's read data through the check
stage's sequence compares into the write-stage registers, and from the heap engine's flow capture
into the occupancy map.

============================ ================
figure                       value
============================ ================
cells after synthesis        36,543
placed instances             37,605 plus 3,640 taps
utilization (own check)      50.9%
setup WNS / TNS at SS        -19.6 ps / -385 ps
failing endpoints            75
scan chains                  2,277 / 2,277 / 2,277 / 2,276
============================ ================

Decision
--------

``FLOWS`` was set to 48, the value within the allowed 48 to 64 that comes nearest the planned
size, and the outline was derived again at 46% from the new synthesis. The cell count at 48 flows
(33,832) is still over the estimate, and this stays open in the plan's cell-count section.

Not checked in this run: clock tree, routing, hold after the tree, and the 80 ps margin on the
sift compare, which the placement report does not separate from the other paths.
