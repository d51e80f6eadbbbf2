# Corbridge-TRE

Corbridge-TRE is an inline TCP segment reassembly engine for one 400G port, built for ASAP7 at
937.5 MHz. Segment descriptors arrive on an 80-bit valid/ready bus, are dispatched by flow slot to
eight identical hardened slices, and leave in sequence order on an 80-bit credit bus, with gap
markers where data never came and freed buffer handles on a 17-bit release bus. Each slice keeps
48 flows, each with a 15-node min-heap in nine two-port banks and its context in a tenth.

![Routed slice](doc/images/tre_slice_routed.png)

The picture is the routed slice of run `slice48c` (commit 9b827b5): banks in grey with their pin
edge in red, scan flops blue, logic orange, buffers green, clock gates magenta, ports on the west
edge. Fillers and taps are left white.

## Targets and results

Slice figures come from run `slice48f` (commit 9dd074c) and its sign-off run (`signoff run
signoff/tre_slice.toml --record`, runs/signoff.csv). Top figures come from run `top_2` (commit
0103fe8, routed on the views of `slice48c`) and its sign-off run with the views of `slice48f`.
Records: runs/slice_route_48f.rst and runs/top_route_1.rst.

| target | required | measured | run, commit |
|---|---|---|---|
| slice setup at SS, OCV 5% | WNS >= 0 | -14.3 ps, 35 endpoints, 217.5 ps in all (func) | `slice48f`, 9dd074c |
| slice hold | >= 0 in each mode and corner | met | `slice48f`, 9dd074c |
| slice slew and port buffers | within limits | met | `slice48f`, 9dd074c |
| slice clock slew at registers | 60 ps at TT | 92.8 ps on 149 of 8,141 pins | `slice48f`, 9dd074c |
| sift compare margin | 80 ps | 60.5 ps after routing | `slice48f`, 9dd074c |
| bank clocks ahead of register leaves | about 40 ps | 21.7 to 51.1 ps | `slice48f`, 9dd074c |
| slice RTL comparison (`rtl`) | passes | passes (3 of 26,103 points by random cycles) | `slice48f`, 9dd074c |
| slice routing, DRC, LVS, IR, power | clean | pass | `slice48f`, 9dd074c |
| cells per slice | about 24,000 | 34,683 after synthesis, 45,756 routed | `slice48f`, 9dd074c |
| top detailed route | clean | 0 violations after 214 minutes, 25.4 GB | `top_2`, 0103fe8 |
| top setup and hold at SS/FF | WNS >= 0, hold >= 0 | setup -867.7 ps on one scan path, hold -37.9 ps at FF on 271 endpoints | `top_2`, 0103fe8 |
| top IR drop | 2.4% | 3.41% VDD, 3.38% VSS with the default feed | `top_2`, 0103fe8 |
| top LVS and routing | clean | pass; DRC not finished | `top_2`, 0103fe8 |
| mutants caught | 26 of 30, 14 of 20 control | slice 27 and 17, top pass | e38b13e |

## Status

Closed:

- The specification, review table, Murphi models, reference model, testbench, coverage and
  mutation checks at both levels. RTL frozen at 9b827b5, with three later changes for sign-off's
  RTL comparison and one for Icarus (doc/plan.rst, Changes after freeze).
- Both levels routed to GDS from committed scripts, and one whole sign-off run of each recorded.

Open (each in signoff/pending with its figure):

- Slice setup (-14.3 ps), slice clock slew at TT, the sift margin (60.5 of 80 ps), and cell counts
  over the estimates. The routed repair stage stays outside the chain: its router run treats the
  whole block as new.
- Top: unlisted crossings, slew, scan-path setup, hold at FF, port skew, IR drop, the slice
  abstract's changed obstruction extents, and DRC not yet finished. Flat timing and the top's scan
  shift have not run. The design is not signed off.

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
