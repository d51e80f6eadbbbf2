# Corbridge-TRE

Corbridge-TRE is an inline TCP segment reassembly engine for one 400G port, built for ASAP7 at
937.5 MHz. Segment descriptors arrive on an 80-bit valid/ready bus, are dispatched by flow slot to
eight identical hardened slices, and leave in sequence order on an 80-bit credit bus, with gap
markers where data never came and freed buffer handles on a 17-bit release bus. Each slice keeps
48 flows, each with a 15-node min-heap in nine two-port banks and its context in a tenth.

![Routed slice](doc/images/tre_slice_routed.png)

The picture is the routed slice (run `slice48c`, commit 9b827b5): banks in grey with their pin
edge in red, scan flops blue, logic orange, buffers green, clock gates magenta, ports on the west
edge. Fillers and taps are left white.

## Targets and results

Slice figures come from run `slice48c` (RTL and flow at commit 9b827b5) and the sign-off run on
it (`signoff run signoff/tre_slice.toml`, configuration as of commit 791da4b), unless a row says
otherwise. The top has reached global route on the slice views of `slice48c` (run `top_1`,
runs/top_route_1.rst) and is not yet routed or signed off.

| target | required | measured | run, commit |
|---|---|---|---|
| slice setup at SS, OCV 5% | WNS >= 0 | -33.0 ps, 52 endpoints, TNS -757 ps (func); shift +5.75 ns | `slice48c`, 9b827b5 |
| slice setup at TT and FF | WNS >= 0 | +203 ps and +323 ps | `slice48c`, 9b827b5 |
| slice hold | >= 0 in each mode and corner | FF +2.9 ps, TT +8.7 ps, SS -3.2 ps on one scan input, both modes | `slice48c`, 9b827b5 |
| sift compare margin for the tie-rule change | 80 ps | 30.6 ps after routing (22.0 ps after the tree) | `slice48c`, 9b827b5 |
| bank clocks ahead of register leaves | about 40 ps | 42.5 ps | `slice48c`, 9b827b5 |
| slice clock insertion | about 250 ps | 383 ps mean at the registers, spread 79 ps | `slice48c`, 9b827b5 |
| clock slew at registers | 60 ps at TT | 90 ps on 12 of 8,148 pins | `slice48c`, 9b827b5 |
| slice routing | clean, M1 to M5 | 0 router violations, no open or short, nothing above M5 | `slice48c`, 9b827b5 |
| slice DRC and LVS | clean | DRC 0 on 38 sampled windows, LVS by connectivity trace: 0 opens, 0 shorts | `slice48c`, 9b827b5 |
| slice static IR drop | 0.6% | 0.57% VDD, 0.56% VSS, fed at the top's M8 landing points | `slice48c`, 9b827b5 |
| slice power on the workload | | 34.5 mW at TT | `slice48c`, 9b827b5 |
| descriptors per cycle | >= 1.0 | 1.000 | bench `workload`, 9b827b5 |
| in-order latency | <= 16 cycles | 15 | bench `workload`, 9b827b5 |
| one slice, in-order per cycle | >= 1.0 | 1.000 | bench `workload`, 9b827b5 |
| one slice, heap operations per cycle | >= 0.5 | 0.508 | bench `workload`, 9b827b5 |
| gate-level bench | passes | all nine runs of that commit on the synthesized and final slice netlists, from three random starts and all ones | `slice48c`, 9b827b5 |
| coverage | 90% of lines and branches | 100% and 99.7% (slice 100% and 99.7%) | 9b827b5 |
| mutants caught | 85% of 30, 70% of 20 control | slice 90% and 85%, top 93.3% and 95% | landing check, ce987d2 |
| cells per slice | about 24,000 | 34,295 after synthesis, 45,285 routed | `slice48c`, 9b827b5 |
| cells in the top | about 16,000 | 31,518 after synthesis | `top_synth`, e178368 |
| cells and macros in all | about 208,000 and 80 | about 394,000 with routed slices and the top's synthesis, 80 banks | |
| slice starting utilization | 46% | 46.5% at synthesis, 57.0% after the tree with banks | `slice48c`, 9b827b5 |
| SLVT share | at most 32% | 10.2% of the routed slice | `slice48c`, 9b827b5 |
| scan chains | shift clean | slice: 4 chains of 2,037 flops shift clean on the final netlist | `slice48c`, 9b827b5 |
| top setup and hold at global route | WNS >= 0, hold >= 0 | +3.7 ps at SS, hold +9.6 ps at FF, no overflow, M6 and M7 under 0.4% used | `top_1`, aa0a2c3 |
| top channels between slices | at most 12 um | 11.946 to 11.994 um | `top_1`, aa0a2c3 |
| cells in the top, placed | about 16,000 | 36,685 besides taps and slices | `top_1`, aa0a2c3 |
| top detailed route, GDS and sign-off | clean, signed off | not finished: detailed route needs over 20 GB and was in its first pass at 80% after 36 minutes | `top_1`, aa0a2c3 |

## Status

Closed:

- The specification, the review table, both Murphi models, the reference model and the
  self-checking testbench (ten runs) with coverage and the mutation check at both levels.
- The RTL of both levels at full size, frozen at commit 9b827b5 (doc/plan.rst, RTL freeze).
  Outlines at freeze: slice 82.296 x 202.23 um (16,643 um2), top 202.77 x 871.29 um
  (176,670 um2).
- Constraints for both modes, and the slice flow through GDS and its timing views, one corner a
  session, from committed scripts (`make slice-views`).
- One whole sign-off run of the slice, with each miss in signoff/pending.

Open:

- The slice misses setup at SS by 33 ps on 52 endpoints and hold at SS by 3.2 ps on one scan
  input, with slew misses on data pins, clock leaves and unbuffered scan ports. The stage that
  repaired these on the routed database crashed in the router, so the fixes for ports and clock
  leaves now run after the tree and have not yet been routed (runs/slice_route_48c.rst).
- The sign-off `rtl` check does not match 100 registers of the RTL to the netlist, although
  registers of those names stand in the synthesized netlist. Several of them hold the same value
  as another register in the RTL. The cause is not yet found.
- The sift compare keeps 30.6 ps of the 80 ps that the tie-rule change needs. Mapping each heap
  level as a module of its own (`flow/scripts/slice_synth.tcl`) gave 33 ps more at placement and
  is not yet in the configuration.
- Cell counts are well over the requirements' estimates at both levels. The locked `cells` limits
  of both levels are twice the requirements' figures, which signoff/pending lists.
- The top reaches global route with setup and hold met on the slice views, but its detailed
  route needs over 20 GB and had not finished its first pass, so the top has no GDS, flat timing,
  scan shift run or sign-off yet. The design is not signed off.
- signoff/pending lists each open item with its figure.

## Building and testing

The test command, run by CI on every landing:

    make ci

It runs `signoff run --only lock,design,bench`, coverage and the mutation check at both levels,
the four-state reset check, the slice flow through global placement with its stage gates, the
floorplan and scan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed
slice and on the top's netlist, all in one parallel make. On a clean clone at commit ce987d2 it
took 20 minutes on 15 cores, beside the top's detailed route.

Other targets: `make model` (Murphi models, outside CI), `make cases` (bench inputs from the
reference model), `make slice-final`, `make slice-views` and `make top-final` (the flows), `make own-checks`
(the own scripts on the final databases), `make signoff` (every level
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
