# Corbridge-TRE

Corbridge-TRE is an inline TCP segment reassembly engine for one 400G port, built for ASAP7 at
937.5 MHz. Segment descriptors arrive on an 80-bit valid/ready bus, are dispatched by flow slot to
eight identical hardened slices, and leave in sequence order on an 80-bit credit bus, with gap
markers where data never came and freed buffer handles on a 17-bit release bus. Each slice keeps
48 flows, each with a 15-node min-heap in nine two-port banks and its context in a tenth.

![Routed slice](doc/images/tre_slice_routed.png)

The picture is the routed slice of run `slice48j` (commit 557b3fe): banks in grey with their pin
edge in red, scan flops blue, logic orange, buffers green, clock gates magenta, ports on the west
edge. Fillers and taps are left white. runs/top_5_routed.png shows the routed top of run `top_5`.

## Targets and results

The RTL changed after the delivered databases were built: the per-flow stamp counter runs to 32
and an ahead arrival is released once a flow's 32 stamps are used (commit baeef0f, doc/plan.rst,
Changes after freeze), which removes the tie limit that failed the wide run. On that RTL the
bench, coverage and mutation checks pass at both levels and both ECO benches pass (commit
ad67d6c). The databases below predate the change, and the slice is being rebuilt from it (run
`slice49`). Built from the earlier RTL, the slice (`tre_slice`) ended SIGNOFF OPEN: every check
passed but the four that the wide run's saturated tie pair held open. The top
(`tre_top`, run `top_5`) ends SIGNOFF OPEN (recorded run at commit 2765780, 22 checks passing,
DRC and IR among them), held by hold into slice 0 (-26.4 ps at FF), port register skew and clock
slew, by the slice's OPEN run and the wide run. A routed repair of the top (run `top_6`) made its timing
worse and is not delivered. Release 1.0 (doc/release.rst) goes out from these databases and is not
signed off.

Slice figures come from run `slice48j` (commits 015700a to 557b3fe) and its recorded sign-off run
(`signoff run signoff/tre_slice.toml --record`, runs/signoff.csv). Top figures come from run
`top_5` (commits 3609a19 to 842919a), built on the views of `slice48j` and the power grid of run
`top_grid_4` (commit 7f6737a), and its recorded sign-off runs (commit 842919a, and again at
2765780 with the same figures, verdict SIGNOFF OPEN). Records:
runs/slice_route_48j.rst, runs/top_route_5.rst, runs/top_grid_4.rst, runs/eco_1_2.rst.

| target | required | measured | run, commit |
|---|---|---|---|
| clk_core | 937.5 MHz (1,066.6 ps) at SS with 5% OCV, setup uncertainty 32 ps | slice +10.5 ps, TNS 0, shift +5,640.5 ps; top +45.8 ps, TNS 0, shift +4,899.7 ps | `slice48j`, 557b3fe; `top_5`, 842919a |
| hold | >= 0 at SS and FF, uncertainty 8 ps | slice +6.5 ps at FF, +10.0 ps at SS, both modes; top -26.4 ps at FF, -8.5 ps at SS (u_spine_down.lower_data[8] to slice 0's dsp_data[8], 35 endpoints at FF) | `slice48j`; `top_5` |
| clk_ref | 156.25 MHz, one synchronized tick | crossings pass at both levels | `slice48j`; `top_5` |
| slice equivalence, RTL comparison, DRC, LVS, routing | pass, clean | pass | `slice48j` |
| slice hold buffers | a fraction of one per flop | 1,300 for 8,139 flops, 703 of them at the tree (about 9,100 in `slice48g`) | `slice48j` |
| slice clock slew at registers | 60 ps at TT | 41.9 ps | `slice48j` |
| slice slew | 320 ps | 278.8 ps at SS | `slice48j` |
| port register skew | 53.3 ps at SS | slice 30.6 ps on 202 registers; top 65.9 ps on 101 of 182 (46.6 ps on the tree's estimates) | `slice48j`; `top_5` |
| slice clock insertion | about 250 ps at SS | 408.6 ps mean, spread 112.6 ps | `slice48j` |
| banks ahead of register leaves | 80 ps heap, 60 ps context, within 20 ps | 77.2 ps on average | `slice48j` |
| sift compare margin | 80 ps | 128.0 ps after routing | `slice48j` |
| IR drop | 2.4% top, 0.6% slice, 3% summed per rail | slice 0.27% VDD, 0.28% VSS (1.95 mV, fed at the top grid's 1,638 landings); top 2.00% (14.0 mV) at the bumps; summed under 2.3% | `slice48j`; `top_5` |
| top DRC, LVS, routing, equivalence | clean, pass | DRC 0 on the deck's 370 of 1,848 windows (2,444 on `top_2`), LVS, routing and equivalence pass | `top_5` |
| top clock slew at registers | 60 ps at TT | 139.2 ps on 62 of 7,551 pins | `top_5` |
| Vt mix | SLVT at most 32% | slice 14.6%; engine 13.1% of the 346,509 standard cells that scripts/vt_mix.py counts | `slice48j`; `top_5` (make own-vt-mix-top, eb59b65) |
| slice utilization, scan shift | 46% at the start; every chain flushed | 46.8%; 4 chains, 8,139 flops, 0 errors | `slice48j` |
| slice power | -- | 33.9 mW (banks 25.4 mW, typical-only views) | `slice48j` |
| channels, layers | at most 12 um; slice M1-M5, top to M7, M8-M9 power | 12 um; as required | `top_5`, `slice48j` |
| throughput, latency | one descriptor per cycle, in-order within 16 cycles | 1.000 descriptors and 1.000 slice in-order words per cycle, 0.508 heap operations per cycle, latency 15 cycles | bench, 19024e4 |
| cells and macros | about 208,000 and 80 | 276,458 cells at all levels as placed (43,573 at the top) and 80 macros | `top_5` sign-off |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | slice 27 of 30 (90%) and 17 of 20 (85%); coverage passes at both levels | sign-off `--only` runs at ad67d6c |
| ECO 1 | at most 300 cells added or moved; equivalent; signed off | 109 added, 9 moved (118), 84 resized; setup +4.3 ps at SS, hold +9.0 ps at FF; recorded sign-off OPEN with 25 checks passing, only the wide run's four rows open | `slice48j_eco1` third attempt, 2841926 |
| ECO 2 | as ECO 1 | on ECO 1: 175 added, 19 moved for both (194), 176 resized; setup +6.8 ps at SS, hold +7.4 ps at FF; recorded sign-off OPEN with 25 checks passing, only the wide run's four rows open | `slice48j_eco2` third attempt, ca7a835 |
| CI | about 20 minutes | 865 s on a clean clone with an empty HOME, beside a slice run | 2e3e967 |

## Status

Closed:

- The specification, review table, Murphi models, reference model, testbench and own checks. RTL
  frozen at 9b827b5, with the later changes listed in doc/plan.rst (Changes after freeze), the
  last being the slice's credits at 5 and the row merge queues at 5 entries (commit 19024e4).
- The slice's physical sign-off: timing in both modes and three corners, clock slew, port skew,
  slew, equivalence, RTL comparison, DRC, LVS, routing, power and IR all pass (`slice48j`). Clock
  leaves stand at their registers, port registers are held to their mean on the routed database,
  and the routed repair judges slew and port budgets on extracted parasitics.
- The top's grid: no M6 width or V7 enclosure marker left on the floorplan grid, IR estimated at
  2.14% and 2.11%.
- CI on a clean clone in under 15 minutes (865 s, commit 2e3e967).

Open (each in signoff/pending with its figure):

- The delivered databases (`slice48j`, `top_5`, both ECOs) were built from the RTL before the
  stamp change, so none of them can pass sign-off against the current RTL. The slice is being
  rebuilt from a clean clone (run `slice49`, runs/slice_route_49.rst): its first attempts needed a
  0.54 um core margin (starting utilization), a 10% M4 reserve in the bank gaps (global route
  overflow), repair at global route again (setup -136.5 ps there without it) and, in the routed
  repair, late twins of clock leaves for registers whose failing setup paths sizing cannot win
  back (flow/scripts/setup_retap.tcl). Its routed repair rounds do not converge: after routing,
  rounds 1 to 4 left setup -126.9, -86.8, -47.8 and -59.0 ps, on the context pipeline's control fanout
  nets, which the routed repair cannot buffer; buffering them before detailed routing is the next
  step. Both ECO scripts are derived again for its netlist (eco/derive/eco_cells.py), proved
  equivalent and rehearsed on its first repaired round (43 and 96 cells); the ECO rows of the
  table above are still those of `slice48j`.
- Top: six clock tree trials (runs/top_cts_7.rst) found why the port registers are late (the
  ungated tree's northern leaves, with no earlier leaf nearby) and kept only the retap's aim at
  the mean of all registers. The top must be rebuilt on the new slice's views.
- Slice: register insertion of 408.6 ps against the plan's 250 ps; cell counts over the
  estimates. The first clean `make slice-final` (run `slice_clean1` at commit 0a01ce0,
  runs/slice_clean_1.rst) ends its four repair rounds 12.3 ps short of setup at SS, so the
  committed flow does not yet rebuild `slice48j`, which was built across the flow's fixes; its
  sign-off passed every other check that it judged.
- Top (`top_5`, routed with 0 violations in 70 minutes): hold into slice 0's dsp_data (-26.4 ps
  at FF), port register skew (65.9 ps against 53.3 ps) and clock slew at TT (139.2 ps on 62 pins).
  The port registers' cause is found: the clock tree stage balances them to their own mean, about
  50 ps after the mean of all registers that sign-off measures against. A routed repair stage
  (`make top-repair`, run `top_6`, runs/top_route_6.rst) cut the clock slew to one pin but left
  setup -98.2 ps, hold -63.7 ps and the port registers later still, so it is out of the chain
  and the top stays `top_5`. Flat timing on `top_5` with `slice48j` fails: setup -158.3 ps at SS
  into slices 3 and 7, hold -40.8 ps at FF (runs/top_route_5.rst). The worst setup path enters
  the slice through an HB4xp67 delay cell (633 ps behind the top's slow edge): the routed repair's
  script had not set the flow's excluded cells, so `slice48j` and both ECOs hold 597 to 670 of
  them. The script sets them now; no database has been rebuilt with it.
- ECOs: both stages run on `slice48j`, route their changed nets with 0 violations within the
  300-cell goal and end in the routed repair's rounds. Their recorded sign-off runs (ECO 1 at
  commit 2841926, ECO 2 at ca7a835) are OPEN on the wide run's four rows only, as the base slice's
  is. Without the repair rounds both missed setup at SS (ECO 1 -99.9 ps, ECO 2 -176.2 ps): ECO 1's
  inversion sits in series with the level-3 pop compare, whose path to level 2's write data had
  less slack than the inversion's delay, a path that the sift margin check does not cover. `make
  slice-eco2-views` wrote the eight hand-off views of the ECO 2 database (not committed).
- Release 1.0 (doc/release.rst) goes out from the recorded runs of `slice48j`, `top_5` and both
  ECOs and is not signed off. `make signoff` from a clean checkout has not been run; it now builds
  both ECO stages and the views as well and signs off all four configurations.

## Building and testing

The test command, run by CI on every landing:

    make ci

It runs `signoff run --only lock,design,bench`, coverage and the mutation check at both levels,
the four-state reset check, the slice flow through global placement with its stage gates, the
floorplan and scan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed
slice and on the top's netlist, and the two ECO copies' bench, all in one parallel make. On a
clean clone at commit 2e3e967 it took 865 s (under 15 minutes) on 15 cores shared with a slice run.

Other targets: `make model` (Murphi models, outside CI), `make cases` (bench inputs from the
reference model), `make port-trace` (port comparison of the survivor edits), `make slice-final`
and `make top-final` (the flows, with the slice's routed repair in its chain), `make top-repair`
(the top's routed repair, outside the chain, runs/top_route_6.rst), `make eco1` and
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
