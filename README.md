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
`SIGNOFF FAIL`; the picture above is that layout. Since then the RTL has been changed after its
freeze, with the reasons in `runs/linker_rework.rst`: the track linker was reworked (five bank
slices with shared two-cycle shift products, its payload held in the token queue, the mirror of
case S4 fixed, ten review findings answered), the clock gates use the kit's gating cell, and the
converter enable keeps its own register. The flow gained new rail stacks, analog straps on
TopMetal1, pad ring band blockages, fixed converter registers, reset trees and macro clock pins on
the register tree. The reworked design has been judged through its global-route stage
(`runs/global_route_capacity.rst`, flow of commit e007da0). With the router given nearly every
track, the converter standing five sites off the core edge and `u_obj4` and `u_rec` 120 um apart,
that stage ends with no overflow for the first time, and with no net over the antenna ratio.
Setup misses by 0.369 ns at six endpoints there, and the clock trees, converter interface and
scan chains meet their limits at the tree stage. The stage's saved database also held its global
routes as wires between the tracks, which slowed the detailed router and stopped it (DRT-1231)
20% into its first iteration; the stage now removes them before it saves. The router's first iteration then ran without
those errors in 2 h 30 min on twelve threads and left 514,844 violations, 281,743 of them Metal2
shorts. The global router had kept 90% of Metal2 for itself, while pin access inside each
routing cell, which it does not count, crowds Metal2 most in a column east of the converter. It
now leaves the detailed router a quarter of Metal2 and a twentieth of Metal3, with Metal4 and
above whole, and still routes without overflow on the tree database of 97dfa51
(`runs/global_route_capacity.rst`, section 10). The flow was rebuilt from synthesis on a new
machine at commit a454abe and reproduced the tree stage figure for figure (section 11). The paths
on global-route parasitics show why setup and hold fall there: the router, short of vertical
tracks, detours data and clock nets alike, and the repair starts from nets of up to 0.78 pF on
single-strength drivers and from clock branches with 1.8 ns of skew. A placement at a target
density of 0.66 (was 0.60) gives 3.7% less wire at placement and routes alone without overflow in
16 rounds, with setup and hold before repair 4.3 ns and 1.1 ns better; placements spread more
thinly routed worse. The flow now places at 0.66 and gives the clock nets Metal4 to TopMetal1 at
global route (commits fd18320 and dca527c). Its global-route stage (flow of dca527c) ends with no
overflow, setup -0.530 ns at five endpoints after repair (from -3.048 ns at 72 with the old
placement), hold met and no net over the antenna ratio, in 61 minutes. The antenna repair was found to be the step that
leaves the global routes in the database as wires. A first detailed-route iteration on the
0.25/0.05 guides of the 0.60 placement took 1 h 42 min on eight threads and left 231,761
violations (90,163 Metal2 shorts), about what section 10 found; its second iteration left
150,859, and 40% of the markers of its report lie in the column east of the converter, 7.6% of
the core. Holding that column at 85% density during global placement (commit 4ddcb35) empties a
tenth of it, lifts setup to -0.24 ns after the tree and -1.015 ns at placement (from -0.87 and
-1.561 ns), and cuts the violations in the first 30% of a detailed-route iteration by 11%. The
global-route stage with it ends with no overflow, setup -0.517 ns at six endpoints and no net over
the antenna ratio, but its hold repair leaves -0.285 ns at one scan input. The same 30% count found
that the stage's own additions, not the placement, nearly double the detailed router's violations
(93,173 on the stage database of dca527c against 53,031 on a global route alone of its tree), and
that the antenna diodes are not the cause (`runs/global_route_capacity.rst`, section 12).
No routed layout of the reworked design exists. Figures below name their run; rows marked "first pass" come from the first whole sign-off run.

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
| global routing | no overflow | none: the stage's first route after 23 rounds (18.15 m), and no congestion in the incremental routes after repair and antenna repair (4,116 diodes, 308 jumpers, 0 nets left over the ratio); the gate before detailed routing passes | `make -f flow/flow.mk grt`, `runs/global_route_capacity.rst`, section 12, commit 4ddcb35 | met at 4ddcb35 |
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
  its hold repair did not mend; hold on that stage has not been read by a separate timing run.
- The global-route stage of the flow of e007da0 ends with no overflow, zero antenna nets after
  4,558 diodes and 348 jumpers, and setup 0.369 ns short at six endpoints. Detailed routing on it
  stopped with DRT-1231 until the hook removed the wires that the stage leaves in its database
  (`runs/global_route_capacity.rst`, section 8); its first iteration then left 514,844 violations,
  mostly Metal2 shorts, and no detailed route has ended, so there is no routed layout or sign-off run of the reworked
  design. The repair stage on the routed database (`flow/eco.tcl`) has been run only as far as the
  start of its detailed route, on a global-route database, to check the script.
- The router's larger adjustments that would spare Metal2 (0.65, 0.50 and 0.15 above) left 18,325
  to 31,000 overflow after ten rounds, mostly vertical in the core (section 9 of the same record).
  With Metal4 and above whole, 0.25 on Metal2 and 0.05 on Metal3 route without overflow, and the
  flow uses them (section 10). Detailed routing on those guides was run for one or two
  iterations only: 228,951 violations after the first on the tree of 97dfa51, and 231,761 after
  the first and 150,859 after the second on that of a454abe (section 11). The global-route stage with them and the old placement (flow of a454abe, rebuilt)
  read -3.048 ns at 72 endpoints after setup repair, and its hold repair stood at -1.781 ns after
  570 rounds, at an input of `u_obj4`, when it was stopped; the paths before repair show detoured
  data and clock nets (section 11). With the denser placement and the clock range (flow of
  dca527c) the stage ends at -0.530 ns at five endpoints with hold met and no net over the antenna
  ratio; its database has not been routed in detail, and the detailed route's markers crowd the
  column east of the converter, which that placement fills further. The flow now holds that
  column at 85% (4ddcb35). No detailed route has been run past 30% of its first iteration on
  either stage database.
- The guides that the global-route stage writes are worse than a fresh global route of the same
  database: 93,173 against 56,046 violations at 30% of the first detailed-route iteration
  (stage of dca527c), and 89,210 against 50,136 on the stage of 4ddcb35, with 13% more guide area on Metal2 and a third less on Metal4. The antenna
  repair alone, after a global route of the tree, raises the count from 53,031 to 74,217; the
  rest comes with the incremental routes after the repairs, which were not isolated. The stage
  still writes its own guides (`runs/global_route_capacity.rst`, section 12).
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
  routes (31 passed, 0 failed), far above its 20-minute aim. Where the time goes inside the placement step has not been
  measured.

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
`N passed, N failed`.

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
