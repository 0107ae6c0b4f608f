# Beauly-DME

Beauly-DME is the defect moment engine of a wafer surface scanner's collector board, in IHP SG13G2
at 115 MHz. An on-die converter (`beauly_adc`) delivers two 12-bit collector samples per core clock.
The chip maps every sample to wafer coordinates, groups the samples above threshold into objects that
span several revolutions of the spiral scan, and sends one 128-bit record for each closed object over a
16-bit board port. Configuration and counters travel on the scanner head's serial register ring. The
chip is one flat level, `beauly_chip`: a 59-pad ring, the converter span of nine bond pads, the
converter macro and the core with nine SRAM macros.

![routed, sealed and filled chip](runs/route_sealed_small.png)

**Status.** The chip is not signed off. The only whole `signoff run` so far is that of the first
routed layout (`runs/signoff_first.rst`, flow commit 847bc57, RTL 52a7828), which ended with
`SIGNOFF FAIL`; the picture above is that layout. The RTL was changed after its freeze for the
reasons in `runs/linker_rework.rst` (the track linker in five bank slices, the kit's clock-gating
cell, the converter enable in its own register) and frozen again at cec5a8c. The flow gained rail
stacks, analog straps on TopMetal1, pad ring blockages, fixed converter registers, reset trees,
macro clock pins on the register tree, a denser placement (0.66) with the column east of the
converter held at 85%, and clock nets on Metal4 to TopMetal1 at global route
(`runs/global_route_capacity.rst`). Its global-route stage ends with no overflow, setup -0.517 ns at
six endpoints, a hold miss of -0.285 ns at one scan input and no net over the antenna ratio, and it
now writes its guides from a fresh global route after every repair (commit cf2e6c1), since the
guides of its incremental routes nearly doubled the detailed router's early violations. Detailed routing
runs in two parts that each fit a working session: the route stage stops after router iteration 5,
and the repair stage goes on from its wires (commit cf7065e). The route stage of cf7065e left
23,071 violations, mostly Metal2 shorts and spacing, in 3 h 01 min, and routed timing on its
extracted wires read -4.664 ns of setup and -0.107 ns of hold at slow before repair, -3.445 ns and
+0.031 ns after it (`runs/route_third.rst`). The repair stage's own route had not ended when these
figures were taken, so there is no routed layout without markers, no GDS and no check of a routed
layout of the reworked design yet. Figures below name their run; rows marked
"first pass" come from the first whole sign-off run.

## Targets and results

The table gives each target of the requirements against the measured result and the run that
measured it.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput of the sustained workload | at least 115 Msample/s | 115.01 Msample/s | chip bench `test=workload` (`signoff run --only bench`), commit cec5a8c | met |
| chip bench | every run passes | 12 of 12 | `signoff run --only lock,design,bench,mutants,coverage`, commit cec5a8c | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | same run | met |
| coverage | 90% of lines and branches | 99.03% of lines, 97.34% of branches | same run | met |
| setup and hold | no negative slack | setup -0.517 ns at slow after the repair on global-route parasitics (6 endpoints, `u_linker.load_overlaps`), hold repair left at -0.285 ns (`u_linker.table_word[104]/SCD`, 0.05 ns margin); -0.24 ns after the tree (flow log); -1.015 ns at placement on the flow's SDC against its -0.43 ns target | global-route stage, tree stage and placement of 4ddcb35, `runs/global_route_capacity.rst`, section 12 (dca527c: -0.530 ns at 5 endpoints at global route with hold met, -0.87 ns at the tree, -1.561 ns at placement) | missed |
| setup and hold, signed off | no negative slack | setup -12.20 ns, recovery -2.46 ns, hold -0.31 ns in `func` at slow; recovery -7.64 ns in `shift` | first pass, whole sign-off run | missed |
| recovery | no negative slack | +3.70 ns in `func`, +1.90 ns in `shift` at slow after the tree | reset trees, `runs/reset_tree.rst` (netlist before the linker rework) | met at the tree stage |
| slew and capacitance | Liberty limits | 3,949 pins over slew, 1,738 over capacitance at slow | first pass, whole sign-off run | missed |
| converter interface | data valid 5.65 ns after its clock, range and enable 5.65 ns setup, clock pin matched to the capture registers | every item passes; `en` setup +2.292 ns at slow, data bits +1.712 ns, worst hold +0.036 ns at fast; `u_adc/clk` within 0.062 ns of its 27 registers | `scripts/layout/converter_timing.tcl`, tree database with placement parasitics, commit e007da0 | met at the tree stage |
| clock insertion and skew | at most 3.5 ns, skew within 0.6 ns, `u_adc/clk` and SRAMs included | `clk_core` 3.247 ns and 0.442 ns at slow, every corner and clock passes | `scripts/layout/clock_tree.tcl`, tree database, `runs/global_route_capacity.rst`, commit e007da0 | met at the tree stage |
| scan shift | four balanced chains, shifting | 3748, 3748, 3747 and 3748 flops, 2 lockup latches, every chain shifts its length | `scripts/scan/run.sh`, tree database, commit e007da0 | met |
| die and utilization | square, core-limited, 53%, die at most 9.52 mm2 | die 3084.48 um square (9,514,017 um2), core 2358.72 um, 54.5% of the free rows | `flow/core_size.tcl` and `scripts/layout/floorplan_figures.tcl`, commit e007da0 | met |
| global routing | no overflow | none: the stage's first route after 23 rounds (18.15 m), no congestion in the incremental routes after repair and antenna repair (4,116 diodes, 308 jumpers, 0 nets left over the ratio), and the route for the guides after 16 rounds (18.09 m, 0 nets over the ratio); the gate before detailed routing passes | `make -f flow/flow.mk grt`, `runs/route_second.rst`, section 1, commit cf2e6c1 | met at cf2e6c1 |
| detailed routing | no violation | 23,071 after router iteration 5, where the route stage stops (17,022 in the marker report); the repair stage's continuation not ended | `make -f flow/flow.mk route`, `runs/route_third.rst`, section 5, commit cf7065e | open |
| routed timing | no negative slack | setup -4.664 ns, hold -0.107 ns at slow on the extracted route stage before repair; setup -3.445 ns (43 endpoints) and hold +0.031 ns after the repair stage's timing repair, before its route | repair stage log (`5_4_eco.log`), `runs/route_third.rst`, section 5, commit cf7065e | missed |
| routing, DRC, antenna | no violation | 58,224 router markers; 2,292 antenna nets; 35,903 DRC markers | first pass, whole sign-off run | missed |
| pad exits, seal ring and fill | kit rules | Pad.fR and seal ring markers gone on the first-pass layout with the new blockages and fill; 7 of 48 density windows left, each over the converter's empty black box | kit deck groups, `runs/finishing_first.rst` | not yet on a new route |
| converter keep-out | 40 um halo free of cells, no signal over the macro, grid ending at its edge | 105 signal wire shapes over the macro's south edge | first pass, `scripts/layout/keepout.tcl` | missed |
| analog straps | nine bond pads joined on TopMetal1 as ordinary wiring | 9 of 9 straps, the ring opened across the span | `scripts/layout/analog_straps.tcl`, `runs/analog_straps_tm1.rst` | met before routing |
| pad list | bond order as in the specification | 68 bond pads, `runs/pad_list.rst` | `scripts/layout/pad_list.tcl` on the final database | met |
| LVS | clean | no opens, 2,993 shorts | first pass, whole sign-off run | missed |
| power | no limit stated | 168.3 mW in `func` at typical | first pass, `signoff run --only power,ir` after commit 45397da | measured |
| static IR drop | within 2% per rail, 8 mA at the converter | new grid: 1.08% on VDD and 0.96% on VSS, worst at `u_adc/dvdd` and `u_adc/dvss`, 8.00 mA into each, at typical on the workload's 161 mW; old grid: 0.93% at `u_adc/dvdd` | `signoff run --only power,ir` and `make ir-converter` on a copy of the global-route stage database of dca527c with its supply pins joined (`runs/ir_new_grid.rst`); old grid: first pass | met before routing (new grid) |
| cell count | ceiling 160,000, checked at 1.5 times | 232,980 cells as the check counts them (commit 666269b); linker 39,936 cells alone at commit cec5a8c against its aim of 25,000 | `signoff run --only size`; `runs/linker_rework.rst` | size met; linker aim missed |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), converter integration notes
  (`doc/integration.rst`), the review tables with the faults of the first pass and the review of
  the linker rework (`doc/design_review.rst`), and the layout checks (`doc/layout_checks.rst`).
- Bit-accurate reference model (`model/`), Murphi models of the linker's bank protocol,
  pipeline and walker.
- Full RTL of every unit and the chip with its 59 pads; converter views generated by
  `ip/beauly_adc/make_views.py`, with the analog pins on TopMetal1.
- Chip testbench with twelve runs against the model, unit benches, the four-state reset check,
  mutants and coverage in CI.
- SDC for `func` and `shift`; sign-off configuration; `signoff run --early` passes on the placed
  design.
- Layout flow from synthesis to a routed GDS with seal ring and fill, with a saved database per
  stage; the hand-off views target (`make views`, section Hand-off views), not yet run on a final
  database of the reworked design.
- Clock trees within their insertion and skew limits at every corner with the macro clock pins on
  the register tree, reset trees, converter registers at its pins, lockups only where a chain
  changes tree (tree stage).
- The project's own checks, each with a bad input that it fails on: scan shift simulation,
  four-state reset run, clock insertion and skew, converter interface timing, floorplan figures,
  converter keep-out, analog straps, pad list in bond order, static drop at the converter.

Open (each is also in `runs/` or `signoff/pending`):

- Setup misses by 0.24 ns at the tree stage of 4ddcb35 (0.87 ns at dca527c; flow log), and at
  the placement itself by 1.015 ns on the flow's own SDC (1.561 ns at dca527c, read the same way;
  1.84 ns in the reading of section 7) against its -0.43 ns target
  (`runs/global_route_capacity.rst`, section 12). The global-route stage of 4ddcb35 leaves setup
  at -0.517 ns (six endpoints) and a hold miss of -0.285 ns at a scan input of the linker, which
  its hold repair did not mend. That path runs straight from the Q pin of the previous flop and
  meets hold by 0.333 ns at fast when read without wire parasitics, so the miss comes from the
  clock arrivals on the global routes; it is left to the repair stage on the routed database.
- No detailed route of the reworked design has ended without markers. The flow of cf2e6c1 left
  223,397 violations after the first iteration and 11,126 after the ninth, falling by a fifth or
  less an iteration from the sixth on (`runs/route_second.rst`). The route stage now stops after
  iteration 5 (23,071) and the repair stage goes on from its wires; on the flow's small example
  design such a second part kept the wires it found and ended clean, but on the chip its first
  iteration counted 115,249 violations at 60% of its work, like a new route, so the split may not
  save time (`runs/route_third.rst`). The markers of iteration 5 crowd at the north-west corner
  of `u_obj4`, at the north end of the column east of the converter and in the east of the middle
  band. Row S2 leaves the south band two openings, which carry about 3.5 to 3.8 nets per um across
  its line on the vertical layers (3,136 nets), and the markers follow neither pin nor guide
  density closely. Earlier single iterations on other guides
  left 204,690 (first pass, with overflow) to 514,844 violations (`runs/global_route_capacity.rst`,
  sections 8 to 11), and larger router adjustments that spare Metal2 (0.65, 0.50, 0.15) overflowed
  in the core's vertical layers (section 9).
- TopMetal1's tracks stand 2.28 um apart, as the tech LEF's pitch gives, while its width and
  spacing need 3.28 um, so neighbouring tracks cannot both carry wires. TopMetal1 holds 3% of the
  wire and 11,922 markers after the first iteration, but 26 after the sixth. A trial with the
  tracks 3.28 um apart and row S2 turned pins up left 8 overflow after 40 rounds of the first
  global route and 2.3 m more wire, the router using half as much TopMetal1; S2 turned alone
  changed nothing. Neither was taken (`runs/route_third.rst`, section 4).
- The repair stage on the routed database (`flow/eco.tcl`) has run to its end only on the flow's
  small example design. On the chip it repaired timing and was in its route at the end of the
  session. Extraction inside the stage left wires the router rejected (DRT-1010), so the stage now
  reads SPEF from a separate extraction run.
- The stage's guides are now written from a fresh global route after every repair, which cut the
  violations at 30% of the first iteration from 89,210 to 50,136 on the stage of 4ddcb35; the
  stage's own incremental guides held 13% more Metal2 and a third less Metal4
  (`runs/global_route_capacity.rst`, section 12). The whole first iteration on such guides still
  ended above 200,000.
- The antenna repair turns the global routes into wires to measure them and leaves the wires in
  the database (110,469 nets on the tree of a454abe); the stage removes them before it saves. Its
  diodes and jumpers were thus judged on the global routes, but not yet by sign-off's antenna
  check or the kit's deck.
- The linker stands at 39,936 cells against its aim of 25,000. RTL freeze was declared again at
  commit cec5a8c with that aim missed (`runs/README.rst`, section 3).
- Every sign-off item of `signoff/pending` comes from the first routed layout: routing, DRC, LVS,
  antenna (repair still off), slew and capacitance, hold, gating setup, clock slew, parasitics and
  the top layer of the analog straps. None of them has been run on a new layout.
- Seven 800 um density windows stay under 25%, each over the converter, whose black box holds no
  shape and no fill (`runs/finishing_first.rst`). The converter has no layout, so DRC and LVS see
  it as a black box.
- The new grid's drop (1.08% on VDD, 0.96% on VSS at typical) was measured on the global-route
  stage database of dca527c, without signal wires, fill or later repair buffers, and only after
  joining the supply pins that the stage leaves open on its 3,983 diodes and 1,574 buffers;
  sign-off's drop check stops on the stage database as saved (`runs/ir_new_grid.rst`). With the
  flow's own vectorless power at slow (763.7 mW) OpenROAD's solver gives about four times the
  limit, and the database carries the flow's wire resistances in place of the kit's.
- The Murphi walker model leaves out the seam and the wrap entries, which unit cases cover, and
  no run finds a counterexample without the cancellation of superseded writes.
- CI took 22.0 minutes on a fresh clone at commit 4c28046. Since timing-driven placement it takes
  about an hour: 59.5 minutes at commit 35c610a on an otherwise idle machine (30 passed, 0 failed),
  68.6 minutes at 444f4cd while a global route and a detailed route shared the cores (31 passed,
  0 failed), 61.2 minutes at 97dfa51 beside a detailed route (31 passed, 0 failed), and 65.4 minutes at c930bc8
  beside a global-route stage and a detailed route (31 passed, 0 failed), and 43.8 minutes at
  a454abe on a new machine of the same kind beside a placement and a global route (31 passed,
  0 failed), and 50.7 minutes at dca527c beside a detailed route, two placements and two global routes
  (31 passed, 0 failed), and 38.7 minutes at 0fb1041 beside a detailed route and a placement
  (31 passed, 0 failed), and 43.4 minutes at 4ddcb35 beside a global-route stage and two detailed
  routes (31 passed, 0 failed), and 47.1 minutes at cf2e6c1 beside a thirteen-thread detailed
  route (31 passed, 0 failed). The steps that need no placement now run beside it
  (`scripts/ci_steps.sh`), and CI took 35.4 minutes at a7a9cfc held to two cores beside a
  thirteen-thread detailed route (31 passed, 0 failed), of which placement took about 28 minutes.
  An unloaded run has not been timed, and the 20-minute aim is not yet shown to be met.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. `build/` is scratch space; it may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the RTL lint, `signoff run signoff/beauly_chip.toml --only lock,design,bench,mutants,coverage`,
the layout flow through placement with its checks (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies), `signoff run --early` on the placed database, the project's
floorplan and scan check, the four-state run, the own database checks on the placed database with
their bad inputs, the seal ring and fill step's bad inputs, the bad stage logs of the gate before detailed routing
(`flow/grt_gate.sh`) and every unit bench, and ends with a line
`N passed, N failed`. The steps that read only the sources run beside the flow, two at a time
(`CI_JOBS`), and the steps on the placed database follow placement. Each step's output is kept in
`build/ci/STEP.log` and printed whole, in step order, once all have ended, and `build/ci/steps.txt`
gives each step's exit status, start and duration in seconds.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the chip testbench, twelve runs against the reference model |
| `make unit` | the unit benches under `tests/unit/` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth floorplan place cts route eco final` | the layout flow stages into `build/flow/`, with the repair on the routed database (`flow/eco.tcl`) before the final stage, ending with `6_sealed.gds` |
| `make model` | the Murphi models of the linker's bank protocol (outside CI, about two minutes); `make -C model/murphi planned` checks that each planned rule gives a counterexample |
| `make own-checks`, `make bad-inputs` | the project's own checks on the final database, and their bad inputs (`doc/layout_checks.rst`) |
| `make views` (or `make handoff`) | the hand-off views from the final database into `build/views/beauly_chip/`, listed below |
| `make converter-pins` | timing and static drop at the converter's pins as tables for the integration notes, after `make signoff` |
| `make converter-views` | the converter's LEF, Liberty and black-box model written again into `build/views/beauly_adc/`, which sign-off compares with the committed ones |
| `make signoff` | the whole flow, the full sign-off run and the own checks (hours); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |

## Hand-off views

`make views` builds the views below from the final database (`6_final.odb`) and the sealed GDS,
each Liberty model in a session of its own, and writes `MANIFEST.txt` with the generator of each
view, a digest, the commit and the database. It fails when a view is missing or empty.

| view | file | generator |
|---|---|---|
| layout with seal ring and fill | `beauly_chip.gds` | `flow/seal_fill.sh` |
| abstract | `beauly_chip.lef` | `scripts/handoff/views.tcl` |
| netlist without physical-only cells | `beauly_chip.v` | `scripts/handoff/views.tcl` |
| netlist with every cell and the supplies | `beauly_chip_physical.v` | `scripts/handoff/views.tcl` |
| Liberty at slow, typical and fast | `beauly_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `scripts/handoff/timing_model.tcl` |
| parasitics at each extraction corner | `spef/slow.spef`, `typ.spef`, `fast.spef` | `scripts/layout/extract.tcl` |
| constraints of `func` and `shift`, clocks propagated as timed after the tree | `beauly_chip_func.sdc`, `beauly_chip_shift.sdc` | `scripts/handoff/timing_model.tcl` |
| pad list in bond order | `pad_list.rst` | `scripts/layout/pad_list.tcl` |
| converter LEF, Liberty at three corners, black-box and simulation models | `beauly_adc/` | `ip/beauly_adc/make_views.py`, and `beauly_adc.sv` by hand |

No final database of the reworked design exists yet, so these views have not been built from it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `ip/beauly_adc/` | converter views (LEF, Liberty at three corners, black-box model) and their generator |
| `model/` | bit-accurate Python reference model, Murphi protocol models |
| `tb/`, `tests/` | chip testbench, unit benches, generated test cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table, run records and layout pictures |
