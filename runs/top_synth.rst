Top synthesis
=============

The top was synthesized with the slice as a black box, for its early sign-off run. Two attempts
failed before the netlist could be read.

First attempt
-------------

The slice's parameter ``FLOWS`` stayed on the black box instance, which the timer cannot read::

    [ERROR STA-0171] .../1_2_yosys.v line 189765, syntax error

``FLOWS`` moved from a module parameter of ``tre_slice`` into ``tre_pkg`` (commit e48918c), so the
top names the slice without a parameter. The slice's logic is the same.

Second attempt
--------------

The flow's synthesis stage ends by loading the netlist into a database, which needs the slice's
abstract, and the slice had not been routed::

    [ERROR ORD-2013] instance slices\[0\].u_slice LEF master tre_slice not found.

The top's ``top-synth`` target now stops at the netlist (commit e178368), and the floorplan stage
builds the database once the slice's views exist.

Result
------

The netlist has 31,518 cells and 4,718 um2, against the 16,000 cells that the requirements
estimate for the top. Most of it is the per-slice queues of the row merges (eight entries for each
slice stream, set by the slice's eight egress and eight release credits). The early sign-off run
on this netlist passes lock, sdc, constrained and exceptions; it judges no path into or out of
the slice, because the slice has no Liberty view yet.
