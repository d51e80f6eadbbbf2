# Corbridge-TRE

Corbridge-TRE is an inline TCP segment reassembly engine for one 400G port, built for ASAP7 at
937.5 MHz. Segment descriptors arrive on an 80-bit valid/ready bus, are dispatched by flow slot to
eight identical hardened slices, and leave in sequence order on an 80-bit credit bus, with gap
markers where data never came and freed buffer handles on a 17-bit release bus. Each slice keeps
48 flows, each with a 15-node min-heap in nine two-port banks and its context in a tenth.

![Routed slice](doc/images/tre_slice_routed.png)

The picture is the routed base slice of run `slice54_slots` (commit 73b79b0): banks in grey with
their pin edge in red, scan flops blue, logic orange, buffers green, clock gates magenta, ports on
the west edge. Fillers and taps are left white. runs/top_12_routed.png shows the routed top of run
`top_12`.

## Targets and results

The slice is laid out from its frozen netlist, and later RTL changes are ECOs on the routed
database. make builds the frozen layout in `build/tre_slice_frozen` from `rtl/` with
`eco/issue_slots/rtl.patch` taken back, and the issue slot ECO (`eco/issue_slots/eco.tcl`) turns
it into the base slice in `build/tre_slice`, which sign-off, the top and both customer ECOs read
(doc/plan.rst, ECOs). The issue slot change lets the heap take one operation in every step cycle
when pops come in bursts (0.451 heap operations per cycle before it, 0.502 after).

Signed off on the current base slice, each **SIGNOFF PASS** in its recorded run: the base slice
(`slice54_slots`, runs/slice_slots_54.rst, commit 73b79b0, 29 checks; its frozen layout `slice54`
gives the final netlist of run `slice50` exactly, and rebuilds from an empty folder give the same
netlists), ECO 1 (`slice54_eco1`, runs/eco_slots_54.rst, c1442ef) and ECO 2 on it
(`slice54_eco2`, 9413b84).

The engine is not signed off with the current slice. The top is signed off only on the views of
`slice50`, the base before the issue slot change (`top_12`, recorded at ede1510, with ECO 1
`slice50_eco1` at b3c4e0e and ECO 2 `slice50_eco2r` at 3b485ef), so the only signed-off engine
takes pops in bursts at 0.451 heap operations per cycle, below the required 0.5. The top on the
current slice's views (run `top_13`, runs/top_route_13.rst) routed with 0 violations, and its best
figures, after the second routed repair round at commit 58852de, are setup +4.0 ps, hold +6.8 ps
and 2 nets over 320 ps of slew. That run ended in its third round, when its routed database was
lost. Run `top_14` (runs/top_route_14.rst) lays the top out again from an empty folder by the
flow of commit 157b1e7 and routed with 0 violations (setup +29.7 ps, hold -8.1 ps before its
repair rounds, as `top_13`); its rounds, finishing steps, sign-off and the own scripts that read
the top had not ended when this README was last changed.

Release 1.0 (doc/release.rst) went out from the `slice48j` and `top_5` databases and is not
signed off.

Slice rows come from the recorded sign-off run of `slice54_slots` (runs/signoff.csv) unless they
name another run; top rows from the recorded run of `top_12` at ede1510, on the power grid of run
`top_grid_4` (commit 7f6737a). Records: runs/slice_slots_54.rst, runs/eco_slots_54.rst,
runs/slice_route_50.rst, runs/eco_1_2.rst, runs/top_route_8.rst to runs/top_route_14.rst,
runs/top_grid_4.rst.

| target | required | measured | run, commit |
|---|---|---|---|
| clk_core | 937.5 MHz (1,066.6 ps) at SS with 5% OCV, setup uncertainty 32 ps | slice +3.6 ps, shift +5,680.7 ps; top +37.2 ps (92 ps of uncertainty at the slice clock pins), TNS 0, shift +4,952.2 ps | `slice54_slots`, 73b79b0; `top_12`, ede1510 |
| hold | >= 0 at SS and FF, uncertainty 8 ps | slice +8.6 ps at FF, +21.9 ps at SS, both modes; top +8.3 ps at FF, +20.1 ps at SS, both modes (18 ps at the slice clock pins) | `slice54_slots`; `top_12` |
| clk_ref | 156.25 MHz, one synchronized tick | crossings pass at both levels | `slice54_slots`; `top_12` |
| slice equivalence, RTL comparison, frozen table, DRC, LVS, routing | pass, clean | pass; the issue slot ECO adds or moves 35 cells against the ECOs' 300 | `slice54_slots` |
| slice clock slew at registers | 60 ps at TT | 48.4 ps worst, 0 of 8,188 pins over | `slice54_slots` |
| slice slew | 320 ps | 268.4 ps at SS | `slice54_slots` |
| port register skew | 53.3 ps at SS | slice 41.6 ps; top 23.8 ps, 0 of 182 over | `slice54_slots`; `top_12` |
| slice clock insertion | about 250 ps at SS | 404.7 ps mean, spread 131.6 ps | `slice54_slots` (make own-clock-insertion-slice) |
| banks ahead of register leaves | 80 ps heap, 60 ps context, within 20 ps | 75.7 ps on average | `slice54_slots` |
| sift compare margin | 80 ps | 32.6 ps at SS; missed | `slice54_slots` (make own-sift-margin) |
| IR drop | 2.4% top, 0.6% slice, 3% summed per rail | slice 0.26% VDD, 0.24% VSS (1.79 mV, fed at the top grid's 1,638 landings); top 2.03% VDD, 2.02% VSS (14.2 mV) at the bumps; summed 2.29% and 2.26% | `slice54_slots`; `top_12` |
| top DRC, LVS, routing, equivalence | clean, pass | DRC 0 (258 rules on the deck's 370 sampled windows), LVS, routing and equivalence pass | `top_12` |
| top clock slew at registers | 60 ps at TT | 49.4 ps worst, 0 of 7,551 pins over | `top_12` |
| Vt mix | SLVT at most 32% | slice 15.2% of 38,833 cells; engine 13.7% of 354,109 (with `slice50`) | `slice54_slots`; `top_12` (make own-vt-mix-top, a191764) |
| slice utilization, scan shift | 46% at the start; every chain flushed | 46.2%; slice 4 chains, 8,188 flops, 0 errors, ECO 1 the same; engine 5 chains, 73,050 flops, 0 errors in 16,476 shift cycles; ECO 2 4 chains, 8,194 flops, 0 errors | `slice54_slots` (make own-utilization, own-scan-shift-slice); `slice54_eco1` (make own-scan-shift-eco1); `top_12`; `slice54_eco2` (make own-scan-shift-eco2, 9413b84) |
| power | -- | slice 36.1 mW on the longer workload run (banks from typical-only views); engine 284.8 mW | `slice54_slots`; `top_12` |
| channels, layers | at most 12 um; slice M1-M5, top to M7, M8-M9 power | 12 um; as required | `top_10`, `slice54_slots` |
| throughput, latency | one descriptor per cycle, one heap operation every two cycles, in-order within 16 cycles | 1.000 descriptors and 1.000 slice in-order words per cycle, 0.502 heap operations per cycle (lowest of five phases), latency 15 cycles | bench, 73b79b0 |
| cells and macros | about 208,000 and 80 | 278,922 cells at all levels as sign-off counts them (43,685 placed at the top) and 80 macros | `top_12` sign-off |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | slice 27 of 30 (90%) and 17 of 20 (85%); coverage passes at both levels | `slice54_slots` sign-off; CI at 4c1bd43 |
| ECO 1 | at most 300 cells added or moved; equivalent; signed off | on `slice54_slots`: 52 added or moved (48 added, 4 moved), 25 resized; setup +11.9 ps at SS, hold +6.7 ps at FF, IR 0.26%; **SIGNOFF PASS**, 29 checks | `slice54_eco1`, run at 40ed857, signed off at c1442ef |
| ECO 2 | as ECO 1 | on `slice54_eco1`: 140 added or moved for both ECOs (115 added, 25 moved), 205 resized; setup +3.8 ps at SS, hold +5.8 ps at FF, IR 0.26%; **SIGNOFF PASS**, 29 checks | `slice54_eco2`, run at 4c1bd43, signed off at 9413b84 |
| flat timing (own) | both modes at SS and FF | PASS on `top_12` and `slice50`: setup +1.6 ps at SS, hold +5.7 ps at FF; not run on the new base | scripts/flat_timing.py |
| CI | about 20 minutes | 793 s on a clean clone with an empty HOME and environment, beside a layout run | 30878ff |

## Status

Closed:

- The specification, review table, Murphi models, reference model, testbench and own checks. RTL
  frozen at 9b827b5, with the later changes listed in doc/plan.rst (Changes after freeze), the
  last being the issue slot change (commit 1f81c58), which is an ECO on the routed slice.
- The base slice (`slice54_slots`, runs/slice_slots_54.rst): the frozen layout rebuilt from one
  commit gives `slice50`'s final netlist, the issue slot ECO adds seven cells and replaces one,
  one repair round met timing, and the recorded sign-off run ends SIGNOFF PASS.
- ECO 1 on the new base (`slice54_eco1`, runs/eco_slots_54.rst): one repair round met timing,
  and the recorded sign-off run ends SIGNOFF PASS.
- ECO 2 on the new base (`slice54_eco2`, on `slice54_eco1`, runs/eco_slots_54.rst): four repair
  rounds met timing, the recorded sign-off run ends SIGNOFF PASS, and its scan shift passes.
- ECO 1 and ECO 2 on `slice50` and the top on `slice50`'s views (runs/eco_1_2.rst,
  runs/top_route_12.rst): each recorded sign-off ends SIGNOFF PASS, and flat timing passes. These
  are of the base before the issue slot change.
- CI on a clean clone (793 s, commit 30878ff).

Open (each in signoff/pending with its figure):

- The engine with the current slice: the top on `slice54_slots`'s views (run `top_13`) reached
  setup +4.0 ps, hold +6.8 ps and 2 nets over 320 ps after its second routed repair round
  (commit 58852de) and ended in its third round, when its routed database was lost. Run
  `top_14` lays it out again from an empty folder and routed with 0 violations; its repair
  rounds, finishing steps, recorded sign-off and the own scripts that read it (scan shift of the
  engine, Vt mix and clock insertion of the top, flat timing) had not ended when this README was
  last changed.
- Sift compare margin: the own check fails at 32.6 ps at SS against 80 ps on `slice54_slots` (29.2
  ps on `slice50`); the base's repair closed timing but kept no margin there.
- Slice and top: register insertion and cell counts over the plan's estimates (38,833 cells
  placed in the slice, 34,840 after synthesis; 23,196 after synthesis at the top).
- Release: `make signoff` from a clean checkout has not run to its end, and release 1.0
  (doc/release.rst) is not signed off.

## Building and testing

The test command, run by CI on every landing:

    make ci

It runs `signoff run --only lock,design,bench`, coverage and the mutation check at both levels,
the four-state reset check, the slice flow through global placement with its stage gates, the
floorplan and scan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed
slice and on the top's netlist, and the two ECO copies' bench, all in one parallel make. On a
clean clone at commit 30878ff it took 793 s on 15 cores, beside a layout run of the top.

Other targets: `make model` (Murphi models, outside CI), `make cases` (bench inputs from the
reference model), `make port-trace` (port comparison of the survivor edits), `make slice-frozen-final`
(the frozen slice layout), `make slice-final` (the base slice, the issue slot ECO on it)
and `make top-final` (the flows, each with its routed repair in its chain: `make slice-repair` and
`make top-repair`, rounds and the clock pin stage), `make eco1` and
`make eco2` (patched copies of the sources), `make slice-eco1` and `make slice-eco2` (the ECO
stages on the routed slice), `make views` (hand-off views of the slice, the top and the slice after
both ECOs), `make own-checks` (the own scripts on the final databases), `make signoff` (every
level and both ECOs from a clean checkout to GDS and views, then the four sign-off configurations
and the own scripts).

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
