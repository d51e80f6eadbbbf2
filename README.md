# Corbridge-TRE

Corbridge-TRE is an inline TCP segment reassembly engine for one 400G port, built for ASAP7 at
937.5 MHz. Segment descriptors arrive on an 80-bit valid/ready bus, are dispatched by flow slot to
eight identical hardened slices, and leave in sequence order on an 80-bit credit bus, with gap
markers where data never came and freed buffer handles on a 17-bit release bus. Each slice keeps
48 flows, each with a 15-node min-heap in nine two-port banks and its context in a tenth.

![Routed slice](doc/images/tre_slice_routed.png)

The picture is the routed slice of run `slice48g` (commit 84a7785): banks in grey with their pin
edge in red, scan flops blue, logic orange, buffers green, clock gates magenta, ports on the west
edge. Fillers and taps are left white.

## Targets and results

Slice figures come from run `slice48g` (commit 84a7785) and its sign-off run (`signoff run
signoff/tre_slice.toml --record`, runs/signoff.csv). Top figures come from run `top_2` (commit
0103fe8, routed on the views of `slice48c`) and its sign-off run with the views of `slice48f`.
Run `top_3` (commit 84a7785) carries the top's fixes and is routed with 0 violations, but not yet
signed off. Records: runs/slice_route_48g.rst, runs/top_route_1.rst and
runs/top_route_3.rst.

| target | required | measured | run, commit |
|---|---|---|---|
| slice setup at SS, OCV 5% | WNS >= 0 | +5.6 ps | `slice48g`, 84a7785 |
| slice hold | >= 0 in each mode and corner | -14.0 ps at SS, -10.0 ps at FF, 15 input ports | `slice48g`, 84a7785 |
| slice slew and port buffers | within limits | met | `slice48g`, 84a7785 |
| slice clock slew at registers | 60 ps at TT | 67.9 ps on 14 of 8,141 pins | `slice48g`, 84a7785 |
| sift compare margin | 80 ps | 90.4 ps after routing | `slice48g`, 84a7785 |
| bank clocks ahead of register leaves | 80 ps heap, 60 ps context, each within 20 ps | 55.6 to 88.3 ps | `slice48g`, 84a7785 |
| slice RTL comparison, DRC, LVS, IR, power | clean | pass, 34.5 mW | `slice48g`, 84a7785 |
| slice scan shift, reset X, SLVT share, utilization | pass | pass, SLVT 11.0%, start 47.0% | `slice48g`, 84a7785 |
| cells per slice | about 24,000 | 34,673 after synthesis, 46,668 routed | `slice48g`, 84a7785 |
| top detailed route | clean | 0 violations after 214 minutes, 25.4 GB | `top_2`, 0103fe8 |
| top setup and hold at SS/FF | WNS >= 0, hold >= 0 | setup -867.7 ps on one scan path, hold -37.9 ps at FF on 271 endpoints | `top_2`, 0103fe8 |
| top IR drop | 2.4% | 6.42% VDD, 5.66% VSS fed at bumps every 40 um | `top_2`, 0103fe8 |
| top DRC | no rule beyond the stock blocks' | 2,444 markers (M6 width and V7 enclosure at the grid's via stacks) | `top_2`, 0103fe8 |
| top LVS, routing, scan shift, SLVT share | clean, pass | pass, SLVT 10.8% | `top_2`, 0103fe8 |
| flat timing across the hierarchy | WNS >= 0 | setup -867.7 ps, hold -68.8 ps at FF on the slices' inputs, both modes | `top_2` with `slice48g`, 4a7a7ef |
| mutants caught | 26 of 30, 14 of 20 control | slice 27 and 17, top 28 and 19 | `slice48g`, `top_2` |

## Status

Closed:

- The specification, review table, Murphi models, reference model, testbench, coverage and
  mutation checks at both levels. RTL frozen at 9b827b5, with three later changes for sign-off's
  RTL comparison and one for Icarus (doc/plan.rst, Changes after freeze).
- Both levels routed to GDS from committed scripts, a whole sign-off run of each recorded, and
  every own script run on both levels.
- The sift margin and the slice's setup at SS, after the banks' clock leads were raised.

Open (each in signoff/pending with its figure):

- Slice: hold on 15 input ports by up to 14 ps, clock slew on 14 pins at TT, and cell counts
  over the estimates. The routed repair stage stays outside the chain: its router run treated the
  whole block as new.
- Top: the fixes of `top_3` (clk_ref divider out of scan, scan_out timing, slice row taps, clock
  leaf splits, repair margins) are routed (0 violations) but not yet signed off, and its own
  report shows hold -62.8 ps into the slices' inputs. Port register skew, IR drop, the
  grid's via stacks in DRC and hold on the slices' inputs across the hierarchy are open. The design is not signed off.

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
