# Corbridge-TRE

Corbridge-TRE is an inline TCP segment reassembly engine for one 400G port, built for ASAP7 at
937.5 MHz. Segment descriptors arrive on an 80-bit valid/ready bus, are dispatched by flow slot to
eight identical hardened slices, and leave in sequence order on an 80-bit credit bus, with gap
markers where data never came and freed buffer handles on a 17-bit release bus. Each slice keeps
48 flows, each with a 15-node min-heap in nine two-port banks and its context in a tenth.

![Placed slice](doc/images/tre_slice_placed.png)

The picture is the slice after placement (run `slice48b`, commit 9803d43): banks in grey
with their pin edge in red, scan flops blue, logic orange, buffers green, clock gates magenta,
ports on the west edge.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| clk_core at SS, OCV 5% | 1066.6 ps, WNS >= 0 | WNS +0.115 ps at global route (estimated from global-route wires); not detail-routed | `slice48b`, cf9acfa |
| hold at FF | met | repaired with 7,223 buffers after the tree and 687 at global route; not detail-routed | `slice48b`, cf9acfa |
| sift compare margin for the tie-rule change | 80 ps | 14.5 ps | `slice48b`, 9803d43 |
| bank clocks ahead of register leaves | about 40 ps | 42.3 ps | `slice48b`, 9803d43 |
| slice clock insertion | about 250 ps | 374 ps | `slice48b`, 9803d43 |
| descriptors per cycle | >= 1.0 | 1.000 | bench `workload`, 6acb9a0 |
| in-order latency | <= 16 cycles | 15 | bench `workload`, 6acb9a0 |
| one slice, in-order per cycle | >= 1.0 | 1.000 | bench `workload`, 6acb9a0 |
| one slice, heap operations per cycle | >= 0.5 | 0.508 | bench `workload`, 6acb9a0 |
| mutants caught | 85% of 30, 70% of 20 control | slice 90% and 75%, top 90% and 95% | `m2_slice_1`, `m2_top_1`, 6acb9a0 |
| cells per slice | about 24,000 | 33,832 after synthesis at 48 flows, about 41,700 after the tree | `slice48b`, 9803d43 |
| cells in the top | about 16,000 | 31,518 after synthesis | `top_synth`, e178368 |
| cells and macros in all | about 208,000 and 80 | 302,174 after synthesis, 80 banks | |
| slice starting utilization | 46% | 46.0% at synthesis, 50.4% placed | `slice48b`, 9803d43 |
| SLVT share | at most 32% | 17.7% at synthesis, 10.8% after the tree (slice) | `slice48`, 694880d |
| slice routing layers | M1 to M5 | M5 at most (floorplan check) | `slice48b`, 9803d43 |
| static IR drop | 0.6% slice, 2.4% top | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification and review table, both Murphi models, the reference model and the
self-checking testbench (nine runs, all passing, with the mutation check met at both levels), the RTL of both levels at full size, constraints
for both modes, and the slice flow through placement with its floorplan, pin, grid and scan hooks.

Open:

- The slice has not finished routing. Its first global route overflowed where nets cross the west
  bank column; wider row gaps and taking the tree's non-default rules off brought it to no
  overflow with setup met at SS (WNS +0.115 ps, run `slice48b`, commit cf9acfa). Detailed
  routing has not completed (runs/slice_route_48b.rst).
- The sift compare keeps 14.5 ps of the 80 ps that the tie-rule change needs, and the slice's
  clock insertion is 374 ps against about 250.
- Cell counts are well over the requirements' estimates at both levels (doc/plan.rst, cell
  counts). The locked `cells` limits of both levels are twice the requirements' figures, which
  signoff/pending lists.
- The top's floorplan, every later stage of both levels, the hand-off views, flat timing and every
  layout, power and deck check have not been run. The design is not signed off.
- The RTL is not frozen, so coverage is not yet part of the landing check.
- signoff/pending lists each open item with its figure.

## Building and testing

The test command, run by CI on every landing:

    make ci

It runs `signoff run --only lock,design,bench` and the mutation check at both levels, the slice
flow through global placement with its stage gates, the floorplan and scan check
(`scripts/check_floorplan.py`), and `signoff run --early` on the placed slice and on the top's
netlist. It took 31 minutes on 15 cores, beside a routing run, at commit c3d773c.

Other targets: `make model` (Murphi models, outside CI), `make cases` (bench inputs from the
reference model), `make slice-final` and `make top-final` (the flows), `make signoff` (every level
from a clean checkout, then sign-off).

Tools: the sign-off command `signoff` (only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, and rumur for the Murphi models. Python 3 with docutils checks the
documents.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, slice, top |
| sim/ | behavioural models of the two register file macros |
| tb/, tests/cases/ | testbench and its generated stimulus and expected results |
| model/ | Python reference model and case generator, Murphi models |
| constraints/ | SDC of each level, modes func and shift |
| flow/ | flow configurations and hook scripts |
| scripts/ | own checks and the layout picture |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | plan, interface, review table, integration notes |
| runs/ | table of runs and their records |
