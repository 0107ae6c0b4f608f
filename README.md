# Beauly-DME

Beauly-DME is the defect moment engine of a wafer surface scanner's collector board, in IHP SG13G2
at 115 MHz. An on-die converter (`beauly_adc`) delivers two 12-bit collector samples per core clock.
The chip maps every sample to wafer coordinates, groups the samples above threshold into objects that
span several revolutions of the spiral scan, and sends one 128-bit record for each closed object over a
16-bit board port. Configuration and counters travel on the scanner head's serial register ring. The
chip is one flat level, `beauly_chip`: a 59-pad ring, the converter span of nine bond pads, the
converter macro and the core with nine SRAM macros.

![routed, sealed and filled chip](runs/route_passages_sealed_small.png)

**Status.** The chip is not signed off. The only whole `signoff run` so far is that of the first
routed layout (`runs/signoff_first.rst`, flow commit 847bc57, RTL 52a7828), which ended with
`SIGNOFF FAIL`. After the RTL freeze of cec5a8c, three repairs were taken in: the finisher clears
central moments within 2^24 of zero, so an object without spread reads elongation 0 and
orientation 0 (914de47); `revs` counts the revolutions from an object's first segment to its
last, which a merge forms exactly, also through a seam entry (f679e33); and `ring_sdo` is held to
16 ns valid and 3 ns hold against `clk_ring` (f64f425), with the interface gaps closed in
258bc4f. The layout of the current sources (`runs/route_passages.rst`, picture above, flow of
2605503) holds all three: placement thins the two passages that held most of the last layout's
markers, and the global-route stage repairs on the guides' route. It was routed by the route
stage and one chunk of the route's end, finished, written as a sealed and filled GDS, and judged
by sign-off in `--only` runs. It is not clean: 18,360 router markers are left (17,460 in
sign-off's check, 4,214 shorts), setup misses by 1.744 ns and hold by 0.137 ns, sign-off's
`rtl` check fails on this netlist, and neither LVS nor the kit's DRC deck has ended on it. The
thinned passages now hold few markers, but the south-east corner of `u_obj3` took their place
(section 7 of that record).
Figures below name their run; rows marked "first pass" come from the first whole sign-off run.

## Targets and results

The table gives each target of the requirements against the measured result and the run that
measured it.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput of the sustained workload | at least 115 Msample/s | 115.01 Msample/s | chip bench `test=workload` (`signoff run --only bench`), CI at commit 258bc4f | met |
| chip bench | every run passes | 12 of 12 in sign-off (its limit of twelve), 16 of 16 in `make bench` | `signoff run --only lock,design,bench,mutants,coverage` and `make bench`, CI at commits f86c7e5 and 38e7dec | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | same run | met |
| coverage | 90% of lines and branches | 99.03% of lines, 97.44% of branches | same run | met |
| setup and hold | no negative slack | setup -0.595 ns (TNS -1.70 ns) and hold +0.036 ns at slow on the guides' global route after the stage's repair on it (-2.894 ns before that repair); -0.36 ns after the tree (flow log) | global-route stage and tree stage of 5ec3eed and 2605503, `runs/route_passages.rst`, section 5 | missed |
| setup and hold, signed off | no negative slack | setup -1.744 ns at slow in `func` (1,570 endpoints, TNS -616.6 ns), hold -0.137 ns at fast (14 endpoints) and -0.012 ns at typical (1), recovery met in `func` and -0.779 ns in `shift` (69 endpoints), gating setup met | sign-off of the final database of the layout with thinned passages, flow of 2605503 (`signoff run --only`), `runs/route_passages.rst`, section 8; final database of 4037b93: setup -3.058 ns; first pass: setup -12.20 ns | missed |
| recovery | no negative slack | +3.70 ns in `func`, +1.90 ns in `shift` at slow after the tree | reset trees, `runs/reset_tree.rst` (netlist before the linker rework) | met at the tree stage |
| slew and capacitance | Liberty limits | 752 pins over slew and 1,036 over capacitance at slow (16 and 639 at typical, 2 and 279 at fast) | sign-off of the final database of the layout with thinned passages, flow of 2605503 (`signoff run --only`), `runs/route_passages.rst`, section 8; no repair after routing | missed |
| ring output budget | `ring_sdo` valid within 16 ns, held 3 ns, at every corner | setup +3.661, +7.814 and +10.030 ns, hold +5.901, +2.368 and +0.618 ns at slow, typical and fast in `func` on the route stage of 4037b93; on the final database of the layout with thinned passages, flow of 2605503, every output meets its budget in `func` at every corner, and `ring_sdo` misses `shift`'s 8 ns bound by 0.296 ns | `runs/repairs_shape_revs_ring.rst`, section 6; `make ring-chain`; sign-off's slack check (`signoff run --only`), `runs/route_passages.rst`, section 8 | met in `func` |
| converter interface | data valid 5.65 ns after its clock, range and enable 5.65 ns setup, clock pin matched to the capture registers | every item passes; `en` setup +2.292 ns at slow, data bits +1.712 ns, worst hold +0.036 ns at fast; `u_adc/clk` within 0.062 ns of its 27 registers | `scripts/layout/converter_timing.tcl`, tree database with placement parasitics, commit e007da0 | met at the tree stage; every item passes again on the final database of the layout with thinned passages (`make converter-timing`, flow of 2605503) |
| clock insertion and skew | at most 3.5 ns, skew within 0.6 ns, `u_adc/clk` and SRAMs included | routed and extracted: `clk_core` insertion 3.794 ns at slow at `u_linker.u_queue.slot_payload[199]`, skew 1.291, 0.939 and 0.690 ns at slow, typical and fast (four items fail); sign-off's clock slew now passes; at the tree stage 3.247 ns and 0.442 ns, every item passing | `scripts/layout/clock_tree.tcl` (`make clock-tree`) on the final database of the layout with thinned passages, flow of 2605503, `runs/route_passages.rst`, section 8; tree database of e007da0, `runs/global_route_capacity.rst` | missed on the routed layout |
| scan shift | four balanced chains, shifting | 3748, 3748, 3747 and 3748 flops, 2 lockup latches, every chain shifts its length | `scripts/scan/run.sh`, tree database, commit e007da0 | met |
| die and utilization | square, core-limited, 53%, die at most 9.52 mm2 | die 3084.48 um square (9,514,017 um2), core 2358.72 um, 54.5% of the free rows | `flow/core_size.tcl` and `scripts/layout/floorplan_figures.tcl`, commit e007da0 | met |
| global routing | no overflow | none: the stage's first route (17.57 m), antenna repair (2,430 nets to 0 over the ratio) and the route for the guides with its repair (17.53 m); the gate before detailed routing passes | `make -f flow/flow.mk grt`, `runs/route_passages.rst`, section 5, commits 5ec3eed and 2605503 | met |
| detailed routing | no violation | 18,360 after the route stage and one chunk of the route's end (31,540 after the stage's iteration 5); 2,400 of the 15,051 in the marker report in the 100 um bin at the south-east corner of `u_obj3`, 310 and 179 in the two thinned passages (966 and 1,054 on 4037b93 after three chunks) | `make -f flow/flow.mk final ROUTE_END_CHUNKS=1`, `runs/route_passages.rst`, sections 6 and 7 | open |
| routed timing | no negative slack | setup -1.679 ns (TNS -569.4 ns), hold -0.083 ns at slow on the finishing step's own extraction, without repair after routing; 4037b93 read -2.966 ns (TNS -6,927 ns) | finishing step log (`6_1_fill.log`, flow of 2605503), `runs/route_passages.rst`, section 7 | missed |
| routing, DRC, antenna | no violation | 17,460 router markers over 15 rules, 4,214 shorts, no open net and 2,071 antenna nets; DRC not ended on it (first pass: 35,903 markers) | sign-off of the final database of the layout with thinned passages, flow of 2605503 (`signoff run --only`), `runs/route_passages.rst`, section 8; first pass, whole sign-off run | missed |
| pad exits, seal ring and fill | kit rules | Pad.fR and seal ring markers gone on the first-pass layout with the new blockages and fill; 7 of 48 density windows left, each over the converter's empty black box | kit deck groups, `runs/finishing_first.rst` | not yet on a new route |
| converter keep-out | 40 um halo free of cells, no signal over the macro, grid ending at its edge | one item fails: two Metal2 shapes of `u_slice2.base_my[1]` over the converter's south-east corner at (765.26, 1239.32) um, off its pins; no cell within 40 um, no wire of another net in the span, no supply shape inside the macro but its pin stubs, no stripe in the halo off the supply straps | `scripts/layout/keepout.tcl` on the final database of the layout with thinned passages, flow of 2605503 (`make keepout`), `runs/route_passages.rst`, section 8 | missed |
| analog straps | nine bond pads joined on TopMetal1 as ordinary wiring | 9 of 9 straps, each one piece of 20 um TopMetal1 touching no other analog net; the floorplan keeps every span blockage clear of the straps | `scripts/layout/analog_straps.tcl` on the final database of the layout with thinned passages, flow of 2605503 (`make analog-straps`), `runs/route_passages.rst`, section 8 | met |
| pad list | bond order as in the specification | 68 bond pads, every edge in datasheet order, every I/O cell on its four supplies | `scripts/layout/pad_list.tcl` on the final database of the layout with thinned passages, flow of 2605503 (`make pad-list`) | met |
| LVS | clean | on the final database of the layout with thinned passages (flow of 2605503) the LVS run was killed for want of memory before it ended; on that of 4037b93: no opens, 146 shorts, one wire touching the inner Metal3 of an `RM_IHPSG13_1P_512x64_c2_bm_bist` | `signoff run --only power,ir,lvs`, `runs/route_passages.rst`, section 9; final database of the route's end, flow of 79b2081, `runs/route_end_first.rst`, section 6; first pass: 2,993 shorts | not run on the current layout; missed on 4037b93 |
| power | no limit stated | 178.5 mW in `func` at typical, 9.8 mW of it in the macros and 83.6 mW in the clock network; the power check passes on the final database of the layout with thinned passages, whose figure was lost with its run | sign-off of the final database of the route's end, flow of 79b2081 (`signoff run --only power,ir,lvs`), `runs/route_end_first.rst`, section 6; `runs/route_passages.rst`, section 9 | measured |
| static IR drop | within 2% per rail, 8 mA at the converter | 1.15% on VDD and 1.05% on VSS, the check passes | sign-off of the final database of the layout with thinned passages, flow of 2605503 (`signoff run --only power,ir,lvs`, whose LVS did not end), `runs/route_passages.rst`, section 8; `make ir-converter` not run on it | met |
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
- Chip testbench with sixteen runs against the model (sign-off takes the first twelve, its limit,
  and `make bench` all sixteen), unit benches, the four-state reset check, mutants and coverage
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

- Setup misses by 1.744 ns at slow in `func` (1,570 endpoints) and hold by 0.137 ns at fast
  (14 endpoints) in sign-off of the final database of the layout with thinned passages, and the
  finishing step's own extraction reads -1.679 ns and -0.083 ns (`runs/route_passages.rst`,
  sections 7 and 8). The global-route stage had left -0.595 ns with hold met on the guides' route
  after its repair (section 5), so routing took about 1.1 ns, against 2.6 ns on 4037b93, which
  read -2.966 ns routed. The worst paths lose about 1 ns on each of several single-strength
  drivers of long routed nets. Recovery in `shift` misses by 0.779 ns (69 endpoints) and
  `ring_sdo` misses `shift`'s 8 ns output bound by 0.296 ns; `func` meets every output budget.
- The repair on the routed database is not in the layout. On the route stage's wires of 4037b93
  it took setup to -0.370 ns and hold to +0.050 ns, but 3,841 nets changed, and the router's
  incremental step routes again every window that holds a changed net: it had counted 115,547
  violations at 60% of its work, like a new route, when it was stopped
  (`runs/route_end_first.rst`, section 3). A repair at that scale costs a whole route; either the
  misses are met before detailed routing with the margin that routing takes, or the repair must
  touch few nets. The repair stage stays in the flow behind `ROUTE_REPAIR=1`, and has not run to
  its end on the chip.
- No detailed route of the reworked design has ended without markers. On the layout of the
  current sources the route stage left 31,540 violations after its iteration 5, against 18,551 on
  4037b93, and one chunk of the route's end (`ROUTE_END_CHUNKS=1`; the flow's default is three)
  left 18,360, against 9,929 after the same chunk on 4037b93 (`runs/route_passages.rst`,
  sections 6 and 7). Chunks 1 and 2 were not run on it. The thinned passages did what they were
  for: after the chunk they held 310 and 179 markers, against 1,378 and 2,196 on 4037b93. But the
  100 um bin at the south-east corner of `u_obj3`, where the nets between the north channel and
  the middle band turn round that row's east end, rose from 134 to 2,400 markers, with fewer cells
  in it (65% against 74%) and more guide wire through it (Metal2 +17%, Metal5 +89%). That corner
  and passage 2 lie at the ends of bank rows whose SRAMs face their pins into a channel; a
  floorplan with those pins facing the middle band is a change of the floorplan's specification
  and has not been tried on detailed routing.
- Antennas are repaired at global route only. On the final database's wires 2,071 nets break the
  ratio (worst 251.7 on Metal4); the repair stage's diode rounds would route the nets that take a
  diode again, and have not run.
- The own clock-tree check fails on the final database (`make clock-tree`): routed and extracted,
  the insertion at slow reaches 3.794 ns at `u_linker.u_queue.slot_payload[199]` against 3.5 ns
  and the skew 1.291 ns at slow, 0.939 ns at typical and 0.690 ns at fast against 0.6 ns. It
  passed at the tree stage with placement parasitics; the routed leaf nets are detoured.
  Sign-off's clock slew passes on this layout.
- The own keep-out check fails on the final database (`make keepout`): two Metal2 shapes of
  `u_slice2.base_my[1]` lie over the converter's south-east corner at (765.26, 1239.32) um, off
  its pins; why the router put them there has not been read.
- Sign-off's `rtl` check fails on the netlist of the current sources: 166 registers of the RTL
  and 23 of the netlist are left without a partner (`u_linker.cache_count[0]` to `[2]` among
  them, which the netlist holds by those names, as the netlist of 4037b93 does, where every
  register was paired), 51 registers read as differing (`u_linker.cache`, `sweep_pointer`,
  `sweeper`, `sweeps_owed`, `u_banks.merge_copy`) and 50 SRAM inputs likewise. The bench passes
  on the synthesized and the final netlist and `equiv` passes; the cause has not been found
  (`runs/route_passages.rst`, section 8).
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
- `signoff/pending` gives the figures of the final database of the layout with thinned passages
  for every item that its `--only` runs judged, while LVS and DRC keep the figures of earlier
  layouts: on this layout the LVS run was killed for want of memory before it ended, and DRC had
  not ended. The `record` check compares with `runs/signoff.csv`, which holds the first whole
  run's figures and is written only by a whole run with `--record`, so it fails on the synthesized
  cell count (230,460 against 244,760); its other figures were not compared. The `goals` check
  needs the figures of a whole run and stops with an error in an `--only` run.
- The finisher clears a central moment within 2^24 of zero, so a real spread below about
  29 x 2^20 on the moment phase's scale can read 0, and an object with U = V = 0 and S > 0 reads
  orientation 71. The finisher's unit timing at slow (0.541 ns of register slack) stays below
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
- The linker unit case `s4_mirror` has expected files whose header names
  `tests/cases/linker/gen_linker_cases.py`, but that script has no such case, so they cannot be
  regenerated; its token file fed through the current model gives the committed records.
- The Murphi walker model leaves out the seam and the wrap entries, which unit cases cover, and
  no run finds a counterexample without the cancellation of superseded writes.
- CI took 14.6 minutes on a fresh clone at commit 8e3d5d0 on four cores (`NUM_CORES=4
  CI_JOBS=2`) beside four sign-off runs, 22.2 minutes at commit 38e7dec on two cores beside a
  fourteen-thread route, and 17.9 minutes at commit f86c7e5 on four cores beside three global
  routes (34 passed, 0 failed each). An unloaded run has not been timed.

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
| `make bench` | the chip testbench, sixteen runs against the reference model |
| `make unit` | the unit benches under `tests/unit/` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth floorplan place cts grt route route-end eco finish final` | the layout flow stages into `build/flow/`: the route stage stops after router iteration 5, the route's end goes on from its wires in chunks of three router steps (`ROUTE_END_CHUNKS`), the repair on the routed database (`flow/eco.tcl`) runs where `ROUTE_REPAIR=1`, and the finishing step fills and joins the supply pins; `final` ends with `6_sealed.gds` and builds every stage before it |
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

The final database of `runs/route_end_first.rst` still holds router markers and timing misses,
so these views have not been built from it.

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
