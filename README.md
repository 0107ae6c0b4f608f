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
`SIGNOFF FAIL`; the picture above is that layout. After the RTL freeze of cec5a8c, three repairs
were taken in (`runs/repairs_shape_revs_ring.rst`): the finisher clears central moments within
2^24 of zero, so an object without spread reads elongation 0 and orientation 0 (914de47); a
merge counts the current revolution on top of the larger of the two earlier counts (c77c60c);
and `ring_sdo` is held to 16 ns valid and 3 ns hold against `clk_ring` (f64f425), with the
interface gaps closed in 258bc4f. A new layout run of the whole flow from these sources (stages
of 258bc4f to global route, route stage of 4037b93) ended global routing with no overflow, setup
-0.349 ns at seven endpoints and hold met, and its route stage left 18,551 violations after
router iteration 5 (23,071 in the route of cf7065e), mostly Metal2 shorts and spacing. The
repair stage on its wires repaired setup to -0.370 ns (21 endpoints) and hold to +0.033 ns on
its own extraction, and its route had not ended when these figures were taken, so there is no
routed layout without markers and no GDS of this design. Sign-off judged the route stage's
database in place of the final one (`signoff run --only`, commit 4037b93): the logic checks pass,
and setup (-3.071 ns), hold (-0.122 ns), recovery in `shift`, slew, capacitance, clock slew,
antennas and the fill cells' supply pins fail, as `signoff/pending` lists. Figures below name
their run; rows marked "first pass" come from the first whole sign-off run.

## Targets and results

The table gives each target of the requirements against the measured result and the run that
measured it.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput of the sustained workload | at least 115 Msample/s | 115.01 Msample/s | chip bench `test=workload` (`signoff run --only bench`), CI at commit 258bc4f | met |
| chip bench | every run passes | 12 of 12 in sign-off (its limit of twelve), 14 of 14 in `make bench` | `signoff run --only lock,design,bench,mutants,coverage` and `make bench`, CI at commit 258bc4f | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | same run | met |
| coverage | 90% of lines and branches | 99.03% of lines, 97.44% of branches | same run | met |
| setup and hold | no negative slack | setup -0.349 ns at slow after the repair on global-route parasitics (7 endpoints, `u_linker.overlaps[2]`), hold met with its 0.05 ns margin (68 buffers); -0.51 ns after the tree (flow log) | global-route stage and tree stage of 258bc4f, `runs/repairs_shape_revs_ring.rst`, section 5 | missed |
| setup and hold, signed off | no negative slack | setup -3.071 ns at slow in `func` (1,786 endpoints), hold -0.122 ns at fast, recovery met in `func` and -4.251 ns in `shift`, gating setup met | sign-off of the route stage of 4037b93 before the repair stage (`signoff run --only`), `runs/repairs_shape_revs_ring.rst`, section 6; first pass: setup -12.20 ns | missed |
| recovery | no negative slack | +3.70 ns in `func`, +1.90 ns in `shift` at slow after the tree | reset trees, `runs/reset_tree.rst` (netlist before the linker rework) | met at the tree stage |
| slew and capacitance | Liberty limits | 1,996 pins over slew, 1,290 over capacitance at slow | sign-off of the route stage of 4037b93, before the repair stage's design repair | missed |
| ring output budget | `ring_sdo` valid within 16 ns, held 3 ns, at every corner | setup +3.661, +7.814 and +10.030 ns, hold +5.901, +2.368 and +0.618 ns at slow, typical and fast in `func` | sign-off of the route stage of 4037b93, `runs/repairs_shape_revs_ring.rst`, section 6; `make ring-chain` | met on the route stage |
| converter interface | data valid 5.65 ns after its clock, range and enable 5.65 ns setup, clock pin matched to the capture registers | every item passes; `en` setup +2.292 ns at slow, data bits +1.712 ns, worst hold +0.036 ns at fast; `u_adc/clk` within 0.062 ns of its 27 registers | `scripts/layout/converter_timing.tcl`, tree database with placement parasitics, commit e007da0 | met at the tree stage |
| clock insertion and skew | at most 3.5 ns, skew within 0.6 ns, `u_adc/clk` and SRAMs included | `clk_core` 3.247 ns and 0.442 ns at slow, every corner and clock passes | `scripts/layout/clock_tree.tcl`, tree database, `runs/global_route_capacity.rst`, commit e007da0 | met at the tree stage |
| scan shift | four balanced chains, shifting | 3748, 3748, 3747 and 3748 flops, 2 lockup latches, every chain shifts its length | `scripts/scan/run.sh`, tree database, commit e007da0 | met |
| die and utilization | square, core-limited, 53%, die at most 9.52 mm2 | die 3084.48 um square (9,514,017 um2), core 2358.72 um, 54.5% of the free rows | `flow/core_size.tcl` and `scripts/layout/floorplan_figures.tcl`, commit e007da0 | met |
| global routing | no overflow | none: the stage's first route after 16 rounds (17.35 m), antenna repair (3,780 diodes, 277 jumpers, 2,352 nets to 0 over the ratio) and the route for the guides after 13 rounds (17.32 m); the gate before detailed routing passes | `make -f flow/flow.mk grt`, `runs/repairs_shape_revs_ring.rst`, section 5, commit 258bc4f | met at 258bc4f |
| detailed routing | no violation | 18,551 after router iteration 5, where the route stage stops (15,586 in the marker report); the repair stage's route not ended | `make -f flow/flow.mk route`, `runs/repairs_shape_revs_ring.rst`, section 5, commit 4037b93 | open |
| routed timing | no negative slack | setup -2.974 ns, hold -0.097 ns at slow on the extracted route stage before repair; setup -0.370 ns (21 endpoints) and hold +0.033 ns after the repair stage's timing repair, before its route | repair stage log (`5_4_eco.log`), `runs/repairs_shape_revs_ring.rst`, section 6, commit 4037b93 | missed |
| routing, DRC, antenna | no violation | 17,643 router markers, 4,061 shorts, no open net and 2,139 antenna nets on the route stage (4037b93, sign-off); DRC not run on it (first pass: 35,903 markers) | sign-off of the route stage; first pass, whole sign-off run | missed |
| pad exits, seal ring and fill | kit rules | Pad.fR and seal ring markers gone on the first-pass layout with the new blockages and fill; 7 of 48 density windows left, each over the converter's empty black box | kit deck groups, `runs/finishing_first.rst` | not yet on a new route |
| converter keep-out | 40 um halo free of cells, no signal over the macro, grid ending at its edge | 105 signal wire shapes over the macro's south edge | first pass, `scripts/layout/keepout.tcl` | missed |
| analog straps | nine bond pads joined on TopMetal1 as ordinary wiring | 9 of 9 straps, the ring opened across the span; no net above TopMetal1, but 34 TopMetal1 shorts of the `adc_avdd0` strap against obstructions at x 216 to 280 um, y 1,822 to 1,862 um | `scripts/layout/analog_straps.tcl`, `runs/analog_straps_tm1.rst`; sign-off of the route stage of 4037b93 | shorts open |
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
- Chip testbench with fourteen runs against the model (sign-off takes the first twelve, its limit,
  and `make bench` all fourteen), unit benches, the four-state reset check, mutants and coverage
  in CI.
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
  converter keep-out, analog straps, pad list in bond order, static drop at the converter, and the
  ring budget of two chained chips (`make ring-chain`).

Open (each is also in `runs/` or `signoff/pending`):

- Setup misses by 0.51 ns at the tree stage of 258bc4f and by 0.349 ns at seven endpoints of the
  linker at its global-route stage, where hold is met (`runs/repairs_shape_revs_ring.rst`,
  section 5). Routed and extracted, the route stage reads -2.974 ns before the repair stage and
  -0.370 ns after its setup repair; sign-off of the route stage reads -3.071 ns, mostly on nets
  detoured by the route (section 6).
- No detailed route of the reworked design has ended without markers. The route stage of
  4037b93 left 211,789 violations after the first iteration and 18,551 after the sixth
  (iteration 5), a tenth to a fifth fewer than the route of cf2e6c1 at each iteration; 26.6% of
  its markers lie in the column east of the converter, and the fullest bins lie at the
  north-west corner of `u_obj4` and in the east of the middle band, as before. The repair stage
  gives the route stage's wires to the router again, but its first iteration counted 49,815
  violations at 30% of its work, against 45,103 at the same point of the route stage's first
  iteration and 18,551 at the route stage's end, so on the chip it routes again rather than going
  on, and the split into two parts does not save time. The repair stage has run to its end only
  on the flow's small example design. Row S2 leaves the south band two openings, which carry
  about 3.5 to 3.8 nets per um across its line on the vertical layers (3,136 nets), and the
  markers follow neither pin nor guide density closely. Larger router adjustments that spare
  Metal2 (0.65, 0.50, 0.15) overflowed in the core's vertical layers
  (`runs/global_route_capacity.rst`, section 9).
- Antenna repair runs at global route only. On the routed wires of the route stage, 2,139 nets
  break the ratio (worst 306.7 on Metal3), and the route stage fills after its last
  `global_connect`, which leaves 828,224 filler supply pins on no net until the repair stage
  connects them.
- TopMetal1's tracks stand 2.28 um apart, as the tech LEF's pitch gives, while its width and
  spacing need 3.28 um, so neighbouring tracks cannot both carry wires. TopMetal1 holds 3% of the
  wire and 11,922 markers after the first iteration, but 26 after the sixth. A trial with the
  tracks 3.28 um apart and row S2 turned pins up left 8 overflow after 40 rounds of the first
  global route and 2.3 m more wire, the router using half as much TopMetal1; S2 turned alone
  changed nothing. Neither was taken (`runs/route_third.rst`, section 4).
- The stage's guides are now written from a fresh global route after every repair, which cut the
  violations at 30% of the first iteration from 89,210 to 50,136 on the stage of 4ddcb35; the
  stage's own incremental guides held 13% more Metal2 and a third less Metal4
  (`runs/global_route_capacity.rst`, section 12). The whole first iteration on such guides still
  ended above 200,000.
- `signoff/pending` gives the route stage's figures for every item that its sign-off judged
  (slack, electrical, clocks, antenna, grid, routing), and the first pass's for DRC and LVS, which have
  not been judged on a new layout.
- The finisher clears a central moment within 2^24 of zero, so a real spread below about
  29 x 2^20 on the moment phase's scale can read 0, and an object with U = V = 0 and S > 0 reads
  orientation 71. A merge can count too few revolutions after a gap through a seam entry, which
  no case drives. The finisher's unit timing at slow (0.541 ns of register slack) stays below
  its script's 1.2 ns layout margin, as before the repair.
- The antenna repair turns the global routes into wires to measure them and leaves the wires in
  the database (110,469 nets on the tree of a454abe); the stage removes them before it saves. Its
  diodes and jumpers were thus judged on the global routes; the kit's deck has not run on them.
- The linker stands at 39,936 cells against its aim of 25,000. RTL freeze was declared again at
  commit cec5a8c with that aim missed (`runs/README.rst`, section 3).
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
- CI took 15.8 minutes on a fresh clone at commit 258bc4f, on four cores beside a seven-thread
  global route (34 passed, 0 failed). An unloaded run has not been timed.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. `build/` is scratch space; it may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the RTL lint, `signoff run signoff/beauly_chip.toml --only lock,design,bench,mutants,coverage`,
`make bench`, the ring budget check, the layout flow through placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` on the placed database, the project's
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
| `make bench` | the chip testbench, fourteen runs against the reference model |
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
