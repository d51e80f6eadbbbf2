# Corbridge-TRE

Corbridge-TRE is an inline TCP segment reassembly engine for one 400G port, built for ASAP7 at
937.5 MHz. Segment descriptors arrive on an 80-bit valid/ready bus, are dispatched by flow slot to
eight identical hardened slices, and leave in sequence order on an 80-bit credit bus, with gap
markers where data never came and freed buffer handles on a 17-bit release bus. Each slice keeps
48 flows, each with a 15-node min-heap in nine two-port banks and its context in a tenth.

![Routed slice](doc/images/tre_slice_routed.png)

The picture is the routed slice of run `slice50` (commit 18cb43d): banks in grey with their pin
edge in red, scan flops blue, logic orange, buffers green, clock gates magenta, ports on the west
edge. Fillers and taps are left white. runs/top_12_routed.png shows the routed top of run `top_12`.

## Targets and results

The RTL changed after freeze: the per-flow stamp counter runs to 32 and an ahead arrival is
released once a flow's 32 stamps are used (commit baeef0f, doc/plan.rst, Changes after freeze),
which removes the tie limit that failed the wide run. On that RTL the bench, coverage and mutation
checks pass at both levels and both ECO benches pass (commit ad67d6c).

The slice (`tre_slice`) was rebuilt from that RTL in a clean clone (run `slice50`,
runs/slice_route_50.rst), and its recorded sign-off run at commit 168ff03 ends **SIGNOFF PASS** (28
checks passing). ECO 1 on `slice50` (run `slice50_eco1`, commit ea7aee1, runs/eco_1_2.rst) ends
**SIGNOFF PASS** in its recorded run at commit b3c4e0e (29 checks). ECO 2, with its forced pop now
taken from a registered decision, on that database (run `slice50_eco2r`) ends **SIGNOFF PASS** in
its recorded run at commit 3b485ef (29 checks). The top (`tre_top`) was rebuilt on `slice50`'s views
(run `top_8`), repaired (run `top_9`, runs/top_route_9.rst), and given repeaters on every slow net
into a slice pin and more hold margin there (run `top_10`, runs/top_route_10.rst), then given
the slices' missing OCV as clock uncertainty at their clock pins in its constraints and repaired
for it (run `top_11`, runs/top_route_11.rst), and given a wider setup margin on the scan nets
into slices (run `top_12`, runs/top_route_12.rst); its recorded sign-off run at commit ede1510
ends **SIGNOFF PASS** (29 checks), and flat timing across the hierarchy passes on it. Release 1.0 (doc/release.rst) went out from the `slice48j` and `top_5`
databases, before these runs, and is not signed off.

Each row names its run. The slice rows of run `slice50` (commits f72d54c to 18cb43d) come from its
recorded sign-off run (`signoff run signoff/tre_slice.toml --record`, runs/signoff.csv), and the
top rows of run `top_12` (routed as `top_8` at commit 133ea09, repaired at commits af609d7 to
ede1510) from its recorded run at ede1510, on the power grid of run `top_grid_4` (commit 7f6737a).
Records: runs/slice_route_50.rst, runs/slice_route_52.rst, runs/top_route_8.rst, runs/top_route_9.rst,
runs/top_route_10.rst, runs/top_route_11.rst, runs/top_route_12.rst, runs/top_grid_4.rst, runs/eco_1_2.rst.

| target | required | measured | run, commit |
|---|---|---|---|
| clk_core | 937.5 MHz (1,066.6 ps) at SS with 5% OCV, setup uncertainty 32 ps | slice +1.6 ps, shift +5,677.2 ps; top +37.2 ps (92 ps of uncertainty at the slice clock pins), TNS 0, shift +4,952.2 ps | `slice50`, 18cb43d; `top_12`, ede1510 |
| hold | >= 0 at SS and FF, uncertainty 8 ps | slice +7.5 ps at FF, +26.6 ps at SS, both modes; top +8.3 ps at FF, +20.1 ps at SS, both modes (18 ps at the slice clock pins) | `slice50`; `top_12` |
| clk_ref | 156.25 MHz, one synchronized tick | crossings pass at both levels | `slice50`; `top_12` |
| slice equivalence, RTL comparison, DRC, LVS, routing | pass, clean | pass | `slice50` |
| slice hold buffers | a fraction of one per flop | 1,317 for 8,188 flops, 953 of them at the tree | `slice50` |
| slice clock slew at registers | 60 ps at TT | 49.1 ps worst (80.4 ps on one pin before the clock pin stage) | `slice50` |
| slice slew | 320 ps | 314.3 ps at SS | `slice50` |
| port register skew | 53.3 ps at SS | slice 42.5 ps; top 23.8 ps, 0 of 182 over | `slice50`; `top_12` |
| slice clock insertion | about 250 ps at SS | 405.3 ps mean, spread 132.9 ps | `slice50` (make own-clock-insertion-slice) |
| banks ahead of register leaves | 80 ps heap, 60 ps context, within 20 ps | 75.9 ps on average | `slice50` |
| sift compare margin | 80 ps | 29.2 ps at SS at the level-1 pop compare's result that ECO 1 inverts, 60.8 to 73.6 ps at three more (140.4 ps on the paths from the banks alone); missed | `slice50` (make own-sift-margin, 122969d) |
| IR drop | 2.4% top, 0.6% slice, 3% summed per rail | slice 0.22% VDD, 0.21% VSS (1.55 mV, fed at the top grid's 1,638 landings); top 2.03% VDD, 2.02% VSS (14.2 mV) at the bumps; summed 2.25% and 2.23% | `slice50`; `top_12` |
| top DRC, LVS, routing, equivalence | clean, pass | DRC 0 (258 rules on the deck's 370 sampled windows), LVS, routing and equivalence pass | `top_12` |
| top clock slew at registers | 60 ps at TT | 49.4 ps worst, 0 of 7,551 pins over | `top_12` |
| Vt mix | SLVT at most 32% | slice 15.2%; engine 13.7% of the 354,109 standard cells that scripts/vt_mix.py counts | `slice50`; `top_12` (make own-vt-mix-top, a191764) |
| slice utilization, scan shift | 46% at the start; every chain flushed | 46.2%; 4 chains, 8,188 flops, 0 errors; ECO 1 the same, ECO 2 8,194 flops (chain 1 of 2,053), 0 errors; engine 5 chains, 73,050 flops (4 of 16,376 and 7,546), 0 errors in 16,476 shift cycles | `slice50`; `slice50_eco1`, `slice50_eco2r` (make own-scan-shift-eco1, own-scan-shift-eco2); `top_12` (make own-scan-shift-top, a191764) |
| power | -- | slice 34.4 mW (banks 25.4 mW, typical-only views); engine 284.8 mW | `slice50`; `top_12` |
| channels, layers | at most 12 um; slice M1-M5, top to M7, M8-M9 power | 12 um; as required | `top_10`, `slice50` |
| throughput, latency | one descriptor per cycle, in-order within 16 cycles | 1.000 descriptors and 1.000 slice in-order words per cycle, 0.508 heap operations per cycle, latency 15 cycles | bench, 19024e4 |
| cells and macros | about 208,000 and 80 | 278,922 cells at all levels as sign-off counts them (43,685 placed at the top) and 80 macros | `top_12` sign-off |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | slice 27 of 30 (90%) and 17 of 20 (85%); coverage passes at both levels | sign-off `--only` runs at ad67d6c |
| ECO 1 | at most 300 cells added or moved; equivalent; signed off | on `slice50`: 78 added or moved (43 ECO cells and the repair's hold buffers, 71 added; 7 resized base cells that no longer fitted in place moved), 33 resized; setup +4.9 ps at SS, hold +9.1 ps at FF; recorded sign-off **SIGNOFF PASS**, 29 checks | `slice50_eco1`, run at ea7aee1, signed off at b3c4e0e |
| ECO 2 | as ECO 1 | on `slice50_eco1`: 156 added or moved for both ECOs (143 added, 13 moved), 96 resized; setup +10.0 ps at SS, +311.3 ps at FF, hold +9.6 ps at FF, +22.1 ps at SS; recorded sign-off **SIGNOFF PASS**, 29 checks | `slice50_eco2r`, run at 68f3087, signed off at 3b485ef |
| flat timing (own) | both modes at SS and FF | PASS: setup +1.6 ps at SS (the slice's own worst path), hold +5.7 ps at FF, shift passes (-18.1 ps on `top_10`, -0.01 ps on `top_11`) | `top_12` and `slice50` (scripts/flat_timing.py) |
| CI | about 20 minutes | 734 s on a clean clone with an empty HOME and environment | a9872d7 |

## Status

Closed:

- The specification, review table, Murphi models, reference model, testbench and own checks. RTL
  frozen at 9b827b5, with the later changes listed in doc/plan.rst (Changes after freeze), the
  last being the 6-bit stamp counters (commit baeef0f).
- The slice's physical build on the current RTL (`slice50`, runs/slice_route_50.rst): the
  context bank's read capture registers move onto late leaf twins before repair
  (flow/scripts/read_capture_retap.tcl), which took the detailed route from -30.4 ps
  (`slice49`) to -0.3 ps; the routed repair met timing in three rounds, and a clock pin stage
  after them (flow/scripts/clock_pin_repair.tcl) cleared the one register clock pin over the
  limit. Its recorded sign-off run ends SIGNOFF PASS: timing in both modes and three corners,
  clock slew, port skew, equivalence, RTL comparison, DRC, LVS, routing, power, IR, bench,
  coverage and mutants all pass.
- ECO 1 on `slice50` (runs/eco_1_2.rst): the repair rounds after an ECO keep each resized cell
  in its place where its new size fits, and the 7 cells that did not fit are named in the frozen
  section of signoff/tre_slice_eco1.toml (eco/derive/moved_cells.tcl). Its recorded sign-off run
  ends SIGNOFF PASS: 78 cells added or moved against 300, setup +4.9 ps at SS, hold +9.1 ps at FF.
- ECO 2 on `slice50` (run `slice50_eco2r`, runs/eco_1_2.rst): the ECO's RTL now holds an
  arrival at the watermark and takes the forced pop from a registered mark on its retry, so the
  ahead compare no longer feeds the expiry's due term. One repair round met timing, and the
  recorded sign-off run ends SIGNOFF PASS: 156 cells added or moved against 300, setup +10.0 ps
  at SS, hold +9.6 ps at FF.
- The top on `slice50`'s views (runs `top_9` and `top_10`, runs/top_route_9.rst and
  runs/top_route_10.rst): the routed repair's rounds met hold, put a repeater halfway along the
  net of every slice input pin over 288 ps of slew (214 in three rounds of `top_10`, where 187
  pins had reached up to 862.8 ps), and give slice pins 10 ps more hold margin. Run `top_11`
  (runs/top_route_11.rst) adds 60 ps of setup and 10 ps of hold uncertainty at each slice clock
  pin to the top's constraints, for the OCV that the slice's views leave out, and its rounds size
  for setup too; run `top_12` (runs/top_route_12.rst) gives that sizing a 40 ps margin. Its
  recorded sign-off run ends SIGNOFF PASS: setup +37.2 ps at SS, hold +8.3 ps at FF, clock slew
  49.4 ps, port skew 23.8 ps, IR 2.03% and 2.02%, DRC 0, LVS, equivalence, bench, gate-level
  simulation and mutants.
- Flat timing across the hierarchy (scripts/flat_timing.py) on the sign-off parasitics of
  `top_12` and `slice50` passes in both modes at SS and FF: setup +1.6 ps at SS, the slice's own
  worst path, and hold +5.7 ps at FF.
- The slice rebuilds from one commit (run `slice52`, runs/slice_route_52.rst): built from an empty
  folder in a clean clone, it gives `slice50`'s final netlist and SPEF exactly, and its sign-off
  run ends SIGNOFF PASS.
- The top's grid: no M6 width or V7 enclosure marker left on the floorplan grid.
- CI on a clean clone in about 12 minutes (734 s, commit a9872d7).

Open (each in signoff/pending with its figure):

- Sift compare margin: the own check now times the paths through each compare result that ECO 1
  inverts, not only the paths from the banks, and fails on `slice50` at 29.2 ps at SS against
  80 ps (the level-1 pop compare; three more at 60.8 to 73.6 ps). The base's repair closed timing
  but kept no margin there, and ECO 1 closed only through its own repair rounds.
- Slice and top: register insertion and cell counts over the plan's estimates (38,803 cells
  placed in the slice, 34,845 after synthesis; 23,196 after synthesis at the top).
- Release 1.0 (doc/release.rst) went out from the recorded runs of `slice48j`, `top_5` and both
  ECOs and is not signed off. `make signoff` from a clean checkout has not run to its end: its
  parts take longer than a working session together (about 3 h of tool time for the slice's flow
  in run `slice52`, some 5 h for the top's with its rounds, 40 min for each ECO, about 3 h for
  the four sign-off runs and up to 3 h for the top's scan shift check). Its steps have started
  in one clean clone (run `rel2`, runs/release_rel2.rst: synthesis to route at commit fcf6860,
  later steps at ede1510, which changes only the top's part of the repair script), each later
  step with the earlier ones marked done: the slice's build from an empty folder gives `slice50`'s
  final netlist and SPEF exactly (as `slice52` did), and its sign-off step ends SIGNOFF PASS with
  all 19 recorded figures matching `slice50`'s. The ECO stages and the top's flow were running
  when this was written.

## Building and testing

The test command, run by CI on every landing:

    make ci

It runs `signoff run --only lock,design,bench`, coverage and the mutation check at both levels,
the four-state reset check, the slice flow through global placement with its stage gates, the
floorplan and scan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed
slice and on the top's netlist, and the two ECO copies' bench, all in one parallel make. On a
clean clone at commit a9872d7 it took 734 s on 15 cores, beside a detailed route of eight threads.

Other targets: `make model` (Murphi models, outside CI), `make cases` (bench inputs from the
reference model), `make port-trace` (port comparison of the survivor edits), `make slice-final`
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
