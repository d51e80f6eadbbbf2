# Corbridge-TRE

Corbridge-TRE is an inline TCP segment reassembly engine for one 400G port, built for ASAP7 at
937.5 MHz. Segment descriptors arrive on an 80-bit valid/ready bus, are dispatched by flow slot to
eight identical hardened slices, and leave in sequence order on an 80-bit credit bus, with gap
markers where data never came and freed buffer handles on a 17-bit release bus. Each slice keeps
48 flows, each with a 15-node min-heap in nine two-port banks and its context in a tenth.

![Routed slice](doc/images/tre_slice_routed.png)

The picture is the routed slice of run `slice50` (commit 18cb43d): banks in grey with their pin
edge in red, scan flops blue, logic orange, buffers green, clock gates magenta, ports on the west
edge. Fillers and taps are left white. runs/top_5_routed.png shows the routed top of run `top_5`.

## Targets and results

The RTL changed after freeze: the per-flow stamp counter runs to 32 and an ahead arrival is
released once a flow's 32 stamps are used (commit baeef0f, doc/plan.rst, Changes after freeze),
which removes the tie limit that failed the wide run. On that RTL the bench, coverage and mutation
checks pass at both levels and both ECO benches pass (commit ad67d6c).

The slice (`tre_slice`) was rebuilt from that RTL in a clean clone (run `slice50`,
runs/slice_route_50.rst), and its recorded sign-off run at commit 168ff03 ends **SIGNOFF PASS** (28
checks passing). ECO 1 on `slice50` (run `slice50_eco1`, commit ea7aee1, runs/eco_1_2.rst) ends
**SIGNOFF PASS** in its recorded run at commit b3c4e0e (29 checks). ECO 2 on that database does not
close: its repair rounds stop at -44.6 ps at SS on a path through the ECO's own gate behind a late
compare, so the ECO 2 row still gives `slice48j`'s figures beside that miss. The top (`tre_top`)
was rebuilt on `slice50`'s views (run `top_8`, runs/top_route_8.rst); its routed hold stage (run `top_9`, runs/top_route_9.rst) has not finished,
and the top figures in the table are still those of `top_5`, built on `slice48j`'s views. Release
1.0 (doc/release.rst) went out from the `slice48j` and `top_5` databases and is not signed off.

Each row names its run. The slice rows of run `slice50` (commits f72d54c to 18cb43d) come from its
recorded sign-off run (`signoff run signoff/tre_slice.toml --record`, runs/signoff.csv), and the
rows still naming `slice48j` were not measured again. Top figures come from run
`top_5` (commits 3609a19 to 842919a), built on the views of `slice48j` and the power grid of run
`top_grid_4` (commit 7f6737a), and its recorded sign-off runs (verdict SIGNOFF OPEN). Records:
runs/slice_route_50.rst, runs/top_route_5.rst, runs/top_route_8.rst, runs/top_route_9.rst,
runs/top_grid_4.rst, runs/eco_1_2.rst.

| target | required | measured | run, commit |
|---|---|---|---|
| clk_core | 937.5 MHz (1,066.6 ps) at SS with 5% OCV, setup uncertainty 32 ps | slice +1.6 ps, shift +5,677.2 ps; top +45.8 ps, TNS 0, shift +4,899.7 ps | `slice50`, 18cb43d; `top_5`, 842919a |
| hold | >= 0 at SS and FF, uncertainty 8 ps | slice +7.5 ps at FF, +26.6 ps at SS, both modes; top -26.4 ps at FF, -8.5 ps at SS (u_spine_down.lower_data[8] to slice 0's dsp_data[8], 35 endpoints at FF) | `slice50`; `top_5` |
| clk_ref | 156.25 MHz, one synchronized tick | crossings pass at both levels | `slice50`; `top_5` |
| slice equivalence, RTL comparison, DRC, LVS, routing | pass, clean | pass | `slice50` |
| slice hold buffers | a fraction of one per flop | 1,317 for 8,188 flops, 953 of them at the tree | `slice50` |
| slice clock slew at registers | 60 ps at TT | 49.1 ps worst (80.4 ps on one pin before the clock pin stage) | `slice50` |
| slice slew | 320 ps | 314.3 ps at SS | `slice50` |
| port register skew | 53.3 ps at SS | slice 42.5 ps; top 65.9 ps on 101 of 182 (46.6 ps on the tree's estimates) | `slice50`; `top_5` |
| slice clock insertion | about 250 ps at SS | 405.3 ps mean, spread 132.9 ps | `slice50` (make own-clock-insertion-slice) |
| banks ahead of register leaves | 80 ps heap, 60 ps context, within 20 ps | 75.9 ps on average | `slice50` |
| sift compare margin | 80 ps | 140.4 ps after routing | `slice50` |
| IR drop | 2.4% top, 0.6% slice, 3% summed per rail | slice 0.22% VDD, 0.21% VSS (1.55 mV, fed at the top grid's 1,638 landings); top 2.00% (14.0 mV) at the bumps; summed under 2.3% | `slice50`; `top_5` |
| top DRC, LVS, routing, equivalence | clean, pass | DRC 0 on the deck's 370 of 1,848 windows (2,444 on `top_2`), LVS, routing and equivalence pass | `top_5` |
| top clock slew at registers | 60 ps at TT | 139.2 ps on 62 of 7,551 pins | `top_5` |
| Vt mix | SLVT at most 32% | slice 15.2% (`slice50`); engine 13.1% of the 346,509 standard cells that scripts/vt_mix.py counts | `slice48j`; `top_5` (make own-vt-mix-top, eb59b65) |
| slice utilization, scan shift | 46% at the start; every chain flushed | 46.2%; 4 chains, 8,188 flops, 0 errors | `slice50` |
| slice power | -- | 34.4 mW (banks 25.4 mW, typical-only views) | `slice50` |
| channels, layers | at most 12 um; slice M1-M5, top to M7, M8-M9 power | 12 um; as required | `top_5`, `slice48j` |
| throughput, latency | one descriptor per cycle, in-order within 16 cycles | 1.000 descriptors and 1.000 slice in-order words per cycle, 0.508 heap operations per cycle, latency 15 cycles | bench, 19024e4 |
| cells and macros | about 208,000 and 80 | 276,458 cells at all levels as placed (43,573 at the top) and 80 macros | `top_5` sign-off |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | slice 27 of 30 (90%) and 17 of 20 (85%); coverage passes at both levels | sign-off `--only` runs at ad67d6c |
| ECO 1 | at most 300 cells added or moved; equivalent; signed off | on `slice50`: 78 added or moved (43 ECO cells and the repair's hold buffers, 71 added; 7 resized base cells that no longer fitted in place moved), 33 resized; setup +4.9 ps at SS, hold +9.1 ps at FF; recorded sign-off **SIGNOFF PASS**, 29 checks | `slice50_eco1`, run at ea7aee1, signed off at b3c4e0e |
| ECO 2 | as ECO 1 | on `slice50_eco1`: stage -85.8 ps, repair rounds stop at -44.6 ps at SS, hold +6.4 ps, not signed off; on the RTL before the stamp change (`slice48j`): 194 added or moved for both ECOs, setup +6.8 ps, hold +7.4 ps, recorded sign-off OPEN on the wide run's four rows only | `slice50_eco2`, ea7aee1; `slice48j_eco2`, ca7a835 |
| CI | about 20 minutes | 848 s on a clean clone with an empty HOME, beside the top's routed repair | 33b55e9 |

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
- The top's grid: no M6 width or V7 enclosure marker left on the floorplan grid, IR estimated at
  2.14% and 2.11%.
- CI on a clean clone in under 15 minutes (848 s, commit 33b55e9).

Open (each in signoff/pending with its figure):

- Top (`top_8` on `slice50`'s views, runs/top_route_8.rst): routed with 0 violations, with the
  port register feed and 17,555 hold buffers. Its sign-off run (started at e898882) did not finish,
  and of its checks that ended it passed port register skew, setup, gate-level simulation, LVS, IR
  and the bench, and missed hold by 9.7 ps at FF on 32 endpoints and clock slew on 5 of 7,551
  register clock pins (worst 164.4 ps at TT). The top's routed repair is now part of its chain
  (`top-repair`: hold rounds, then the slice's clock pin stage). Its run `top_9`
  (runs/top_route_9.rst): the first attempt buffered drivers of slice input nets and lost 138 ps
  of setup (fixed at af609d7), the second was stopped by the machine's memory limit beside the ECO
  stages, and the third met hold (+6.0 ps on the round's extraction) but left setup -13.7 ps on
  the long net from `scan_in[1]` to slice 0's pin, which needs a repeater; the rounds repair hold
  only, so `top-repair` failed after five rounds that changed nothing, and the clock pin stage has
  not run. Each round's detailed route takes about 50 minutes and 30 GB, and every time it stopped
  once on a pin without access (DRT-1231) and began again. The top rows of the table above are
  still those of `top_5`, and flat timing has not been run on `top_8`.
- ECO 2 on `slice50`: its stage reached -85.8 ps at SS and its first repair round -44.6 ps after
  routing (hold +6.4 ps); a second round gained nothing, since the worst path (the ahead compare's
  XNOR through the ECO's OA31 into the egress word) is SLVT throughout and the rounds may not
  buffer. The ECO's logic must be restructured so that the watermark case enters behind the late
  compare (runs/eco_1_2.rst). The ECO 2 row gives these figures beside those of `slice48j`.
- Slice: register insertion and cell counts over the plan's estimates (38,813 cells routed,
  34,845 after synthesis). `slice50` reused `slice49`'s synthesis and placement (flow at commit
  ab6520f) and ran its later stages at the commits that changed them, so no build of one commit
  from an empty folder has reached sign-off.
- Release 1.0 (doc/release.rst) went out from the recorded runs of `slice48j`, `top_5` and both
  ECOs and is not signed off. `make signoff` from a clean checkout has not been run.

## Building and testing

The test command, run by CI on every landing:

    make ci

It runs `signoff run --only lock,design,bench`, coverage and the mutation check at both levels,
the four-state reset check, the slice flow through global placement with its stage gates, the
floorplan and scan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed
slice and on the top's netlist, and the two ECO copies' bench, all in one parallel make. On a
clean clone at commit 2413147 it took 891 s (under 15 minutes) on 15 cores shared with other runs.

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
